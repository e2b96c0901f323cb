// ----------------------------------------------------------------------------
// wfq_vtime.sv
// Virtual time, eligibility threshold and age crossings
// ----------------------------------------------------------------------------

module wfq_vtime
  import wfq_pkg::*;
#(
  parameter int STORED_TAGS      = 4,
  parameter int THRESHOLD_COPIES = 1
) (
  input  logic                        clk,
  input  logic                        core_reset,
  input  logic [2:0]                  slot_phase,

  // Grant of this slot, C2
  input  logic                        win_valid,
  input  tag_t                        win_finish,
  input  logic [LENGTH_BITS-1:0]      win_length,

  // Least start tags, C2
  input  logic [STORED_TAGS-1:0]      stored_valid,
  input  tag_t [STORED_TAGS-1:0]      stored_tags,
  input  logic                        pending_least_valid,
  input  tag_t                        pending_least,
  input  logic                        inflight_min_valid,
  input  tag_t                        inflight_min_finish,

  output logic [VTIME_BITS-1:0]       vtime,
  output tag_t                        threshold,
  output tag_t [THRESHOLD_COPIES-1:0] threshold_copies,
  output logic [1:0]                  age_crossings
);

  // --------------------------------------------------------------------------
  // Candidates of the floor
  // --------------------------------------------------------------------------
  // The stored least start tags come first, then the pending insertions, the
  // in-flight records and this slot's winner.
  localparam int FLOOR_TAGS = STORED_TAGS + 3;

  logic [FLOOR_TAGS-1:0] candidate_valid;
  tag_t                  candidate_tag [FLOOR_TAGS];

  always_comb begin
    for (int k = 0; k < STORED_TAGS; k++) begin
      candidate_valid[k] = stored_valid[k];
      candidate_tag[k]   = stored_tags[k];
    end
    candidate_valid[STORED_TAGS]   = pending_least_valid;
    candidate_tag[STORED_TAGS]     = pending_least;
    candidate_valid[STORED_TAGS+1] = inflight_min_valid;
    candidate_tag[STORED_TAGS+1]   = inflight_min_finish;
    candidate_valid[STORED_TAGS+2] = win_valid;
    candidate_tag[STORED_TAGS+2]   = win_finish;
  end

  // --------------------------------------------------------------------------
  // Least candidate by pairwise compares
  // --------------------------------------------------------------------------
  // Every pair is compared at once instead of through a tree of minimums.
  // Within the tag window the order is total, so the one-hot pick equals the
  // tree's result; ties go to the lower index.
  logic [FLOOR_TAGS-1:0] at_or_before [FLOOR_TAGS];
  logic [FLOOR_TAGS-1:0] floor_pick;
  logic [FLOOR_TAGS-1:0] stored_pick;

  always_comb begin
    for (int j = 0; j < FLOOR_TAGS; j++) begin
      for (int k = 0; k < FLOOR_TAGS; k++) begin
        at_or_before[j][k] = 1'b0;
        if (j < k) begin
          at_or_before[j][k] = tag_le(candidate_tag[j], candidate_tag[k]);
        end
      end
    end
    for (int k = 0; k < FLOOR_TAGS; k++) begin
      floor_pick[k]  = candidate_valid[k];
      stored_pick[k] = candidate_valid[k] && (k < STORED_TAGS);
      for (int j = 0; j < FLOOR_TAGS; j++) begin
        if (j < k) begin
          floor_pick[k] = floor_pick[k] && !(candidate_valid[j] && at_or_before[j][k]);
          if (j < STORED_TAGS) begin
            stored_pick[k] = stored_pick[k] && !(candidate_valid[j] && at_or_before[j][k]);
          end
        end else if (j > k) begin
          floor_pick[k] = floor_pick[k] && (!candidate_valid[j] || at_or_before[k][j]);
          if (j < STORED_TAGS) begin
            stored_pick[k] = stored_pick[k] && (!candidate_valid[j] || at_or_before[k][j]);
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Each candidate against V + L
  // --------------------------------------------------------------------------
  // A tag C lies after the tag of V + L when bit 25 of V + L - 128 C is set.
  // V - 128 C comes from flops, so once L arrives only the carry out of its
  // 14 bits is left, and the compares run beside the V + L add.
  logic [LENGTH_BITS-1:0] charged_length;
  logic [FLOOR_TAGS-1:0]  after_base;

  assign charged_length = win_valid ? win_length : '0;

  always_comb begin
    for (int k = 0; k < FLOOR_TAGS; k++) begin
      logic [VTIME_BITS-1:0]  distance;
      logic [LENGTH_BITS:0]   low_sum;
      distance      = vtime - {candidate_tag[k], {VTIME_FRACTION{1'b0}}};
      low_sum       = {1'b0, distance[LENGTH_BITS-1:0]} + {1'b0, charged_length};
      after_base[k] = distance[VTIME_BITS-1] ^ (low_sum[LENGTH_BITS] && (&distance[VTIME_BITS-2:LENGTH_BITS]));
    end
  end

  // --------------------------------------------------------------------------
  // V and T
  // --------------------------------------------------------------------------
  logic                  floor_valid;
  logic                  floor_above;
  tag_t                  floor_tag;
  logic                  stored_any;
  logic                  stored_above;
  tag_t                  stored_least;
  logic [VTIME_BITS-1:0] base;
  logic [VTIME_BITS-1:0] vtime_next;
  tag_t                  base_tag;
  tag_t                  threshold_next;

  always_comb begin
    floor_tag    = '0;
    stored_least = '0;
    for (int k = 0; k < FLOOR_TAGS; k++) begin
      floor_tag    = floor_tag | ({TAG_BITS{floor_pick[k]}} & candidate_tag[k]);
      stored_least = stored_least | ({TAG_BITS{stored_pick[k]}} & candidate_tag[k]);
    end
  end

  assign floor_valid  = |candidate_valid;
  assign floor_above  = |(floor_pick & after_base);
  assign stored_any   = |stored_valid;
  assign stored_above = |(stored_pick & after_base);

  assign base     = vtime + VTIME_BITS'(charged_length);
  assign base_tag = base[VTIME_BITS-1:VTIME_FRACTION];

  always_comb begin
    vtime_next = base;
    if (win_valid && floor_valid && floor_above) begin
      vtime_next = {floor_tag, {VTIME_FRACTION{1'b0}}};
    end
  end

  // T = max(V', S) equals max(V + L, S) because the floor never exceeds S
  always_comb begin
    threshold_next = vtime_next[VTIME_BITS-1:VTIME_FRACTION];
    if (stored_any) begin
      threshold_next = stored_above ? stored_least : base_tag;
    end
  end

  // The compares of the summary and the row each take their own copy of T
  always_ff @(posedge clk) begin
    if (core_reset) begin
      vtime            <= '0;
      threshold        <= '0;
      threshold_copies <= '0;
    end else if (slot_phase[2]) begin
      vtime            <= vtime_next;
      threshold        <= threshold_next;
      threshold_copies <= {THRESHOLD_COPIES{threshold_next}};
    end
  end

  // --------------------------------------------------------------------------
  // Age crossings
  // --------------------------------------------------------------------------
  // The crossings of multiples of 2^16 by the update that ends C2 are counted
  // in the next C0 from the V register against its value before the update,
  // which keeps the least-start tree out of this path. Every age adds them at
  // the end of that C0, so an age read in C2 plus these crossings agrees with
  // the V that the next C0 holds.
  logic [2:0] top_before;
  logic [2:0] top_step;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      top_before <= '0;
    end else if (slot_phase[2]) begin
      top_before <= vtime[VTIME_BITS-1:23];
    end
  end

  assign top_step      = vtime[VTIME_BITS-1:23] - top_before;
  assign age_crossings = !slot_phase[0] ? 2'd0 : top_step[2] ? 2'd3 : top_step[1:0];

  // One update crosses at most two multiples
  always_ff @(posedge clk) begin
    if (!core_reset && slot_phase[0]) begin
      assert (top_step <= 3'd2)
        else $error("vtime: one update crossed %0d multiples of 2^16", top_step);
    end
  end

endmodule
