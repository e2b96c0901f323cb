// ----------------------------------------------------------------------------
// fourstate_tb.sv
// No unknown control output after reset, from an unknown start
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module fourstate_tb;

  localparam int POOL_FLOWS     = 24;
  localparam int CORE_RESET     = 60;
  localparam int RING_RESET     = 12;
  localparam int SWEEP_LIMIT    = 400;
  localparam int TRAFFIC_CYCLES = 800;
  localparam int HS_DELAY_MAX   = 6;
  localparam int REPORT_LIMIT   = 10;
  localparam int GRANTS_MIN     = 50;
  localparam int RESPONSES_MIN  = 3;

  // ===========================================================================
  // Clocks and ports
  // ===========================================================================
  // Every register of the design starts unknown; only the inputs are driven.
  logic        clk        = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        ring_rst_n = 1'b0;

  logic        qm_enq_valid     = 1'b0;
  logic        qm_enq_ready;
  logic [9:0]  qm_enq_flow      = '0;
  logic [13:0] qm_enq_length    = '0;
  logic        qm_enq_new_flow  = 1'b0;
  logic        qm_hs_valid      = 1'b0;
  logic [9:0]  qm_hs_flow       = '0;
  logic [13:0] qm_hs_length     = '0;
  logic        qm_hs_empty      = 1'b0;
  logic        qm_gnt_valid;
  logic        qm_gnt_ready     = 1'b0;
  logic [9:0]  qm_gnt_flow;
  logic        mac_credit_valid = 1'b0;
  logic [7:0]  mac_credit_count = '0;
  logic [7:0]  ring_in_data     = '0;
  logic        ring_in_frame    = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [11:0] scan_out;

  always #0.45 clk = ~clk;

  initial begin
    #1.7;
    forever #2.5 ring_clk = ~ring_clk;
  end

  wfq_sched dut (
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
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .scan_en          (1'b0),
    .scan_in          (12'd0),
    .scan_out         (scan_out)
  );

  // ===========================================================================
  // Output checks
  // ===========================================================================
  bit     checking     = 1'b0;
  longint cycle        = 0;
  longint ring_cycle   = 0;
  int     unknowns     = 0;
  int     core_samples = 0;
  int     ring_samples = 0;

  always @(posedge clk) cycle++;
  always @(posedge ring_clk) ring_cycle++;

  function automatic void unknown(string clock, string name, string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("FOURSTATE FAIL %s cycle %0d: %s is %s", clock, clock == "clk" ? cycle : ring_cycle, name, value);
  endfunction

  // Outputs change just after a rising edge, so they are read before the next
  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(qm_enq_ready))
        unknown("clk", "qm_enq_ready", $sformatf("%b", qm_enq_ready));
      if ($isunknown(qm_gnt_valid))
        unknown("clk", "qm_gnt_valid", $sformatf("%b", qm_gnt_valid));
      if (qm_gnt_valid === 1'b1 && $isunknown(qm_gnt_flow))
        unknown("clk", "qm_gnt_flow", $sformatf("%b", qm_gnt_flow));
      if ($isunknown(scan_out))
        unknown("clk", "scan_out", $sformatf("%b", scan_out));
    end
  end

  // Idle ring outputs are zero, so ring data is checked in every cycle
  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      if ($isunknown(ring_out_frame))
        unknown("ring_clk", "ring_out_frame", $sformatf("%b", ring_out_frame));
      if ($isunknown(ring_out_data))
        unknown("ring_clk", "ring_out_data", $sformatf("%b", ring_out_data));
    end
  end

  // ===========================================================================
  // Queue manager
  // ===========================================================================
  bit       traffic   = 1'b0;
  bit       enq_taken = 1'b0;
  bit       active [POOL_FLOWS];
  int       enqueues  = 0;
  int       grants    = 0;
  int       statuses  = 0;
  int       hs_flow_queue[$];
  longint   hs_due_queue[$];

  function automatic int pick_flow(bit want_active);
    int start = $urandom_range(POOL_FLOWS - 1);
    for (int offset = 0; offset < POOL_FLOWS; offset++) begin
      int flow = (start + offset) % POOL_FLOWS;
      if (active[flow] == want_active)
        return flow;
    end
    return -1;
  endfunction

  // Transfers are taken at the rising edge, new values driven after it
  always @(posedge clk) begin
    if (traffic) begin
      if (qm_enq_valid && qm_enq_ready === 1'b1) begin
        enq_taken = 1'b1;
        enqueues++;
        active[qm_enq_flow] = 1'b1;
      end
      if (qm_gnt_valid === 1'b1 && qm_gnt_ready) begin
        grants++;
        hs_flow_queue.push_back(int'(qm_gnt_flow));
        hs_due_queue.push_back(cycle + $urandom_range(1, HS_DELAY_MAX));
      end
    end
  end

  always @(negedge clk) begin
    if (traffic) begin
      int flow;

      // Enqueue: a new flow, or a frame joining a backlogged one
      if (!qm_enq_valid || enq_taken) begin
        enq_taken    = 1'b0;
        qm_enq_valid = 1'b0;
        if ($urandom_range(3) != 0) begin
          flow = pick_flow(1'b0);
          qm_enq_new_flow = 1'b1;
          if (flow < 0 || $urandom_range(4) == 0) begin
            flow = pick_flow(1'b1);
            qm_enq_new_flow = 1'b0;
          end
          if (flow >= 0) begin
            qm_enq_valid  = 1'b1;
            qm_enq_flow   = 10'(flow);
            qm_enq_length = 14'($urandom_range(64, 9000));
          end
        end
      end

      // Head status, one per grant, in grant order
      qm_hs_valid = 1'b0;
      if (hs_due_queue.size() > 0 && hs_due_queue[0] <= cycle) begin
        void'(hs_due_queue.pop_front());
        flow = hs_flow_queue.pop_front();
        qm_hs_valid  = 1'b1;
        qm_hs_flow   = 10'(flow);
        qm_hs_empty  = ($urandom_range(3) == 0);
        qm_hs_length = qm_hs_empty ? 14'd0 : 14'($urandom_range(64, 9000));
        if (qm_hs_empty && flow < POOL_FLOWS)
          active[flow] = 1'b0;
        statuses++;
      end

      // Credits and grant backpressure
      mac_credit_valid = ($urandom_range(3) == 0);
      mac_credit_count = mac_credit_valid ? 8'($urandom_range(1, 3)) : 8'd0;
      qm_gnt_ready     = ($urandom_range(4) != 0);
    end
  end

  // ===========================================================================
  // Ring master
  // ===========================================================================
  int responses = 0;

  always @(posedge ring_clk) begin
    if (checking && ring_out_frame === 1'b1)
      responses++;
  end

  task automatic ring_read(logic [15:0] address);
    logic [63:0] frame = {8'd0, 8'h01, address, 32'd0};
    int          seen  = responses;
    for (int index = 0; index < 8; index++) begin
      @(negedge ring_clk);
      ring_in_frame = (index == 0);
      ring_in_data  = frame[63 - 8 * index -: 8];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data  = '0;
    for (int wait_cycles = 0; wait_cycles < 200 && responses == seen; wait_cycles++)
      @(negedge ring_clk);

    // The response frame passes before the next request enters the ring
    repeat (10) @(negedge ring_clk);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  initial begin
    int sweep_cycles;
    bit swept;

    // Both resets from time zero, each held past its minimum length
    repeat (RING_RESET) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    while (cycle < CORE_RESET)
      @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    @(negedge clk);
    checking = 1'b1;

    sweep_cycles = 0;
    while (qm_enq_ready !== 1'b1 && sweep_cycles < SWEEP_LIMIT) begin
      @(negedge clk);
      sweep_cycles++;
    end
    swept = (qm_enq_ready === 1'b1);

    traffic = 1'b1;
    fork
      repeat (TRAFFIC_CYCLES) @(negedge clk);
      begin
        ring_read(16'h0000);
        ring_read(16'h0004);
        ring_read(16'h000C);
      end
    join
    traffic = 1'b0;
    qm_enq_valid = 1'b0;
    qm_hs_valid  = 1'b0;
    repeat (20) @(negedge clk);

    $display("FOURSTATE %0d core and %0d ring samples, %0d enqueues, %0d grants, %0d head statuses, %0d ring responses",
             core_samples, ring_samples, enqueues, grants, statuses, responses);
    if (unknowns > 0)
      $error("FOURSTATE FAIL %0d unknown output samples", unknowns);
    else if (!swept)
      $error("FOURSTATE FAIL qm_enq_ready not high %0d cycles after reset", SWEEP_LIMIT);
    else if (grants < GRANTS_MIN || responses < RESPONSES_MIN)
      $error("FOURSTATE FAIL too little traffic: %0d grants, %0d ring responses", grants, responses);
    else
      $display("FOURSTATE PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $error("FOURSTATE FAIL watchdog");
    $finish;
  end

endmodule
