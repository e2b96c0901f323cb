// ----------------------------------------------------------------------------
// wfq_vtime.sv
// Virtual time, eligibility threshold and age tick
// ----------------------------------------------------------------------------

module wfq_vtime
  import wfq_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic [2:0]            slot_phase,

  // Grant of this slot, C2
  input  logic                  win_valid,
  input  tag_t                  win_finish,
  input  logic [31:0]           grant_rdata_low,

  // Least start tags, C2
  input  logic                  stored_least_valid,
  input  tag_t                  stored_least,
  input  logic                  pending_least_valid,
  input  tag_t                  pending_least,
  input  logic                  inflight_min_valid,
  input  tag_t                  inflight_min_finish,

  output logic [VTIME_BITS-1:0] vtime,
  output tag_t                  threshold,
  output logic                  age_tick
);

  // --------------------------------------------------------------------------
  // Floor of the next start tags
  // --------------------------------------------------------------------------
  logic floor_valid;
  tag_t floor_tag;
  logic other_valid;
  tag_t other_tag;

  always_comb begin
    other_valid = inflight_min_valid || win_valid;
    other_tag   = inflight_min_finish;
    if (!inflight_min_valid) begin
      other_tag = win_finish;
    end else if (win_valid) begin
      other_tag = tag_min(inflight_min_finish, win_finish);
    end
    if (pending_least_valid) begin
      if (other_valid) begin
        other_tag = tag_min(other_tag, pending_least);
      end else begin
        other_tag = pending_least;
      end
      other_valid = 1'b1;
    end
  end

  always_comb begin
    floor_valid = stored_least_valid || other_valid;
    floor_tag   = stored_least;
    if (!stored_least_valid) begin
      floor_tag = other_tag;
    end else if (other_valid) begin
      floor_tag = tag_min(stored_least, other_tag);
    end
  end

  // --------------------------------------------------------------------------
  // V and T
  // --------------------------------------------------------------------------
  logic [VTIME_BITS-1:0] advanced;
  logic [VTIME_BITS-1:0] base;
  logic [VTIME_BITS-1:0] vtime_next;
  tag_t                  base_tag;
  tag_t                  threshold_next;

  assign advanced = vtime + VTIME_BITS'(grant_rdata_low[LENGTH_BITS-1:0]);
  assign base     = win_valid ? advanced : vtime;
  assign base_tag = base[VTIME_BITS-1:VTIME_FRACTION];

  always_comb begin
    vtime_next = base;
    if (win_valid && floor_valid && !tag_le(floor_tag, base_tag)) begin
      vtime_next = {floor_tag, {VTIME_FRACTION{1'b0}}};
    end
  end

  // T = max(V', S) equals max(V + L, S) because the floor never exceeds S
  always_comb begin
    threshold_next = vtime_next[VTIME_BITS-1:VTIME_FRACTION];
    if (stored_least_valid) begin
      threshold_next = base_tag;
      if (!tag_le(stored_least, base_tag)) begin
        threshold_next = stored_least;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      vtime     <= '0;
      threshold <= '0;
    end else if (slot_phase[2]) begin
      vtime     <= vtime_next;
      threshold <= threshold_next;
    end
  end

  // --------------------------------------------------------------------------
  // Age tick
  // --------------------------------------------------------------------------
  // A jump to the floor can cross two multiples of 2^16, so crossings are
  // counted and paid out one pulse per cycle. They are counted from the V
  // register against its value a cycle before, which keeps the least-start
  // tree out of this path and delays the tick by one cycle.
  logic [2:0] crossings;
  logic [2:0] crossings_next;
  logic [2:0] counted_top;

  always_comb begin
    crossings_next = crossings + (vtime[VTIME_BITS-1:23] - counted_top);
    if (age_tick) begin
      crossings_next = crossings_next - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      crossings   <= '0;
      counted_top <= '0;
    end else begin
      crossings   <= crossings_next;
      counted_top <= vtime[VTIME_BITS-1:23];
    end
  end

  assign age_tick = crossings != 3'd0;

endmodule
