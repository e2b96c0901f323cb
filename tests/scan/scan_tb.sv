// ----------------------------------------------------------------------------
// scan_tb.sv
// Scan shift through every chain of the layout netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_tb;

  localparam int    CHAINS    = 12;
  localparam real   PERIOD_NS = 10.0;

  // ===========================================================================
  // Clocks and ports
  // ===========================================================================
  logic        clk        = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        rst_n      = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        scan_en    = 1'b1;
  logic [11:0] scan_in    = '0;
  logic [11:0] scan_out;

  logic        qm_enq_ready;
  logic        qm_gnt_valid;
  logic [9:0]  qm_gnt_flow;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  // Both clocks run at the shift rate, in phase
  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  wfq_sched dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .qm_enq_valid     (1'b0),
    .qm_enq_ready     (qm_enq_ready),
    .qm_enq_flow      (10'd0),
    .qm_enq_length    (14'd0),
    .qm_enq_new_flow  (1'b0),
    .qm_hs_valid      (1'b0),
    .qm_hs_flow       (10'd0),
    .qm_hs_length     (14'd0),
    .qm_hs_empty      (1'b0),
    .qm_gnt_valid     (qm_gnt_valid),
    .qm_gnt_ready     (1'b1),
    .qm_gnt_flow      (qm_gnt_flow),
    .mac_credit_valid (1'b0),
    .mac_credit_count (8'd0),
    .ring_in_data     (8'd0),
    .ring_in_frame    (1'b0),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ===========================================================================
  // Shift
  // ===========================================================================
  // Each falling edge records what the last rising edge shifted out and then
  // applies the next scan input bits, so both stay clear of the rising edge.
  // The log is judged outside the bench against the chain list.
  int unsigned cycles;
  int unsigned seed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR no +cycles");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    @(negedge clk);
    scan_in = 12'($urandom);
    $display("SCAN START chains %0d cycles %0d", CHAINS, cycles);
    for (int unsigned cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      $display("SCAN %0d %b %b", cycle, scan_in, scan_out);
      scan_in = 12'($urandom);
    end
    $display("SCAN DONE");
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 1000.0 * 1000.0);
    $display("SCAN ERROR watchdog");
    $finish;
  end

endmodule
