// ----------------------------------------------------------------------------
// wfq_ring_tb.sv
// Ring unit testbench: frames, registers, resets
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module wfq_ring_tb;

  import wfq_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam longint      CORE_PERIOD  = 900;
  localparam longint      RING_PERIOD  = 5000;
  localparam longint      RING_PHASE   = 1733;
  localparam longint      RESET_LENGTH = 40000;
  localparam int          SWEEP_CYCLES = 256;
  localparam longint      WATCHDOG     = 64'd20_000_000_000;

  localparam logic [31:0] ID_VALUE     = 32'h5746_5131;
  localparam logic [7:0]  READ         = 8'h01;
  localparam logic [7:0]  WRITE        = 8'h02;
  localparam logic [31:0] SWEEP_HIGH   = 32'h0000_0FFF;
  localparam logic [31:0] SWEEP_LOW    = 32'h0000_0000;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic core_reset;
  logic ring_reset;

  always #(CORE_PERIOD / 2) clk = !clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  wfq_reset_sync u_core_reset_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .reset  (core_reset)
  );

  wfq_reset_sync u_ring_reset_sync (
    .clk    (ring_clk),
    .arst_n (ring_rst_n),
    .reset  (ring_reset)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        ring_ctx_valid;
  logic        ring_ctx_write;
  logic [1:0]  ring_ctx_select;
  logic [9:0]  ring_ctx_flow;
  logic [31:0] ring_ctx_wdata;
  logic        ring_ctx_done = 1'b0;
  logic [31:0] ring_ctx_rdata = 32'd0;
  logic        status_sweep_done = 1'b0;
  logic [11:0] status_flow_count = 12'd0;
  logic [11:0] status_credits = 12'd0;
  logic [25:0] status_vtime = 26'd0;
  logic [31:0] status_grant_count = 32'd0;
  logic        error_parity = 1'b0;
  logic [1:0]  error_protocol = 2'd0;

  wfq_ring dut (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .ring_in_data       (ring_in_data),
    .ring_in_frame      (ring_in_frame),
    .ring_out_data      (ring_out_data),
    .ring_out_frame     (ring_out_frame),
    .clk                (clk),
    .core_reset         (core_reset),
    .ring_ctx_valid     (ring_ctx_valid),
    .ring_ctx_write     (ring_ctx_write),
    .ring_ctx_select    (ring_ctx_select),
    .ring_ctx_flow      (ring_ctx_flow),
    .ring_ctx_wdata     (ring_ctx_wdata),
    .ring_ctx_done      (ring_ctx_done),
    .ring_ctx_rdata     (ring_ctx_rdata),
    .status_sweep_done  (status_sweep_done),
    .status_flow_count  (status_flow_count),
    .status_credits     (status_credits),
    .status_vtime       (status_vtime),
    .status_grant_count (status_grant_count),
    .error_parity       (error_parity),
    .error_protocol     (error_protocol)
  );

  // --------------------------------------------------------------------------
  // Context sweep and flow-context responder
  // --------------------------------------------------------------------------

  typedef struct {
    logic        write;
    logic [1:0]  select;
    logic [9:0]  flow;
    logic [31:0] wdata;
    logic [31:0] rdata;
  } access_t;

  logic [31:0] context_high [1024];
  logic [31:0] context_low [1024];
  access_t     access_log [$];
  int          sweep_count = 0;
  int          latency_min = 1;
  int          latency_max = 12;
  int          responder_wait = 0;
  bit          responder_busy = 1'b0;
  bit          responder_finish = 1'b0;
  bit          valid_last = 1'b0;
  logic [44:0] request_last;

  // The bench samples and drives on falling edges, away from the device's edges
  always @(negedge clk) begin
    if (core_reset) begin
      sweep_count = 0;
      status_sweep_done = 1'b0;
    end else if (!status_sweep_done) begin
      sweep_count++;
      if (sweep_count == SWEEP_CYCLES) begin
        status_sweep_done = 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    ring_ctx_done = 1'b0;

    // Held request while valid
    if (valid_last & ring_ctx_valid & !core_reset) begin
      if ({ring_ctx_write, ring_ctx_select, ring_ctx_flow, ring_ctx_wdata} != request_last) begin
        fail("ring_ctx request changed while valid");
      end
    end
    valid_last = ring_ctx_valid;
    request_last = {ring_ctx_write, ring_ctx_select, ring_ctx_flow, ring_ctx_wdata};

    if (core_reset) begin
      responder_busy = 1'b0;
      responder_finish = 1'b0;
      for (int flow = 0; flow < 1024; flow++) begin
        context_high[flow] = SWEEP_HIGH;
        context_low[flow] = SWEEP_LOW;
      end
    end else if (responder_finish) begin
      responder_finish = 1'b0;
    end else if (responder_busy) begin
      if (responder_wait == 0) begin
        access_t entry;
        entry.write = ring_ctx_write;
        entry.select = ring_ctx_select;
        entry.flow = ring_ctx_flow;
        entry.wdata = ring_ctx_wdata;
        case (ring_ctx_select)
          2'd0: begin
            entry.rdata = context_high[ring_ctx_flow];
            if (ring_ctx_write) begin
              context_high[ring_ctx_flow][11:0] = ring_ctx_wdata[11:0];
            end
          end
          2'd1: begin
            entry.rdata = context_low[ring_ctx_flow];
            if (ring_ctx_write) begin
              context_low[ring_ctx_flow] = ring_ctx_wdata;
            end
          end
          2'd2: begin
            entry.rdata = context_high[ring_ctx_flow];
            if (ring_ctx_write) begin
              context_high[ring_ctx_flow] = ring_ctx_wdata;
            end
          end
          default: begin
            entry.rdata = 32'hx;
            fail("ring_ctx_select 3");
          end
        endcase
        access_log.push_back(entry);
        ring_ctx_rdata = entry.rdata;
        ring_ctx_done = 1'b1;
        responder_busy = 1'b0;
        responder_finish = 1'b1;
      end else begin
        responder_wait--;
      end
    end else if (ring_ctx_valid) begin
      if (!status_sweep_done) begin
        fail("context access while the sweep runs");
      end
      responder_busy = 1'b1;
      responder_wait = $urandom_range(latency_max, latency_min);
    end
  end

  // --------------------------------------------------------------------------
  // Ring receiver
  // --------------------------------------------------------------------------

  logic [63:0] received_frames [$];
  longint      received_times [$];
  logic [63:0] receive_buffer;
  int          receive_count = 0;
  longint      receive_start;
  bit          ring_reset_last = 1'b1;

  // A frame on the ring when its reset is asserted counts as cut
  always @(negedge ring_clk) begin
    if (ring_reset | ring_reset_last) begin
      receive_count = 0;
    end else if (ring_out_frame) begin
      if (receive_count != 0) begin
        fail("frame started inside a frame");
      end
      receive_buffer = {56'd0, ring_out_data};
      receive_count = 1;
      receive_start = $time + RING_PERIOD / 2;
    end else if (receive_count != 0) begin
      receive_buffer = {receive_buffer[55:0], ring_out_data};
      receive_count++;
      if (receive_count == 8) begin
        received_frames.push_back(receive_buffer);
        received_times.push_back(receive_start);
        receive_count = 0;
      end
    end else if (ring_out_data != 8'd0) begin
      fail($sformatf("idle ring output %02x", ring_out_data));
    end
    ring_reset_last = ring_reset;
  end

  // --------------------------------------------------------------------------
  // Handshake rules
  // --------------------------------------------------------------------------

  logic ring_reset_first = 1'b1;
  logic ring_reset_second = 1'b1;
  logic ring_reset_used = 1'b1;
  logic ring_reset_used_before = 1'b1;
  logic context_valid_last = 1'b0;

  // Copy of the core's ring-reset synchronizer; the ring reset never changes
  // on a clk rising edge here, so this copy sees what the device sees.
  always @(posedge clk) begin
    ring_reset_used_before = ring_reset_used;
    ring_reset_used = ring_reset_second;
    ring_reset_second = ring_reset_first;
    ring_reset_first = ring_reset;
  end

  // No unknown control output once a domain is out of reset
  always @(negedge clk) begin
    if (!core_reset & $isunknown(ring_ctx_valid)) begin
      fail("ring_ctx_valid unknown");
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_reset & !ring_reset_last & $isunknown({ring_out_frame, ring_out_data})) begin
      fail("ring output unknown");
    end
  end

  // A context access starts only while the core sees the ring out of reset
  always @(negedge clk) begin
    if (ring_ctx_valid & !context_valid_last & ring_reset_used_before) begin
      fail("context access started while the ring is in reset");
    end
    context_valid_last = ring_ctx_valid;
  end

  // A request is raised only after the acknowledge of the previous one fell
  always @(negedge ring_clk) begin
    if (!ring_reset & dut.capture_end & (dut.ack_seen | dut.core_ack)) begin
      fail("request captured while the acknowledge is high");
    end
  end

  // --------------------------------------------------------------------------
  // Ring master
  // --------------------------------------------------------------------------

  longint frame_sent_time;
  int     expected_refusals = 0;

  function automatic logic [63:0] make_frame(input logic [7:0] hop, input logic [7:0] opcode,
                                             input logic [15:0] address, input logic [31:0] data);
    return {hop, opcode, address, data};
  endfunction

  // Call just after a ring_clk rising edge: byte 0 is taken at the next one
  task automatic drive_frame(input logic [63:0] frame);
    for (int index = 0; index < 8; index++) begin
      #1;
      ring_in_data = frame[63 - 8 * index -: 8];
      ring_in_frame = (index == 0);
      @(posedge ring_clk);
      if (index == 0) begin
        frame_sent_time = $time;
      end
    end
    #1;
    ring_in_data = 8'd0;
    ring_in_frame = 1'b0;
  endtask

  task automatic wait_frame(input int cycles, output bit got, output logic [63:0] frame);
    got = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (received_frames.size() != 0) begin
        break;
      end
      @(posedge ring_clk);
    end
    if (received_frames.size() != 0) begin
      frame = received_frames.pop_front();
      void'(received_times.pop_front());
      got = 1'b1;
    end
  endtask

  task automatic note_refusal();
    if (expected_refusals != 255) begin
      expected_refusals++;
    end
  endtask

  task automatic ring_access(input logic [7:0] opcode, input logic [15:0] address, input logic [31:0] data,
                             output logic [7:0] response_opcode, output logic [31:0] response_data);
    bit          got;
    logic [63:0] frame;
    @(posedge ring_clk);
    drive_frame(make_frame(8'd0, opcode, address, data));
    wait_frame(400, got, frame);
    response_opcode = 8'hxx;
    response_data = 32'hx;
    if (!got) begin
      fail($sformatf("no response to %02x %04x", opcode, address));
    end else if (frame[63:56] != 8'd0 || frame[47:32] != address) begin
      fail($sformatf("response %016x to %02x %04x", frame, opcode, address));
    end else begin
      response_opcode = frame[55:48];
      response_data = frame[31:0];
      if (response_opcode == (opcode | 8'hC0)) begin
        note_refusal();
      end
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    logic [7:0]  response_opcode;
    logic [31:0] response_data;
    ring_access(READ, address, $urandom, response_opcode, response_data);
    if (response_opcode != 8'h81 || response_data != expected) begin
      fail($sformatf("read %04x: %02x %08x, expected 81 %08x", address, response_opcode, response_data, expected));
    end
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0]  response_opcode;
    logic [31:0] response_data;
    ring_access(WRITE, address, data, response_opcode, response_data);
    if (response_opcode != 8'h82 || response_data != data) begin
      fail($sformatf("write %04x: %02x %08x", address, response_opcode, response_data));
    end
  endtask

  task automatic expect_refused(input logic [7:0] opcode, input logic [15:0] address);
    logic [7:0]  response_opcode;
    logic [31:0] response_data;
    logic [31:0] data;
    int          log_size;
    data = $urandom;
    log_size = access_log.size();
    ring_access(opcode, address, data, response_opcode, response_data);
    if (response_opcode != (opcode | 8'hC0) || response_data != data) begin
      fail($sformatf("%02x %04x not refused: %02x %08x", opcode, address, response_opcode, response_data));
    end
    if (access_log.size() != log_size) begin
      fail($sformatf("refused %02x %04x reached the flow context", opcode, address));
    end
  endtask

  task automatic expect_errors(input logic [7:0] parity, input logic [7:0] protocol);
    expect_read(16'h0008, {8'd0, 8'(expected_refusals), protocol, parity});
  endtask

  function automatic logic [15:0] weight_address(input int flow);
    return 16'h1000 + 16'(4 * flow);
  endfunction

  function automatic logic [15:0] context_address(input int flow, input bit high);
    return 16'h2000 + 16'(8 * flow) + (high ? 16'd4 : 16'd0);
  endfunction

  // --------------------------------------------------------------------------
  // Core-side stimulus
  // --------------------------------------------------------------------------

  task automatic pulse_errors(input int cycles, input bit parity, input logic [1:0] protocol);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      error_parity = parity;
      error_protocol = protocol;
    end
    @(negedge clk);
    error_parity = 1'b0;
    error_protocol = 2'd0;
  endtask

  task automatic wait_sweep();
    while (core_reset | !status_sweep_done) begin
      @(posedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Clock gate check
  // --------------------------------------------------------------------------

  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;
  int   enabled_edges = 0;

  wfq_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  always @(negedge clk) begin
    if (gated_clk) begin
      fail("gated clock high while clk is low");
    end
  end

  task automatic test_clock_gate();
    int cycles = 400;
    @(posedge clk);
    gated_edges = 0;
    enabled_edges = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      gate_enable = ($urandom_range(1, 0) == 1);
      gate_test = ($urandom_range(7, 0) == 0);
      if (gate_enable | gate_test) begin
        enabled_edges++;
      end
      @(posedge clk);
    end
    #1;
    gate_enable = 1'b0;
    gate_test = 1'b0;
    @(posedge clk);
    @(posedge clk);
    if (gated_edges != enabled_edges) begin
      fail($sformatf("clock gate gave %0d edges for %0d enabled cycles", gated_edges, enabled_edges));
    end
    $display("clock gate: %0d of %0d edges passed", gated_edges, cycles);
  endtask

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  logic [15:0] bad_addresses [] = '{16'h0018, 16'h001C, 16'h0001, 16'h0002, 16'h0003, 16'h0020,
                                    16'h0800, 16'h0FFC, 16'h1001, 16'h1FFE, 16'h2002, 16'h3FFD,
                                    16'h4000, 16'h8000, 16'hFFFC};

  task automatic test_registers();
    int clear_cycle_pulses;

    // Plain registers
    status_flow_count = 12'hABC;
    status_credits = 12'hFED;
    status_vtime = 26'h234_5678;
    status_grant_count = 32'hDEAD_BEEF;
    expect_read(16'h0000, ID_VALUE);
    expect_read(16'h0004, 32'h0ABC_0001);
    expect_read(16'h000C, 32'h0000_0FED);
    expect_read(16'h0010, 32'h0234_5678);
    expect_read(16'h0014, 32'hDEAD_BEEF);
    status_flow_count = 12'h400;
    status_credits = 12'h001;
    status_vtime = 26'h3FF_FFFF;
    status_grant_count = 32'h0000_0001;
    expect_read(16'h0004, 32'h0400_0001);
    expect_read(16'h000C, 32'h0000_0001);
    expect_read(16'h0010, 32'h03FF_FFFF);
    expect_read(16'h0014, 32'h0000_0001);

    // Read-only registers refuse writes
    expect_refused(WRITE, 16'h0000);
    expect_refused(WRITE, 16'h0004);
    expect_refused(WRITE, 16'h000C);
    expect_refused(WRITE, 16'h0010);
    expect_refused(WRITE, 16'h0014);
    expect_read(16'h0000, ID_VALUE);

    // Bad addresses and opcodes
    foreach (bad_addresses[index]) begin
      expect_refused(READ, bad_addresses[index]);
      expect_refused(WRITE, bad_addresses[index]);
    end
    expect_refused(8'h00, 16'h0000);
    expect_refused(8'h03, 16'h0000);
    expect_refused(8'h7F, 16'h1000);
    expect_refused(8'h41, 16'h0004);

    // Error counters
    expect_errors(8'd0, 8'd0);
    pulse_errors(3, 1'b1, 2'b00);
    pulse_errors(2, 1'b0, 2'b01);
    pulse_errors(1, 1'b0, 2'b10);
    pulse_errors(2, 1'b0, 2'b11);
    expect_errors(8'd3, 8'd7);
    pulse_errors(300, 1'b1, 2'b11);
    expect_errors(8'hFF, 8'hFF);
    expect_write(16'h0008, 32'hFF00_0F0F);
    expect_errors(8'hF0, 8'hF0);
    expect_write(16'h0008, 32'h0000_FFFF);
    expect_errors(8'h00, 8'h00);

    // Clear and increment in the same cycle
    fork
      expect_write(16'h0008, 32'h0000_00FF);
      begin
        @(negedge clk);
        error_parity = 1'b1;
        do begin
          @(negedge clk);
        end while (!dut.errors_write);
        clear_cycle_pulses = 0;
        repeat (5) begin
          @(negedge clk);
          clear_cycle_pulses++;
        end
        error_parity = 1'b0;
      end
    join
    expect_errors(8'(clear_cycle_pulses), 8'h00);
    expect_write(16'h0008, 32'h0000_00FF);

    // Refusal counter, saturation and clear
    expect_write(16'h0008, 32'h00FF_0000);
    expected_refusals = 0;
    expect_errors(8'h00, 8'h00);
    for (int count = 0; count < 260; count++) begin
      expect_refused(READ, 16'h0018);
    end
    expect_errors(8'h00, 8'h00);
    expect_write(16'h0008, 32'h000F_0000);
    expected_refusals = 'hF0;
    expect_errors(8'h00, 8'h00);
    expect_write(16'h0008, 32'h00FF_0000);
    expected_refusals = 0;
    expect_errors(8'h00, 8'h00);
  endtask

  // --------------------------------------------------------------------------
  // Flow-context accesses
  // --------------------------------------------------------------------------

  task automatic check_logged(input logic write, input logic [1:0] select, input int flow, input logic [31:0] wdata,
                              input int log_size);
    access_t entry;
    if (access_log.size() != log_size + 1) begin
      fail($sformatf("%0d context accesses for one request", access_log.size() - log_size));
      return;
    end
    entry = access_log[log_size];
    if (entry.write != write || entry.select != select || entry.flow != 10'(flow) || (write && entry.wdata != wdata)) begin
      fail($sformatf("context access %0d %0d %0d %08x", entry.write, entry.select, entry.flow, entry.wdata));
    end
  endtask

  task automatic test_context();
    int          flows [] = '{0, 1, 5, 255, 256, 511, 512, 767, 768, 1022, 1023};
    logic [31:0] data;
    int          log_size;

    foreach (flows[index]) begin
      // Weight
      data = $urandom;
      log_size = access_log.size();
      expect_write(weight_address(flows[index]), data);
      check_logged(1'b1, 2'd0, flows[index], data, log_size);
      log_size = access_log.size();
      context_high[flows[index]][31:12] = 20'($urandom);
      expect_read(weight_address(flows[index]), {20'd0, data[11:0]});
      check_logged(1'b0, 2'd0, flows[index], 32'd0, log_size);

      // Raw halves
      data = $urandom;
      log_size = access_log.size();
      expect_write(context_address(flows[index], 1'b0), data);
      check_logged(1'b1, 2'd1, flows[index], data, log_size);
      log_size = access_log.size();
      expect_read(context_address(flows[index], 1'b0), data);
      check_logged(1'b0, 2'd1, flows[index], 32'd0, log_size);
      data = $urandom;
      log_size = access_log.size();
      expect_write(context_address(flows[index], 1'b1), data);
      check_logged(1'b1, 2'd2, flows[index], data, log_size);
      log_size = access_log.size();
      expect_read(context_address(flows[index], 1'b1), data);
      check_logged(1'b0, 2'd2, flows[index], 32'd0, log_size);
    end

    // Random mix with slow and fast answers
    for (int count = 0; count < 200; count++) begin
      int flow;
      int select;
      flow = $urandom_range(1023, 0);
      select = $urandom_range(2, 0);
      latency_min = (count % 2 == 0) ? 1 : 10;
      latency_max = (count % 2 == 0) ? 3 : 40;
      data = $urandom;
      log_size = access_log.size();
      if (select == 0) begin
        expect_write(weight_address(flow), data);
        expect_read(weight_address(flow), {20'd0, data[11:0]});
      end else begin
        expect_write(context_address(flow, select == 2), data);
        expect_read(context_address(flow, select == 2), data);
      end
      if (access_log.size() != log_size + 2) begin
        fail("context access count");
      end
    end
    latency_min = 1;
    latency_max = 12;
  endtask

  // --------------------------------------------------------------------------
  // Forwarding
  // --------------------------------------------------------------------------

  task automatic test_forwarding();
    logic [63:0] frame;
    logic [63:0] received;
    bit          got;
    int          log_size;
    int          refusals;
    longint      first_sent;

    log_size = access_log.size();
    refusals = expected_refusals;

    // Requests with hops left, and responses of other nodes
    for (int count = 0; count < 300; count++) begin
      logic [7:0] hop;
      logic [7:0] opcode;
      if (count % 3 == 2) begin
        hop = (count % 2 == 0) ? 8'd0 : 8'($urandom);
        opcode = 8'h80 | 8'($urandom);
      end else begin
        hop = (count < 255) ? 8'(count + 1) : 8'($urandom_range(255, 1));
        opcode = 8'($urandom) & 8'h7F;
      end
      frame = make_frame(hop, opcode, 16'($urandom), $urandom);
      @(posedge ring_clk);
      drive_frame(frame);
      wait_frame(20, got, received);
      if (!got) begin
        fail($sformatf("frame %016x not forwarded", frame));
      end else begin
        if (!opcode[7]) begin
          frame[63:56] = hop - 8'd1;
        end
        if (received != frame) begin
          fail($sformatf("forwarded %016x, expected %016x", received, frame));
        end
      end
    end

    // Back-to-back frames and forwarding delay
    @(posedge ring_clk);
    for (int count = 0; count < 20; count++) begin
      drive_frame(make_frame(8'd1, READ, 16'(count), 32'(count)));
      if (count == 0) begin
        first_sent = frame_sent_time;
      end
    end
    if (received_times.size() == 0 || received_times[0] - first_sent != 2 * RING_PERIOD) begin
      fail("forwarding delay");
    end else begin
      $display("forwarding delay: %0d ring_clk cycles", (received_times[0] - first_sent) / RING_PERIOD);
    end
    for (int count = 0; count < 20; count++) begin
      wait_frame(20, got, received);
      if (!got || received != make_frame(8'd0, READ, 16'(count), 32'(count))) begin
        fail($sformatf("back-to-back frame %0d: %016x", count, received));
      end
    end

    if (access_log.size() != log_size || expected_refusals != refusals) begin
      fail("forwarded frames reached the node");
    end
  endtask

  // --------------------------------------------------------------------------
  // Frames the node drops
  // --------------------------------------------------------------------------

  int dropped_while_sending = 0;

  task automatic test_dropped_frames();
    logic [63:0] received;
    bit          got;
    logic [63:0] partial;

    // A request cut short by a new frame: only the second one is answered
    partial = make_frame(8'd0, READ, 16'h0004, 32'd0);
    @(posedge ring_clk);
    for (int index = 0; index < 4; index++) begin
      #1;
      ring_in_data = partial[63 - 8 * index -: 8];
      ring_in_frame = (index == 0);
      @(posedge ring_clk);
    end
    drive_frame(make_frame(8'd0, READ, 16'h0000, 32'd0));
    wait_frame(100, got, received);
    if (!got || received != make_frame(8'd0, 8'h81, 16'h0000, ID_VALUE)) begin
      fail($sformatf("cut request: %016x", received));
    end
    wait_frame(100, got, received);
    if (got) begin
      fail("cut request answered");
    end

    // A request cut short by a frame for another node: only that frame passes
    @(posedge ring_clk);
    for (int index = 0; index < 3; index++) begin
      #1;
      ring_in_data = partial[63 - 8 * index -: 8];
      ring_in_frame = (index == 0);
      @(posedge ring_clk);
    end
    drive_frame(make_frame(8'd2, READ, 16'h0000, 32'h1234_5678));
    wait_frame(100, got, received);
    if (!got || received != make_frame(8'd1, READ, 16'h0000, 32'h1234_5678)) begin
      fail($sformatf("frame after a cut request: %016x", received));
    end
    wait_frame(100, got, received);
    if (got) begin
      fail($sformatf("cut request answered: %016x", received));
    end

    // A frame arriving while the node sends its response is dropped
    @(posedge ring_clk);
    drive_frame(make_frame(8'd0, READ, 16'h0000, 32'd0));
    while (!ring_out_frame) begin
      @(posedge ring_clk);
    end
    drive_frame(make_frame(8'd3, READ, 16'h0004, 32'd0));
    wait_frame(100, got, received);
    if (!got || received != make_frame(8'd0, 8'h81, 16'h0000, ID_VALUE)) begin
      fail($sformatf("response with a frame arriving: %016x", received));
    end
    wait_frame(100, got, received);
    if (got) begin
      fail($sformatf("frame forwarded over a response: %016x", received));
    end

    // A frame passing while a response waits goes first and the response
    // follows; a frame reaching the node while it sends is dropped
    for (int delay = 0; delay < 24; delay++) begin
      logic [63:0] passing;
      int          passed;
      int          answered;
      longint      passing_time;
      longint      answer_time;
      passing = make_frame(8'd1, WRITE, 16'(delay), $urandom);
      latency_min = 20;
      latency_max = 20;
      @(posedge ring_clk);
      drive_frame(make_frame(8'd0, READ, weight_address(delay), 32'd0));
      repeat (delay) begin
        @(posedge ring_clk);
      end
      drive_frame(passing);
      passing_time = frame_sent_time;
      passed = 0;
      answered = 0;
      answer_time = 0;
      repeat (100) begin
        @(posedge ring_clk);
      end
      while (received_frames.size() != 0) begin
        received = received_frames.pop_front();
        if (received == {8'd0, passing[55:0]}) begin
          passed++;
        end else if (received == make_frame(8'd0, 8'h81, weight_address(delay), {20'd0, context_high[delay][11:0]})) begin
          answered++;
          answer_time = received_times[0];
        end else begin
          fail($sformatf("response and passing frame %0d: %016x", delay, received));
        end
        void'(received_times.pop_front());
      end
      if (answered != 1) begin
        fail($sformatf("response with a passing frame %0d: %0d answers", delay, answered));
      end else if (passing_time >= answer_time - 2 * RING_PERIOD && passing_time <= answer_time + 5 * RING_PERIOD) begin
        dropped_while_sending += (passed == 0) ? 1 : 0;
        if (passed != 0) begin
          fail($sformatf("frame %0d passed over a response", delay));
        end
      end else if (passed != 1) begin
        fail($sformatf("passing frame %0d lost", delay));
      end
    end
    $display("frames arriving during a response: %0d dropped", dropped_while_sending);
    latency_min = 1;
    latency_max = 12;

    // A second request before the first is answered is dropped
    @(posedge ring_clk);
    drive_frame(make_frame(8'd0, READ, 16'h0000, 32'd0));
    drive_frame(make_frame(8'd0, READ, 16'h0014, 32'd0));
    wait_frame(100, got, received);
    if (!got || received != make_frame(8'd0, 8'h81, 16'h0000, ID_VALUE)) begin
      fail($sformatf("first of two requests: %016x", received));
    end
    wait_frame(100, got, received);
    if (got) begin
      fail("second of two requests answered");
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  localparam int KIND_CORE = 0;
  localparam int KIND_RING = 1;
  localparam int KIND_BOTH = 2;

  // Phase 0: the response was complete before the reset. Phase 8: the
  // handshake is idle again and the response is still on the ring.
  string  phase_names [9] = '{"answered", "idle", "req raised", "req seen", "ack raised", "ack seen",
                              "req dropped", "ack dropped", "responding"};
  string  kind_names [3] = '{"core", "ring", "both"};
  int     phase_hits [3][9];
  int     outcome_done [3];
  int     outcome_refused [3];
  int     outcome_none [3];
  int     first_refused = 0;
  int     first_served = 0;
  longint sweep_done_time = 0;
  int     sweep_boundary_served = 0;
  int     boundary_refused = 0;
  int     boundary_served = 0;
  longint boundary_first_start = 1000;

  always @(posedge status_sweep_done) begin
    sweep_done_time = $time;
  end

  function automatic int handshake_phase();
    if (received_frames.size() != 0) begin
      return 0;
    end
    if (dut.ring_req) begin
      if (dut.core_ack) begin
        return dut.ack_seen ? 5 : 4;
      end
      return (dut.core_state != 2'd0) ? 3 : 2;
    end
    if (dut.core_ack) begin
      return 6;
    end
    if (dut.ack_seen) begin
      return 7;
    end
    return ((dut.ring_state == 2'd3) || receive_count != 0 || ring_out_frame) ? 8 : 1;
  endfunction

  // Every request is refused until the sweep ends, plain registers included
  task automatic read_status_after_core_reset(output bit served);
    logic [7:0]  response_opcode;
    logic [31:0] response_data;
    longint      capture_time;
    ring_access(READ, 16'h0004, 32'd0, response_opcode, response_data);
    capture_time = frame_sent_time + 8 * RING_PERIOD;
    served = (response_opcode == 8'h81);
    if (response_opcode == 8'hC1) begin
      first_refused++;
      if (status_sweep_done && sweep_done_time <= capture_time) begin
        fail("status read refused after the sweep");
      end
      return;
    end
    first_served++;
    if (!status_sweep_done) begin
      fail($sformatf("status read during the sweep: %02x", response_opcode));
    end else if (response_opcode != 8'h81 || response_data != {4'd0, status_flow_count, 15'd0, 1'b1}) begin
      fail($sformatf("status after reset: %02x %08x", response_opcode, response_data));
    end
  endtask

  // Status reads from the reset until one is served
  task automatic read_status_until_served();
    bit served;
    for (int count = 0; count < 40; count++) begin
      read_status_after_core_reset(served);
      if (served) begin
        return;
      end
    end
    fail("status never served after the reset");
  endtask

  // Refused while the sweep runs when the core serves it; served once the
  // sweep has ended before the request frame is complete
  task automatic read_context_after_reset(input int flow, output bit served);
    logic [7:0]  response_opcode;
    logic [31:0] response_data;
    logic [31:0] expected;
    longint      capture_time;
    expected = context_low[flow];
    ring_access(READ, context_address(flow, 1'b0), 32'd0, response_opcode, response_data);
    capture_time = frame_sent_time + 8 * RING_PERIOD;
    served = (response_opcode == 8'h81);
    if (!status_sweep_done && response_opcode != 8'hC1) begin
      fail($sformatf("context read during the sweep: %02x", response_opcode));
    end else if (response_opcode == 8'hC1 && status_sweep_done && sweep_done_time <= capture_time) begin
      fail("context read refused after the sweep");
    end else if (response_opcode == 8'h81 && response_data != expected) begin
      fail($sformatf("context read after reset: %08x, expected %08x", response_data, expected));
    end
  endtask

  // Context reads from the reset until one is served
  task automatic read_context_until_served(input int flow);
    bit served;
    for (int count = 0; count < 40; count++) begin
      read_context_after_reset(flow, served);
      if (served) begin
        sweep_boundary_served++;
        return;
      end
    end
    fail("context never served after the reset");
  endtask

  task automatic reset_trial(input int kind, input int offset, input int trial);
    logic [7:0]  opcode;
    logic [15:0] address;
    logic [31:0] data;
    int          flow;
    int          other_flow;
    int          log_size;
    int          phase;
    int          match_count;
    int          others;
    int          match_index;
    logic [63:0] frame;
    logic [63:0] first_frame;
    bit          got;
    bit          served;
    logic [31:0] expected;
    logic [1:0]  select;

    // In-flight request
    flow = (trial * 37 + kind * 311) % 1024;
    other_flow = (flow + 1) % 1024;
    case (trial % 3)
      0: begin
        opcode = WRITE;
        address = weight_address(flow);
        select = 2'd0;
      end
      1: begin
        opcode = READ;
        address = context_address(flow, 1'b0);
        select = 2'd1;
      end
      default: begin
        opcode = READ;
        address = 16'h0000;
        select = 2'd3;
      end
    endcase
    data = $urandom;
    case (trial % 4)
      0, 2: begin
        latency_min = 1;
        latency_max = 3;
      end
      1: begin
        latency_min = 8;
        latency_max = 24;
      end
      default: begin
        latency_min = 120;
        latency_max = 160;
      end
    endcase
    log_size = access_log.size();
    received_frames.delete();
    received_times.delete();

    @(posedge ring_clk);
    fork
      drive_frame(make_frame(8'd0, opcode, address, data));
      begin
        #(offset + 7);
        phase = handshake_phase();
        if (kind != KIND_RING) begin
          rst_n = 1'b0;
        end
        if (kind != KIND_CORE) begin
          ring_rst_n = 1'b0;
          expected_refusals = 0;
        end
        #(RESET_LENGTH);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
    join
    phase_hits[kind][phase]++;

    // Response to the in-flight request, and an access right after the reset
    if (kind == KIND_CORE) begin
      wait_frame(100, got, frame);
      for (int cycle = 0; cycle < trial % 9 && core_reset; cycle++) begin
        @(posedge ring_clk);
      end
      read_status_until_served();
      read_context_until_served(other_flow);
    end else begin
      wait (!ring_reset);
      got = (received_frames.size() != 0);
      if (got) begin
        frame = received_frames.pop_front();
        void'(received_times.pop_front());
      end
      if (received_frames.size() != 0) begin
        fail("two responses before the ring reset");
      end
      if (kind == KIND_RING) begin
        expected = context_low[other_flow];
        drive_frame(make_frame(8'd0, READ, context_address(other_flow, 1'b0), 32'd0));
        wait_frame(100, served, first_frame);
        if (!served) begin
          fail("no answer to the first access after the ring reset");
        end else if (first_frame != make_frame(8'd0, 8'h81, context_address(other_flow, 1'b0), expected)) begin
          fail($sformatf("first access after the ring reset: %016x", first_frame));
        end
      end else begin
        read_status_until_served();
        read_context_until_served(other_flow);
      end
    end

    // Flow-context accesses made on behalf of the in-flight request
    match_count = 0;
    others = 0;
    match_index = -1;
    for (int index = log_size; index < access_log.size(); index++) begin
      if (access_log[index].flow == 10'(flow) && access_log[index].select == select) begin
        match_count++;
        match_index = index;
      end else if (access_log[index].flow != 10'(other_flow) || access_log[index].select != 2'd1) begin
        others++;
      end
    end
    if (match_count > 1 || others != 0) begin
      fail($sformatf("%s reset in %s: %0d accesses for the request, %0d stray", kind_names[kind],
                     phase_names[phase], match_count, others));
    end

    // Outcome of the in-flight request
    if (!got) begin
      outcome_none[kind]++;
      if (kind == KIND_CORE || phase == 0) begin
        fail($sformatf("%s reset in %s: no response", kind_names[kind], phase_names[phase]));
      end
    end else if (frame[63:56] != 8'd0 || frame[47:32] != address) begin
      fail($sformatf("%s reset in %s: response %016x", kind_names[kind], phase_names[phase], frame));
    end else if (frame[55:48] == (opcode | 8'hC0)) begin
      outcome_refused[kind]++;
      if (frame[31:0] != data) begin
        fail("refused response data");
      end
      if (kind != KIND_CORE || phase == 0 || phase > 4) begin
        fail($sformatf("%s reset in %s: refused", kind_names[kind], phase_names[phase]));
      end
      if (kind == KIND_CORE) begin
        note_refusal();
      end
    end else if (frame[55:48] == (opcode | 8'h80)) begin
      outcome_done[kind]++;
      if (kind == KIND_CORE ? (phase >= 1 && phase <= 3) : (phase != 0 && phase != 8)) begin
        fail($sformatf("%s reset in %s: done", kind_names[kind], phase_names[phase]));
      end
      if (opcode == WRITE) begin
        expected = data;
      end else if (address == 16'h0000) begin
        expected = ID_VALUE;
      end else begin
        expected = (match_index >= 0) ? access_log[match_index].rdata : 32'hx;
      end
      if (frame[31:0] !== expected || (address != 16'h0000 && match_count != 1)) begin
        fail($sformatf("%s reset in %s: response %016x", kind_names[kind], phase_names[phase], frame));
      end
    end else begin
      fail($sformatf("%s reset in %s: response %016x", kind_names[kind], phase_names[phase], frame));
    end

    // Back to a clean state
    wait_sweep();
    latency_min = 1;
    latency_max = 12;
    repeat (4) begin
      @(posedge ring_clk);
    end
    received_frames.delete();
    received_times.delete();
  endtask

  task automatic test_resets();
    for (int kind = 0; kind < 3; kind++) begin
      int trial = 0;
      for (int offset = 0; offset < 150000; offset += 500) begin
        reset_trial(kind, offset, trial);
        trial++;
      end
      for (int phase = 1; phase < 8; phase++) begin
        if (phase_hits[kind][phase] == 0) begin
          fail($sformatf("%s reset never hit phase %s", kind_names[kind], phase_names[phase]));
        end
      end
      $display("%s reset: %0d trials, done %0d, refused %0d, no response %0d", kind_names[kind], trial,
               outcome_done[kind], outcome_refused[kind], outcome_none[kind]);
      $display("  phases: answered %0d, idle %0d, req raised %0d, req seen %0d, ack raised %0d, ack seen %0d, req dropped %0d, ack dropped %0d, responding %0d",
               phase_hits[kind][0], phase_hits[kind][1], phase_hits[kind][2], phase_hits[kind][3],
               phase_hits[kind][4], phase_hits[kind][5], phase_hits[kind][6], phase_hits[kind][7],
               phase_hits[kind][8]);
    end
    $display("status read after core reset: served %0d, refused %0d", first_served, first_refused);
    $display("context reads served after the sweep: %0d", sweep_boundary_served);
  endtask

  // Requests whose frame ends around the end of the sweep after a core reset
  // alone. A request is refused when the core serves it before the sweep ends.
  task automatic test_core_release();
    logic [63:0] frame;
    bit          got;
    bit          serve_seen;
    bit          serve_sweep_done;
    longint      serve_time;
    for (int step = 0; step < 60; step++) begin
      @(posedge ring_clk);
      #(7 + (step % 5) * 1000);
      rst_n = 1'b0;
      #(RESET_LENGTH);
      rst_n = 1'b1;
      @(negedge core_reset);
      serve_seen = 1'b0;
      serve_sweep_done = 1'b0;
      serve_time = 0;
      fork
        begin
          repeat (int'(SWEEP_CYCLES * CORE_PERIOD / RING_PERIOD) - 12 + step / 5) begin
            @(posedge ring_clk);
          end
          drive_frame(make_frame(8'd0, READ, 16'h0000, 32'd0));
        end
        begin
          // Sampled after the sweep model has updated on the same edge
          while (received_frames.size() == 0 && !serve_seen) begin
            @(negedge clk);
            #1;
            if (dut.core_state == 2'd1) begin
              serve_seen = 1'b1;
              serve_sweep_done = status_sweep_done;
              serve_time = $time;
            end
          end
        end
      join
      wait_frame(100, got, frame);
      if (!got || !serve_seen) begin
        fail("no answer near the end of the sweep");
      end else if (frame == make_frame(8'd0, 8'hC1, 16'h0000, 32'd0)) begin
        boundary_refused++;
        note_refusal();
        if (serve_sweep_done) begin
          fail("read refused after the sweep");
        end
      end else if (frame == make_frame(8'd0, 8'h81, 16'h0000, ID_VALUE)) begin
        boundary_served++;
        if (!serve_sweep_done) begin
          fail("read served while the sweep runs");
        end else if ((serve_time - sweep_done_time) / CORE_PERIOD < boundary_first_start) begin
          boundary_first_start = (serve_time - sweep_done_time) / CORE_PERIOD;
        end
      end else begin
        fail($sformatf("answer near the end of the sweep: %016x", frame));
      end
      wait_sweep();
    end
    if (boundary_refused == 0 || boundary_served == 0) begin
      fail("end of the sweep missed one outcome");
    end
    $display("end of the sweep: served %0d, refused %0d, earliest service %0d clk cycles after the sweep",
             boundary_served, boundary_refused, boundary_first_start);
  endtask

  // Frames arriving while the ring is held in reset are ignored
  task automatic test_frames_in_reset();
    logic [63:0] frame;
    bit          got;
    @(posedge ring_clk);
    ring_rst_n = 1'b0;
    expected_refusals = 0;
    drive_frame(make_frame(8'd0, READ, 16'h0000, 32'd0));
    drive_frame(make_frame(8'd3, READ, 16'h0000, 32'd0));
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    drive_frame(make_frame(8'd0, READ, 16'h0000, 32'd0));
    wait_frame(40, got, frame);
    if (got) begin
      fail($sformatf("frame accepted during the ring reset: %016x", frame));
    end
    wait (!ring_reset);
    drive_frame(make_frame(8'd0, READ, 16'h0000, 32'd0));
    wait_frame(100, got, frame);
    if (!got || frame != make_frame(8'd0, 8'h81, 16'h0000, ID_VALUE)) begin
      fail($sformatf("first frame after the ring reset: %016x", frame));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    #(WATCHDOG);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    longint start_time;
    bit     got;
    logic [63:0] frame;

    // Power-on reset at the minimum length
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (!ring_reset);
    wait_sweep();

    // Request to response
    @(posedge ring_clk);
    drive_frame(make_frame(8'd0, READ, 16'h0000, 32'd0));
    start_time = frame_sent_time;
    wait (received_times.size() != 0);
    $display("read response: byte 0 out %0d ring_clk cycles after request byte 0",
             (received_times[0] - start_time) / RING_PERIOD);
    wait_frame(100, got, frame);
    if (!got || frame != make_frame(8'd0, 8'h81, 16'h0000, ID_VALUE)) begin
      fail($sformatf("first read: %016x", frame));
    end

    test_clock_gate();
    test_registers();
    $display("registers: done, %0d errors", errors);
    test_context();
    $display("flow context: done, %0d errors", errors);
    test_forwarding();
    $display("forwarding: done, %0d errors", errors);
    test_dropped_frames();
    $display("dropped frames: done, %0d errors", errors);
    test_frames_in_reset();
    test_core_release();
    test_resets();
    $display("resets: done, %0d errors", errors);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
