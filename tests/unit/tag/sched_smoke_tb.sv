// ----------------------------------------------------------------------------
// sched_smoke_tb.sv
// Top-level traffic smoke test of the wired scheduler
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sched_smoke_tb;

  localparam int FLOWS = 1024;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;

  always #1 clk = !clk;
  always #5.5 ring_clk = !ring_clk;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic        qm_enq_valid;
  logic        qm_enq_ready;
  logic [9:0]  qm_enq_flow;
  logic [13:0] qm_enq_length;
  logic        qm_enq_new_flow;
  logic        qm_hs_valid;
  logic [9:0]  qm_hs_flow;
  logic [13:0] qm_hs_length;
  logic        qm_hs_empty;
  logic        qm_gnt_valid;
  logic        qm_gnt_ready;
  logic [9:0]  qm_gnt_flow;
  logic        mac_credit_valid;
  logic [7:0]  mac_credit_count;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [11:0] scan_out;

  wfq_sched u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .qm_enq_valid     (qm_enq_valid),
    .qm_enq_ready     (qm_enq_ready),
    .qm_enq_flow      (qm_enq_flow),
    .qm_enq_length    (qm_enq_length),
    .qm_enq_new_flow  (qm_enq_new_flow),
    .qm_hs_valid      (qm_hs_valid),
    .qm_hs_flow       (qm_hs_flow),
    .qm_hs_length     (qm_hs_length),
    .qm_hs_empty      (qm_hs_empty),
    .qm_gnt_valid     (qm_gnt_valid),
    .qm_gnt_ready     (qm_gnt_ready),
    .qm_gnt_flow      (qm_gnt_flow),
    .mac_credit_valid (mac_credit_valid),
    .mac_credit_count (mac_credit_count),
    .ring_in_data     (8'd0),
    .ring_in_frame    (1'b0),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .scan_en          (1'b0),
    .scan_in          (12'd0),
    .scan_out         (scan_out)
  );

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  logic [31:0] random_state = 32'h2468_ace1;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  // --------------------------------------------------------------------------
  // Queue manager and MAC
  // --------------------------------------------------------------------------
  // Flow state: 0 idle, 1 offered, 2 backlogged, 3 granted
  int          flow_state [FLOWS];
  logic [9:0]  hs_flow   [64];
  int          hs_due    [64];
  int          hs_head;
  int          hs_tail;
  int          credit_due [256];
  int          credit_head;
  int          credit_tail;
  int          cycle;
  int          errors;
  int          grants;
  int          enqueues;
  int          pool;
  int          empty_percent;
  int          enable_traffic;
  int          last_grant_cycle;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      qm_enq_valid     <= 1'b0;
      qm_hs_valid      <= 1'b0;
      mac_credit_valid <= 1'b0;
      qm_gnt_ready     <= 1'b1;
    end else begin
      // Enqueue transfer
      if (qm_enq_valid && qm_enq_ready) begin
        enqueues = enqueues + 1;
        if (qm_enq_new_flow) begin
          flow_state[qm_enq_flow] = 2;
        end
      end

      // Grant transfer
      if (qm_gnt_valid && qm_gnt_ready) begin
        grants = grants + 1;
        last_grant_cycle = cycle;
        if (flow_state[qm_gnt_flow] != 2) begin
          fail($sformatf("grant of flow %0d in state %0d", qm_gnt_flow, flow_state[qm_gnt_flow]));
        end
        flow_state[qm_gnt_flow] = 3;
        hs_flow[hs_tail % 64] = qm_gnt_flow;
        hs_due[hs_tail % 64]  = cycle + random_below(8);
        if (hs_tail != hs_head && hs_due[hs_tail % 64] <= hs_due[(hs_tail - 1) % 64]) begin
          hs_due[hs_tail % 64] = hs_due[(hs_tail - 1) % 64] + 1;
        end
        hs_tail = hs_tail + 1;
        credit_due[credit_tail % 256] = cycle + 2 + random_below(10);
        credit_tail = credit_tail + 1;
      end

      // Head status
      qm_hs_valid <= 1'b0;
      if (hs_head != hs_tail && cycle >= hs_due[hs_head % 64]) begin
        logic       empty;
        logic [9:0] flow;
        flow  = hs_flow[hs_head % 64];
        empty = random_below(100) < empty_percent;
        hs_head = hs_head + 1;
        qm_hs_valid  <= 1'b1;
        qm_hs_flow   <= flow;
        qm_hs_length <= 14'(64 + random_below(1500));
        qm_hs_empty  <= empty;
        flow_state[flow] = empty ? 0 : 2;
      end

      // Enqueue offer
      if (!qm_enq_valid || qm_enq_ready) begin
        int flow;
        qm_enq_valid <= 1'b0;
        flow = random_below(pool);
        if (enable_traffic != 0 && flow_state[flow] == 0) begin
          qm_enq_valid    <= 1'b1;
          qm_enq_flow     <= flow[9:0];
          qm_enq_length   <= 14'(64 + random_below(1500));
          qm_enq_new_flow <= 1'b1;
          flow_state[flow] = 1;
        end
      end

      // Credits
      mac_credit_valid <= 1'b0;
      if (credit_head != credit_tail && cycle >= credit_due[credit_head % 256]) begin
        mac_credit_valid <= 1'b1;
        mac_credit_count <= 8'd1;
        credit_head = credit_head + 1;
      end
      if (cycle % 500 == 0 && enable_traffic != 0 && cycle < 1000) begin
        mac_credit_valid <= 1'b1;
        mac_credit_count <= 8'd32;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int start_cycle;
    int start_grants;
    int start_enqueues;
    cycle            = 0;
    errors           = 0;
    grants           = 0;
    enqueues         = 0;
    hs_head          = 0;
    hs_tail          = 0;
    credit_head      = 0;
    credit_tail      = 0;
    pool             = 64;
    empty_percent    = 20;
    enable_traffic   = 0;
    last_grant_cycle = 0;
    qm_enq_valid     = 1'b0;
    qm_enq_flow      = '0;
    qm_enq_length    = '0;
    qm_enq_new_flow  = 1'b0;
    qm_hs_valid      = 1'b0;
    qm_hs_flow       = '0;
    qm_hs_length     = '0;
    qm_hs_empty      = 1'b0;
    qm_gnt_ready     = 1'b1;
    mac_credit_valid = 1'b0;
    mac_credit_count = '0;
    if ($value$plusargs("pool=%d", pool)) begin
      pool = pool < 1 ? 1 : pool;
    end
    if ($value$plusargs("empty=%d", empty_percent)) begin
      empty_percent = empty_percent;
    end
    foreach (flow_state[flow]) begin
      flow_state[flow] = 0;
    end
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (50) @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (300) @(negedge clk);
    enable_traffic = 1;
    repeat (1000) @(negedge clk);
    start_cycle    = cycle;
    start_grants   = grants;
    start_enqueues = enqueues;
    repeat (6000) @(negedge clk);
    $display("FIGURE grants_per_kcycle %0d", (grants - start_grants) * 1000 / (cycle - start_cycle));
    $display("FIGURE enqueues_per_kcycle %0d", (enqueues - start_enqueues) * 1000 / (cycle - start_cycle));
    if (cycle - last_grant_cycle > 50) begin
      fail("grants stopped");
    end
    if (scan_out != 12'd0 || ring_out_frame || ring_out_data != 8'd0) begin
      fail("idle outputs not low");
    end
    $display("grants %0d enqueues %0d", grants, enqueues);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
