// ----------------------------------------------------------------------------
// wfq_grant.sv
// Grant queue, MAC credits and decision enable
// ----------------------------------------------------------------------------

module wfq_grant
  import wfq_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,

  // MAC credits
  input  logic                   mac_credit_valid,
  input  logic [7:0]             mac_credit_count,

  // Decisions
  input  logic                   win_valid,
  input  logic [FLOW_BITS-1:0]   win_flow,
  input  logic                   records_free,
  input  logic                   structure_empty,
  output logic                   decision_enable,

  // Grant port
  output logic                   qm_gnt_valid,
  output logic [FLOW_BITS-1:0]   qm_gnt_flow,
  input  logic                   qm_gnt_ready,

  // Status
  output logic [CREDIT_BITS-1:0] status_credits,
  output logic [31:0]            status_grant_count,
  output logic                   credit_overflow
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int QUEUE_DEPTH = 4;

  // --------------------------------------------------------------------------
  // Credit port register
  // --------------------------------------------------------------------------
  logic       credit_in_valid;
  logic [7:0] credit_in_count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_in_valid <= 1'b0;
    end else begin
      credit_in_valid <= mac_credit_valid;
    end
  end

  always_ff @(posedge clk) begin
    credit_in_count <= mac_credit_count;
  end

  // --------------------------------------------------------------------------
  // Credit counter
  // --------------------------------------------------------------------------
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS:0]   credit_sum;
  logic [CREDIT_BITS-1:0] credits_next;
  logic                   credit_saturate;
  logic                   credits_available;

  always_comb begin
    credit_sum = {1'b0, credits};
    if (credit_in_valid) begin
      credit_sum = credit_sum + {{(CREDIT_BITS - 7){1'b0}}, credit_in_count};
    end
    credit_sum = credit_sum - {{CREDIT_BITS{1'b0}}, win_valid};
  end

  assign credit_saturate = credit_sum[CREDIT_BITS];
  assign credits_next    = credit_saturate ? {CREDIT_BITS{1'b1}} : credit_sum[CREDIT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credits           <= '0;
      credits_available <= 1'b0;
      credit_overflow   <= 1'b0;
    end else begin
      credits           <= credits_next;
      credits_available <= (credits_next != '0);
      credit_overflow   <= credit_saturate;
    end
  end

  assign status_credits = credits;

  // --------------------------------------------------------------------------
  // Grant queue, entry 0 drives the port
  // --------------------------------------------------------------------------
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [FLOW_BITS-1:0]   queue_flow [QUEUE_DEPTH];
  logic                   grant_pop;
  logic [QUEUE_DEPTH:0]   shifted_valid;
  logic [FLOW_BITS-1:0]   shifted_flow [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] push_here;

  assign grant_pop = queue_valid[0] && qm_gnt_ready;

  always_comb begin
    shifted_valid[QUEUE_DEPTH] = 1'b0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      shifted_valid[entry] = queue_valid[entry];
      shifted_flow[entry]  = queue_flow[entry];
      if (grant_pop) begin
        if (entry == QUEUE_DEPTH - 1) begin
          shifted_valid[entry] = 1'b0;
        end else begin
          shifted_valid[entry] = queue_valid[entry + 1];
          shifted_flow[entry]  = queue_flow[entry + 1];
        end
      end
    end
  end

  // First free entry after the shift
  always_comb begin
    push_here[0] = win_valid && !shifted_valid[0];
    for (int entry = 1; entry < QUEUE_DEPTH; entry++) begin
      push_here[entry] = win_valid && !shifted_valid[entry] && shifted_valid[entry - 1];
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queue_flow[entry] <= shifted_flow[entry];
      if (push_here[entry]) begin
        queue_flow[entry] <= win_flow;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_valid <= '0;
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_valid[entry] <= shifted_valid[entry] || push_here[entry];
      end
    end
  end

  assign qm_gnt_valid = queue_valid[0];
  assign qm_gnt_flow  = queue_flow[0];

  // --------------------------------------------------------------------------
  // Decision enable
  // --------------------------------------------------------------------------
  assign decision_enable = credits_available && !queue_valid[QUEUE_DEPTH-1] && records_free && !structure_empty;

  // --------------------------------------------------------------------------
  // Grants made at the port
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_grant_count <= '0;
    end else if (grant_pop) begin
      status_grant_count <= status_grant_count + 32'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_reset && win_valid) begin
      assert (!queue_valid[QUEUE_DEPTH-1] || grant_pop);
      assert (credits != '0);
    end
  end

endmodule
