// ----------------------------------------------------------------------------
// wfq_tb.sv
// Self-checking top-level testbench of wfq_sched
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module wfq_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================
  localparam int FLOWS           = 1024;
  // Size the block is configured with, its default
  localparam int SUMMARY_ENTRIES = 48;
  localparam int CAPACITY        = 8 * SUMMARY_ENTRIES;
  localparam int RECORDS         = 4;
  localparam int SWEEP_CYCLES    = 256;
  localparam int CORE_RESET_MIN  = 45;
  localparam int RING_RESET_MIN  = 8;
  localparam int LATENCY_LIMIT   = 12;
  localparam int RATE_TARGET     = 333;
  localparam int FILL_OFFERS     = 4;

  // Eligible latency by the slot cycle of the transfer, C0 to C2
  localparam int ENQUEUE_LATENCY [3] = '{11, 10, 12};
  localparam int STATUS_LATENCY  [3] = '{8, 7, 6};

  localparam logic [15:0] REG_ID      = 16'h0000;
  localparam logic [15:0] REG_STATUS  = 16'h0004;
  localparam logic [15:0] REG_ERRORS  = 16'h0008;
  localparam logic [15:0] REG_CREDITS = 16'h000C;
  localparam logic [15:0] REG_VTIME   = 16'h0010;
  localparam logic [15:0] REG_GRANTS  = 16'h0014;
  localparam logic [31:0] ID_VALUE    = 32'h5746_5131;

  localparam int CHECK_NONE    = 0;
  localparam int CHECK_EXACT   = 1;
  localparam int CHECK_RELAXED = 2;

  // ===========================================================================
  // Clocks, resets, ports
  // ===========================================================================
  real         period_ns;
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
  logic        qm_gnt_ready     = 1'b1;
  logic [9:0]  qm_gnt_flow;
  logic        mac_credit_valid = 1'b0;
  logic [7:0]  mac_credit_count = '0;
  logic [7:0]  ring_in_data     = '0;
  logic        ring_in_frame    = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        scan_en          = 1'b0;
  logic [11:0] scan_in          = '0;
  logic [11:0] scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ring clock starts at an unrelated phase
  initial begin
    #1.337;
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
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================
  wfq_model model;
  string    test_name;
  int       seed;
  longint   cycle;
  longint   cycle_limit;
  int       errors;
  bit       trace;

  // Enqueue source
  typedef struct packed {
    logic [9:0]  flow;
    logic [13:0] length;
    logic        new_flow;
    logic [31:0] depth;
    logic [63:0] not_before;
  } enq_item_t;

  enq_item_t enq_fifo[$];
  enq_item_t enq_current;
  bit        enq_driving;
  bit        auto_enq;
  int        auto_len_min;
  int        auto_len_max;
  int        auto_depth;
  int        auto_limit;
  int        auto_flow_low;
  int        auto_flow_high;
  int        auto_next_flow;

  // Queue manager view of each flow
  bit        qm_active       [FLOWS];
  int        qm_frames       [FLOWS];
  int        expected_grants [FLOWS];
  int        granted         [FLOWS];
  int        flow_length     [FLOWS];
  int        refill_offset   [FLOWS];
  int        refill_length   [FLOWS];
  int        refill_gap      [FLOWS];
  longint    port_edge       [FLOWS];
  longint    last_grant_edge [FLOWS];
  int        max_interval    [FLOWS];
  int        status_delay    [FLOWS];
  // Flows already given a role in a directed case
  bit        bound_taken     [FLOWS];

  // Head-status responder
  typedef struct packed {
    logic [9:0]  flow;
    logic [63:0] due;
  } hs_item_t;

  hs_item_t  hs_queue[$];
  bit        hs_driving;
  int        hs_delay_min;
  int        hs_delay_max;
  int        hs_len_min;
  int        hs_len_max;
  bit        stray_hs_request;
  logic [9:0] stray_hs_flow;
  int        expected_protocol;

  // Credits and grant backpressure
  longint    credits_given;
  int        credit_pending;
  bit        credit_auto;
  int        credit_target;
  int        credit_burst_max;
  int        ready_mode;
  bit        ready_value;
  int        ready_low_min;
  int        ready_low_max;
  int        ready_high_min;
  int        ready_high_max;
  int        ready_left;
  bit        gnt_stalled;
  logic [9:0] gnt_stalled_flow;
  bit        gnt_seen;
  bit        gnt_fresh;
  bit        gnt_valid_before;
  longint    gnt_first_edge;

  // Scoreboard
  int        check_mode;
  int        settle_cycles;
  int        tolerance;
  longint    enq_transfers;
  longint    last_enq_edge;
  longint    gnt_transfers;
  longint    hs_sent;
  int        exact_checks;
  int        relaxed_checks;
  int        queued_unchecked;
  int        latency_last;
  longint    latency_edge;
  bit        engine_enable;
  longint    release_edge;
  int        reset_edges;

  // Start tags taken after the transfer, at the stage the specification
  // names, once the slot phase is known from a grant
  typedef struct packed {
    logic [9:0]  flow;
    logic [63:0] take_edge;
    logic [63:0] order;
    logic        reinsertion;
  } retag_t;

  retag_t    retag_queue[$];
  bit        phase_known;
  longint    phase_edge;

  // Reset outcomes
  int        sweep_refusals;
  int        outcome_done;
  int        outcome_refused;
  int        outcome_lost;

  // Throughput window
  bit        window_on;
  longint    window_cycles;
  longint    window_enq;
  longint    window_gnt;

  // Enqueue held below capacity
  int        ready_low_run;
  int        ready_low_worst;

  // Ring frames seen at ring_out
  logic [63:0] ring_rx[$];
  realtime     ring_rx_time[$];
  realtime     ring_rx_begin;
  realtime     ring_sent_at;
  logic [63:0] ring_rx_frame;
  int          ring_rx_count;
  bit          ring_in_reset_view;
  longint      ring_cycle;
  int          ring_rx_delay;

  // ===========================================================================
  // Reporting
  // ===========================================================================
  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low, 0));
  endfunction

  // ===========================================================================
  // Queue manager bookkeeping
  // ===========================================================================
  function automatic void bench_clear();
    auto_enq          = 1'b0;
    credit_auto       = 1'b0;
    ready_mode        = 0;
    ready_value       = 1'b1;
    enq_fifo.delete();
    enq_driving       = 1'b0;
    hs_queue.delete();
    hs_driving        = 1'b0;
    stray_hs_request  = 1'b0;
    credit_pending    = 0;
    credits_given     = 0;
    gnt_transfers     = 0;
    enq_transfers     = 0;
    hs_sent           = 0;
    gnt_stalled       = 1'b0;
    gnt_seen          = 1'b0;
    expected_protocol = 0;
    retag_queue.delete();
    phase_known       = 1'b0;
    for (int f = 0; f < FLOWS; f++) begin
      qm_active[f]       = 1'b0;
      qm_frames[f]       = 0;
      expected_grants[f] = 0;
      granted[f]         = 0;
      refill_offset[f]   = -1;
      refill_length[f]   = 0;
      refill_gap[f]      = -1;
      flow_length[f]     = 0;
      port_edge[f]       = 0;
      last_grant_edge[f] = 0;
      max_interval[f]    = 0;
      status_delay[f]    = 0;
    end
    model.reset();
  endfunction

  function automatic int next_length(int flow);
    if (flow_length[flow] > 0)
      return flow_length[flow];
    return random_range(hs_len_min, hs_len_max);
  endfunction

  // Drop queued frames so that the flow ends after its current head frame
  function automatic void truncate(int flow);
    int keep;
    keep = (model.stored[flow] || (hs_driving && qm_hs_flow == 10'(flow) && !qm_hs_empty)) ? 1 : 0;
    if (!qm_active[flow])
      return;
    if (qm_frames[flow] > keep) begin
      expected_grants[flow] -= qm_frames[flow] - keep;
      qm_frames[flow] = keep;
    end
  endfunction

  function automatic bit flow_queued(int flow);
    foreach (enq_fifo[i])
      if (enq_fifo[i].flow == 10'(flow))
        return 1'b1;
    if (enq_driving && enq_current.flow == 10'(flow))
      return 1'b1;
    return 1'b0;
  endfunction

  // ===========================================================================
  // Transfer handlers
  // ===========================================================================
  function automatic void on_enqueue();
    int flow;
    flow = int'(enq_current.flow);
    if (trace)
      $display("TRACE %0d enqueue flow %0d length %0d new %0d depth %0d", cycle, flow,
               enq_current.length, enq_current.new_flow, enq_current.depth);
    enq_transfers++;
    last_enq_edge = cycle;
    if (window_on)
      window_enq++;
    port_edge[flow] = cycle;
    if (enq_current.new_flow) begin
      if (model.flow_count >= CAPACITY)
        fail($sformatf("new-flow enqueue of flow %0d accepted at capacity", flow));
      if (model.active[flow])
        fail($sformatf("bench sent a new-flow enqueue for active flow %0d", flow));
      model.enqueue_new(flow, enq_current.length, cycle, !phase_known);
      if (phase_known)
        retag_queue.push_back({10'(flow), 64'(enqueue_v_edge(cycle)), 64'(model.order[flow]), 1'b0});
      qm_active[flow]       = 1'b1;
      qm_frames[flow]       = int'(enq_current.depth);
      expected_grants[flow] += int'(enq_current.depth);
    end
    else if (qm_active[flow]) begin
      qm_frames[flow]++;
      expected_grants[flow]++;
    end
    else
      note($sformatf("frame for flow %0d arrived after its empty head status", flow));
    enq_driving = 1'b0;
  endfunction

  function automatic void on_grant();
    int        flow;
    int        predicted;
    int        offender;
    string     reason;
    enq_item_t refill_item;
    int        delay;

    flow = int'(qm_gnt_flow);
    if (trace)
      $display("TRACE %0d grant flow %0d S %0d..%0d F %0d..%0d V %0d%s T %0d", cycle, flow, model.start_tag[flow],
               model.start_high[flow], model.finish_tag[flow], model.finish_high[flow], model.vtag(),
               model.vtime_known ? "" : " (unknown)", model.threshold());
    gnt_transfers++;
    if (window_on)
      window_gnt++;
    granted[flow]++;
    latency_last = int'(gnt_first_edge - port_edge[flow]) - 4;
    latency_edge = port_edge[flow];

    if (granted[flow] > expected_grants[flow])
      fail($sformatf("flow %0d granted %0d times for %0d frames", flow, granted[flow], expected_grants[flow]));
    if (gnt_transfers > credits_given)
      fail($sformatf("grant %0d of flow %0d with only %0d credits returned", gnt_transfers, flow, credits_given));
    if (model.records.size() >= RECORDS)
      fail($sformatf("grant of flow %0d makes %0d grants outstanding", flow, model.records.size() + 1));

    case (check_mode)
      CHECK_EXACT: begin
        predicted = model.predict();
        exact_checks++;
        if (predicted != flow) begin
          if (predicted >= 0)
            fail($sformatf("granted flow %0d (S %0d F %0d), model expects flow %0d (S %0d F %0d), V %0d T %0d",
                           flow, model.start_tag[flow], model.finish_tag[flow], predicted,
                           model.start_tag[predicted], model.finish_tag[predicted],
                           model.vtag(), model.threshold()));
          else
            fail($sformatf("granted flow %0d, model has nothing eligible", flow));
        end
      end
      CHECK_RELAXED: begin
        // A grant that waited in the queue was decided on an older state
        relaxed_checks++;
        if (gnt_fresh) begin
          offender = model.relaxed_check(flow, cycle, settle_cycles, tolerance, reason);
          if (offender >= 0)
            fail($sformatf("grant of flow %0d: %s", flow, reason));
        end
        else begin
          // Its V update also used that state, so the model's V is lost
          queued_unchecked++;
          model.vtime_known = 1'b0;
          if (!model.stored[flow])
            fail($sformatf("granted flow %0d is not backlogged or is in flight", flow));
        end
      end
      default:
        if (!model.stored[flow])
          fail($sformatf("granted flow %0d is not backlogged or is in flight", flow));
    endcase

    if (model.stored[flow])
      model.grant(flow);
    if (qm_frames[flow] > 0)
      qm_frames[flow]--;

    if (last_grant_edge[flow] > 0 && int'(cycle - last_grant_edge[flow]) > max_interval[flow])
      max_interval[flow] = int'(cycle - last_grant_edge[flow]);
    last_grant_edge[flow] = cycle;
    // A flow's own status delay, where set, replaces the drawn one
    delay = random_range(hs_delay_min, hs_delay_max);
    if (status_delay[flow] > 0)
      delay = status_delay[flow];
    hs_queue.push_back({10'(flow), 64'(cycle + delay)});

    // New-flow enqueue timed from the empty status, which may share its cycle
    if (refill_gap[flow] >= 0) begin
      refill_item.flow       = 10'(flow);
      refill_item.length     = 14'(refill_length[flow]);
      refill_item.new_flow   = 1'b1;
      refill_item.depth      = 32'd1;
      refill_item.not_before = hs_queue[$].due + 64'(refill_gap[flow]);
      enq_fifo.push_front(refill_item);
      refill_gap[flow] = -1;
    end
  endfunction

  function automatic void on_head_status();
    int flow;
    int result;
    enq_item_t item;
    flow = int'(qm_hs_flow);
    if (trace)
      $display("TRACE %0d status flow %0d empty %0d length %0d", cycle, flow, qm_hs_empty, qm_hs_length);
    hs_sent++;
    port_edge[flow] = cycle;
    result = model.head_status(flow, qm_hs_empty, qm_hs_length, cycle, 1'b0);
    if (result != 0)
      expected_protocol++;
    if (result == 0 && !qm_hs_empty)
      retag_queue.push_back({10'(flow), 64'(cycle + 1), 64'(model.order[flow]), 1'b1});
    if (result == 0 && qm_hs_empty) begin
      qm_active[flow] = 1'b0;
      if (refill_offset[flow] >= 0) begin
        item.flow       = 10'(flow);
        item.length     = 14'(refill_length[flow]);
        item.new_flow   = 1'b1;
        item.depth      = 32'd1;
        item.not_before = 64'(cycle + refill_offset[flow]);
        enq_fifo.push_front(item);
        refill_offset[flow] = -1;
      end
    end
  endfunction

  // Automatic new flows for sustained load
  function automatic bit auto_item(output enq_item_t item);
    int span;
    int flow;
    if (model.flow_count + enq_fifo.size() >= auto_limit)
      return 1'b0;
    span = auto_flow_high - auto_flow_low + 1;
    for (int i = 0; i < span; i++) begin
      flow = auto_flow_low + (auto_next_flow - auto_flow_low + i) % span;
      if (!qm_active[flow] && !model.active[flow]) begin
        auto_next_flow  = auto_flow_low + (flow - auto_flow_low + 1) % span;
        item.flow       = 10'(flow);
        item.length     = 14'(random_range(auto_len_min, auto_len_max));
        item.new_flow   = 1'b1;
        item.depth      = 32'(auto_depth);
        item.not_before = '0;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ===========================================================================
  // Start tags
  // ===========================================================================
  // Edge that ends the C0 in which an enqueue takes V: its context read is
  // in the first C2 after the transfer, and a grant first high in C0 marks
  // the phase. The grant of the V update before that C0 transfers at the
  // same edge, so the model has applied it when the tag is taken.
  function automatic longint enqueue_v_edge(longint transfer_edge);
    int phase;
    phase = int'(((transfer_edge - phase_edge) % 3 + 3) % 3);
    return transfer_edge + ((phase == 0) ? 3 : (phase == 1) ? 2 : 4);
  endfunction

  // A grant held in the queue carries a V update that the model has not
  // applied yet, so a tag taken meanwhile is not known.
  function automatic void take_start_tags();
    retag_t item;
    bit     held;
    held = qm_gnt_valid && !(qm_gnt_ready && gnt_fresh);
    for (int i = retag_queue.size() - 1; i >= 0; i--)
      if (retag_queue[i].take_edge <= 64'(cycle)) begin
        item = retag_queue[i];
        retag_queue.delete(i);
        if (model.stored[item.flow] && 64'(model.order[item.flow]) == item.order) begin
          if (item.reinsertion)
            model.reinsertion_take_v(int'(item.flow));
          else
            model.enqueue_take_v(int'(item.flow));
          if (held)
            model.tag_known[item.flow] = 1'b0;
          if (trace)
            $display("TRACE %0d %s of flow %0d takes V %0d: S %0d F %0d", cycle,
                     item.reinsertion ? "reinsertion" : "enqueue", item.flow, model.vtag(),
                     model.start_tag[item.flow], model.finish_tag[item.flow]);
        end
      end
  endfunction

  // ===========================================================================
  // Core-side engine: sample at the rising edge, drive for the next one
  // ===========================================================================
  always @(posedge clk) begin
    int        give;
    enq_item_t item;
    int        flow;

    cycle = cycle + 1;
    model.now_cycle     = cycle;
    model.settle_window = settle_cycles;

    // Reset window
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 2) begin
        if (qm_enq_ready)
          fail("qm_enq_ready high during core reset");
        if (qm_gnt_valid)
          fail("qm_gnt_valid high during core reset");
      end
    end
    else begin
      reset_edges = 0;
      if (cycle <= release_edge + SWEEP_CYCLES && qm_enq_ready)
        fail($sformatf("qm_enq_ready high %0d cycles after core reset release, before the sweep ends",
                       cycle - release_edge));
    end

    if (rst_n && engine_enable) begin
      // Grant handshake
      if (gnt_stalled && (!qm_gnt_valid || qm_gnt_flow != gnt_stalled_flow))
        fail($sformatf("grant of flow %0d withdrawn or changed while qm_gnt_ready low", gnt_stalled_flow));
      if (qm_gnt_valid && !gnt_seen) begin
        gnt_seen       = 1'b1;
        gnt_first_edge = cycle;
        gnt_fresh      = !gnt_valid_before;
        if (gnt_fresh) begin
          phase_known = 1'b1;
          phase_edge  = cycle;
        end
      end
      if (qm_gnt_valid && qm_gnt_ready) begin
        on_grant();
        gnt_seen = 1'b0;
      end
      gnt_stalled      = qm_gnt_valid && !qm_gnt_ready;
      gnt_valid_before = qm_gnt_valid;
      gnt_stalled_flow = qm_gnt_flow;

      // Enqueue, head status, credits. A status meeting a new-flow enqueue of
      // its flow is taken first.
      if (qm_hs_valid && qm_enq_valid && qm_enq_ready && enq_driving && qm_enq_new_flow &&
          qm_enq_flow == qm_hs_flow) begin
        on_head_status();
        on_enqueue();
      end
      else begin
        if (qm_enq_valid && qm_enq_ready && enq_driving)
          on_enqueue();
        if (qm_hs_valid)
          on_head_status();
      end
      if (mac_credit_valid)
        credits_given += mac_credit_count;
      take_start_tags();

      // Enqueue held below capacity
      if (!qm_enq_ready && model.flow_count < CAPACITY && (enq_driving || auto_enq)) begin
        ready_low_run++;
        if (ready_low_run > ready_low_worst)
          ready_low_worst = ready_low_run;
      end
      else
        ready_low_run = 0;

      if (window_on)
        window_cycles++;
    end

    // Enqueue driver
    if (!enq_driving && rst_n && engine_enable) begin
      if (enq_fifo.size() > 0 && enq_fifo[0].not_before <= 64'(cycle + 1)) begin
        enq_current = enq_fifo.pop_front();
        enq_driving = 1'b1;
      end
      else if (enq_fifo.size() == 0 && auto_enq && auto_item(item)) begin
        enq_current = item;
        enq_driving = 1'b1;
      end
    end
    qm_enq_valid    <= enq_driving;
    qm_enq_flow     <= enq_current.flow;
    qm_enq_length   <= enq_current.length;
    qm_enq_new_flow <= enq_current.new_flow;

    // Head-status driver
    hs_driving = 1'b0;
    if (rst_n && engine_enable && hs_queue.size() > 0 && hs_queue[0].due <= 64'(cycle + 1)) begin
      flow = int'(hs_queue[0].flow);
      void'(hs_queue.pop_front());
      hs_driving = 1'b1;
      qm_hs_flow <= 10'(flow);
      if (qm_frames[flow] > 0) begin
        qm_hs_empty  <= 1'b0;
        qm_hs_length <= 14'(next_length(flow));
      end
      else begin
        qm_hs_empty  <= 1'b1;
        qm_hs_length <= '0;
      end
    end
    else if (stray_hs_request) begin
      stray_hs_request = 1'b0;
      hs_driving       = 1'b1;
      qm_hs_flow   <= stray_hs_flow;
      qm_hs_empty  <= 1'b0;
      qm_hs_length <= 14'd64;
    end
    qm_hs_valid <= hs_driving;

    // Credit driver
    give = 0;
    if (rst_n && engine_enable) begin
      if (credit_auto && credits_given + credit_pending - gnt_transfers < credit_target)
        credit_pending += credit_target;
      give = (credit_pending > credit_burst_max) ? credit_burst_max : credit_pending;
      credit_pending -= give;
    end
    mac_credit_valid <= (give > 0);
    mac_credit_count <= 8'(give);

    // Grant backpressure
    case (ready_mode)
      0: qm_gnt_ready <= 1'b1;
      1: begin
        if (ready_left <= 0) begin
          ready_value = !ready_value;
          ready_left  = ready_value ? random_range(ready_high_min, ready_high_max)
                                    : random_range(ready_low_min, ready_low_max);
        end
        ready_left--;
        qm_gnt_ready <= ready_value;
      end
      default: qm_gnt_ready <= ready_value;
    endcase
  end

  // ===========================================================================
  // Ring monitor: frames seen at ring_out
  // ===========================================================================
  always @(negedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_rx_count = 0;
    end
    else if (ring_out_frame) begin
      if (ring_rx_count != 0)
        fail($sformatf("ring_out_frame high in byte %0d of a frame", ring_rx_count));
      ring_rx_frame = {ring_out_data, 56'd0};
      ring_rx_count = 1;
      ring_rx_begin = $realtime;
    end
    else if (ring_rx_count > 0) begin
      ring_rx_frame[63 - 8 * ring_rx_count -: 8] = ring_out_data;
      ring_rx_count++;
      if (ring_rx_count == 8) begin
        ring_rx.push_back(ring_rx_frame);
        ring_rx_time.push_back(ring_rx_begin);
        ring_rx_count = 0;
      end
    end
    else if (ring_out_data != 8'd0 && !ring_in_reset_view)
      fail($sformatf("idle ring output carries 0x%02h", ring_out_data));
  end

  // ===========================================================================
  // Waiting
  // ===========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_enqueues(int limit = 20000);
    int spent;
    spent = 0;
    while ((enq_fifo.size() > 0 || enq_driving) && spent < limit) begin
      @(negedge clk);
      spent++;
    end
    if (spent >= limit)
      fail($sformatf("%0d enqueues not accepted after %0d cycles", enq_fifo.size() + enq_driving, limit));
  endtask

  task automatic wait_head_status(int limit = 2000);
    int spent;
    spent = 0;
    while ((hs_queue.size() > 0 || hs_driving) && spent < limit) begin
      @(negedge clk);
      spent++;
    end
  endtask

  // Everything granted, answered and idle
  task automatic wait_drained(int limit);
    int spent;
    spent = 0;
    while ((model.flow_count > 0 || hs_queue.size() > 0 || hs_driving || enq_driving ||
            enq_fifo.size() > 0) && spent < limit) begin
      @(negedge clk);
      spent++;
    end
    if (spent >= limit)
      fail($sformatf("not drained after %0d cycles: %0d flows active, %0d stored, %0d in flight",
                     limit, model.flow_count, model.stored_count, model.records.size()));
  endtask

  // One decision at a time, with the structure settled before each
  task automatic paced_grants(int count, int burst = 1, int settle = 27);
    longint target;
    int     spent;
    for (int i = 0; i < count; i += burst) begin
      wait_enqueues();
      while (cycle < last_enq_edge + settle)
        @(negedge clk);
      if (model.stored_count == 0)
        break;
      target = gnt_transfers + ((burst < model.stored_count) ? burst : model.stored_count);
      credit_pending += int'(target - gnt_transfers);
      spent = 0;
      while (gnt_transfers < target && spent < 400) begin
        @(negedge clk);
        spent++;
      end
      if (spent >= 400) begin
        fail($sformatf("no grant within 400 cycles of a credit (%0d flows stored)", model.stored_count));
        return;
      end
      wait_head_status();
      wait_cycles(settle);
    end
  endtask

  // Leftover credits in the scheduler are spent on single-frame flows, so that
  // paced checking starts from an empty credit counter.
  task automatic burn_credits(int flow_low, int flow_high);
    int leftover;
    int flow;
    credit_auto = 1'b0;
    wait_drained(3000);
    leftover = int'(credits_given - gnt_transfers);
    flow     = flow_low;
    for (int i = 0; i < leftover; i++) begin
      for (int tries = 0; tries <= flow_high - flow_low && (model.active[flow] || flow_queued(flow)); tries++)
        flow = (flow >= flow_high) ? flow_low : flow + 1;
      if (model.active[flow] || flow_queued(flow)) begin
        wait_cycles(3);
        continue;
      end
      enqueue(flow, 64);
      flow = (flow >= flow_high) ? flow_low : flow + 1;
      if (enq_fifo.size() > 8)
        wait_enqueues();
    end
    wait_drained(3000);
    wait_cycles(30);
    if (credits_given != gnt_transfers)
      fail($sformatf("%0d credits left after burning", credits_given - gnt_transfers));
  endtask

  // ===========================================================================
  // Queue-manager stimulus
  // ===========================================================================
  task automatic enqueue(int flow, int length, bit new_flow = 1'b1, int depth = 1, longint not_before = 0);
    enq_item_t item;
    item.flow       = 10'(flow);
    item.length     = 14'(length);
    item.new_flow   = new_flow;
    item.depth      = 32'(depth);
    item.not_before = 64'(not_before);
    enq_fifo.push_back(item);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  task automatic reset_core_and_ring(int core_cycles);
    @(negedge clk);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_reset_view = 1'b1;
    bench_clear();
    wait_cycles(core_cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n        = 1'b1;
    release_edge = cycle;
    wait_cycles(4);
    ring_in_reset_view = 1'b0;
  endtask

  task automatic wait_sweep();
    wait_cycles(SWEEP_CYCLES + 16);
  endtask

  // ===========================================================================
  // Ring master
  // ===========================================================================
  task automatic ring_send(logic [63:0] frame);
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      if (i == 0)
        ring_sent_at = $realtime;
      ring_in_frame = (i == 0);
      ring_in_data  = frame[63 - 8 * i -: 8];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data  = '0;
  endtask

  task automatic ring_wait_frame(output bit found, output logic [63:0] frame, input int limit = 200);
    int      spent;
    realtime begin_time;
    spent = 0;
    while (ring_rx.size() == 0 && spent < limit) begin
      @(negedge ring_clk);
      spent++;
    end
    found = (ring_rx.size() > 0);
    frame = '0;
    if (found) begin
      frame = ring_rx.pop_front();
      begin_time = ring_rx_time.pop_front();
      ring_rx_delay = int'((begin_time - ring_sent_at) / 5.0);
    end
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [7:0] opcode, output logic [31:0] read_data);
    bit          found;
    logic [63:0] response;
    ring_rx.delete();
    ring_rx_time.delete();
    ring_send({8'd0, write ? 8'h02 : 8'h01, address, data});
    ring_wait_frame(found, response);
    opcode    = response[55:48];
    read_data = response[31:0];
    if (!found) begin
      fail($sformatf("no ring response to %s of 0x%04h", write ? "write" : "read", address));
      opcode = 8'h00;
      return;
    end
    if (response[63:56] != 8'd0)
      fail($sformatf("ring response with hop count %0d", response[63:56]));
    if (response[47:32] != address)
      fail($sformatf("ring response for address 0x%04h, request was 0x%04h", response[47:32], address));
    if (opcode != 8'h81 && read_data != data)
      fail($sformatf("response 0x%02h to 0x%04h carries 0x%08h, request data 0x%08h", opcode, address,
                     read_data, data));
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] opcode;
    ring_access(1'b0, address, '0, opcode, data);
    if (opcode != 8'h81)
      fail($sformatf("ring read of 0x%04h answered 0x%02h", address, opcode));
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0]  opcode;
    logic [31:0] unused;
    ring_access(1'b1, address, data, opcode, unused);
    if (opcode != 8'h82)
      fail($sformatf("ring write of 0x%04h answered 0x%02h", address, opcode));
  endtask

  task automatic check_register(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] value;
    ring_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", name, value, expected, mask));
  endtask

  task automatic set_weight(int flow, int r);
    ring_write(16'h1000 + 16'(4 * flow), 32'(r));
    model.weight_write(flow, 12'(r));
  endtask

  task automatic check_context_high(int flow);
    check_register(16'h2004 + 16'(8 * flow), model.high_word(flow), 32'hFFFF_FFFF,
                   $sformatf("CTX_HIGH of flow %0d", flow));
  endtask

  task automatic check_status_count();
    check_register(REG_STATUS, {4'd0, 12'(model.flow_count), 15'd0, 1'b1}, 32'h0FFF_0001, "STATUS");
  endtask

  task automatic check_vtime(string where);
    logic [31:0] value;
    ring_read(REG_VTIME, value);
    if (value[25:0] != model.vtime)
      fail($sformatf("VTIME %s reads 0x%07h, model 0x%07h", where, value[25:0], model.vtime));
  endtask

  // Take V from the register after a full-rate stretch
  task automatic resync_vtime();
    logic [31:0] value;
    ring_read(REG_VTIME, value);
    if (value[25:0] != model.vtime)
      note($sformatf("V resynchronized: register 0x%07h, model 0x%07h", value[25:0], model.vtime));
    model.resync(value[25:0]);
  endtask

  // Stop new enqueues and credits until no decision can follow, then take V
  // from the register, so that full-rate checking can go on with V known.
  task automatic quiesce_and_resync();
    bit saved_enq;
    bit saved_credit;
    int spent;
    saved_enq    = auto_enq;
    saved_credit = credit_auto;
    auto_enq     = 1'b0;
    credit_auto  = 1'b0;
    credit_pending = 0;
    spent = 0;
    // An offer held at capacity stays held until a grant frees a place
    while ((((enq_driving || enq_fifo.size() > 0) && model.flow_count < CAPACITY) || hs_queue.size() > 0 ||
            hs_driving || (gnt_transfers < credits_given && model.stored_count + model.records.size() > 0)) &&
           spent < 3000) begin
      @(negedge clk);
      spent++;
    end
    wait_cycles(30);
    if (gnt_transfers < credits_given && model.stored_count > 0)
      fail("grants stopped with credits and stored flows left");
    resync_vtime();
    auto_enq    = saved_enq;
    credit_auto = saved_credit;
  endtask

  // ===========================================================================
  // Final checks
  // ===========================================================================
  task automatic check_all_granted();
    int missing;
    missing = 0;
    for (int f = 0; f < FLOWS; f++)
      if (granted[f] != expected_grants[f]) begin
        missing++;
        if (missing <= 5)
          fail($sformatf("flow %0d granted %0d times for %0d frames", f, granted[f], expected_grants[f]));
      end
  endtask

  task automatic check_grant_counter();
    check_register(REG_GRANTS, 32'(gnt_transfers), 32'hFFFF_FFFF, "GRANTS");
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
`ifdef BENCH_WAIT_PROBE
    // Longest decisions from taking V to the hand-over and from there to the
    // landing, which together bound the longest insertion wait of the run
    $display("NOTE insertion wait: at most %0d decisions in the tag unit and %0d in the row unit",
             dut.u_tag.longest_tag_wait, dut.u_row.longest_row_wait);
    $display("FIGURE insertion_wait_grants %0d", dut.u_tag.longest_tag_wait + dut.u_row.longest_row_wait);
`endif
    $display("INFO %s: %0d grants, %0d enqueues, %0d head statuses (%0d unmatched)", test_name, gnt_transfers,
             enq_transfers, hs_sent, expected_protocol);
    $display("INFO %s: %0d exact and %0d relaxed grant checks, %0d of them skipped with V unknown and %0d queued",
             test_name, exact_checks, relaxed_checks, model.unchecked, queued_unchecked);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("INFO %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void defaults();
    auto_enq         = 1'b0;
    auto_len_min     = 64;
    auto_len_max     = 16383;
    auto_depth       = 1;
    auto_limit       = CAPACITY;
    auto_flow_low    = 0;
    auto_flow_high   = FLOWS - 1;
    auto_next_flow   = 0;
    hs_delay_min     = 2;
    hs_delay_max     = 2;
    hs_len_min       = 64;
    hs_len_max       = 16383;
    credit_auto      = 1'b0;
    credit_target    = 12;
    credit_burst_max = 255;
    ready_mode       = 0;
    ready_value      = 1'b1;
    ready_low_min    = 20;
    ready_low_max    = 200;
    ready_high_min   = 1;
    ready_high_max   = 30;
    ready_left       = 0;
    check_mode       = CHECK_EXACT;
    settle_cycles    = 120;
    tolerance        = 128;
  endfunction

  // ===========================================================================
  // Run 1: sustained workload
  // ===========================================================================
  task automatic test_workload();
    longint grants_rate;
    longint enqueues_rate;
    check_mode    = CHECK_RELAXED;
    hs_delay_min  = 1;
    hs_delay_max  = 8;
    auto_len_min  = 1;
    auto_len_max  = 16383;
    auto_depth    = 1;
    // Below capacity, so that the flow limit never holds the enqueue port
    auto_limit    = CAPACITY - 32;
    auto_enq      = 1'b1;

    // Fill with no credits
    while (model.flow_count < 300 && cycle < 4000)
      wait_cycles(1);
    note($sformatf("filled to %0d flows", model.flow_count));
    credit_auto = 1'b1;
    wait_cycles(300);

    // Measurement window
    window_cycles = 0;
    window_enq    = 0;
    window_gnt    = 0;
    window_on     = 1'b1;
    wait_cycles(6000);
    window_on     = 1'b0;
    grants_rate   = window_gnt * 1000 / window_cycles;
    enqueues_rate = window_enq * 1000 / window_cycles;
    $display("FIGURE grants_per_kcycle %0d", grants_rate);
    $display("FIGURE enqueues_per_kcycle %0d", enqueues_rate);
    note($sformatf("window %0d cycles: %0d grants, %0d enqueues, %0d flows backlogged",
                   window_cycles, window_gnt, window_enq, model.flow_count));
    if (grants_rate < RATE_TARGET)
      fail($sformatf("grant rate %0d per kcycle below %0d", grants_rate, RATE_TARGET));
    if (enqueues_rate < RATE_TARGET)
      fail($sformatf("enqueue rate %0d per kcycle below %0d", enqueues_rate, RATE_TARGET));

    // Drain
    auto_enq = 1'b0;
    wait_drained(6000);
    wait_cycles(20);
    check_all_granted();
    check_status_count();
    check_grant_counter();
  endtask

  // ===========================================================================
  // Run 2: idle latency
  // ===========================================================================
  // A grant that finds the grant queue empty is first high in a C0 cycle, so
  // the slot cycle that ends at an edge follows from such a grant.
  longint slot_reference;
  int     latency_worst [2][3];
  int     latency_count [2][3];

  localparam int FROM_ENQUEUE = 0;
  localparam int FROM_STATUS  = 1;

  function automatic int slot_cycle(longint clock_edge);
    return int'(((clock_edge - slot_reference) % 3 + 3) % 3);
  endfunction

  // Next edge at least three cycles ahead that ends the given slot cycle
  function automatic longint edge_ending(int phase);
    longint clock_edge;
    clock_edge = cycle + 3;
    while (slot_cycle(clock_edge) != phase)
      clock_edge++;
    return clock_edge;
  endfunction

  function automatic string port_name(int source);
    return (source == FROM_ENQUEUE) ? "enqueue" : "head status";
  endfunction

  // Grant number count of the flow, then its latency against the derived one
  task automatic latency_grant(int flow, int count, int source);
    int spent;
    int phase;
    int derived;
    spent = 0;
    while (granted[flow] < count && spent < 200) begin
      wait_cycles(1);
      spent++;
    end
    if (granted[flow] < count) begin
      fail($sformatf("flow %0d not granted within 200 cycles of its %s", flow, port_name(source)));
      return;
    end
    if (!gnt_fresh || slot_cycle(gnt_first_edge) != 0)
      fail($sformatf("grant of flow %0d first high in C%0d, fresh %0d", flow, slot_cycle(gnt_first_edge), gnt_fresh));

    phase   = slot_cycle(latency_edge);
    derived = (source == FROM_ENQUEUE) ? ENQUEUE_LATENCY[phase] : STATUS_LATENCY[phase];
    note($sformatf("%s of flow %0d at edge %0d in C%0d: eligible latency %0d cycles, derived %0d",
                   port_name(source), flow, latency_edge, phase, latency_last, derived));
    if (latency_last != derived)
      fail($sformatf("%s in C%0d: eligible latency %0d cycles, derived %0d", port_name(source), phase,
                     latency_last, derived));
    latency_count[source][phase]++;
    if (latency_last > latency_worst[source][phase])
      latency_worst[source][phase] = latency_last;
  endtask

  // ===========================================================================
  // Run 2, continued: statuses answered in one slot
  // ===========================================================================
  // The low half of the context takes one head-status write per slot, so two
  // statuses answered in one slot leave a write queued behind them. Neither a
  // reinsertion nor a new-flow enqueue may wait for the writes of other flows.
  //
  // P, Q and R are granted in consecutive slots. P's status transfers at the
  // end of a C2, Q's empty status at the end of the next C0 and R's status at
  // the end of the C2 after it. Q makes no insertion, so R meets no
  // contention and must be written to the summary at edge 6, like P.
  //
  // X, Y and F are granted in slots s - 3 to s - 1, and W1 to W3 in slots s
  // to s + 2. X's status transfers at the end of C2 of slot s - 1, Y's at the
  // end of C1 of slot s, and F's empty status and a new-flow enqueue of F
  // together at the end of C2 of slot s. F's context read falls in C2 of slot
  // s + 1, so F must start at V as it stands in C0 of slot s + 2, before W3's
  // frame of 16,383 bytes moves it. F then finishes between the reinsertions
  // of Y and X, where the V of slot s + 3 would place it after X.
  localparam int TRIO_FIRST     = 720;
  localparam int TRIO_LENGTH    = 200;
  localparam int BACKLOG_FIRST  = 710;
  localparam int BACKLOG_FLOWS  = 6;
  localparam int BACKLOG_SHARE  = 4;
  localparam int BACKLOG_REFILL = 7680;
  localparam int BACKLOG_LENGTH [BACKLOG_FLOWS] = '{128, 256, 384, 512, 640, 16383};
  localparam int BACKLOG_DELAY  [BACKLOG_FLOWS] = '{5, 4, 2, 2, 2, 2};

  task automatic answered_in_one_slot();
    int          p;
    int          q;
    int          r;
    int          x;
    int          y;
    int          f;
    int          w2;
    int          w3;
    int          first_p;
    int          first_r;
    longint      first;
    longint      p_edge;
    longint      r_edge;
    longint      x_edge;
    logic [18:0] v_read;
    logic [18:0] v_late;

    // Reinsertion behind a queued write
    check_mode = CHECK_NONE;
    burn_credits(900, 931);
    resync_vtime();
    check_mode = CHECK_EXACT;
    p = TRIO_FIRST;
    q = p + 1;
    r = p + 2;
    status_delay[p] = 5;
    status_delay[q] = 3;
    status_delay[r] = 2;
    flow_length[p]  = TRIO_LENGTH;
    flow_length[r]  = TRIO_LENGTH;
    enqueue(p, TRIO_LENGTH, 1'b1, 2);
    enqueue(q, TRIO_LENGTH + 100);
    enqueue(r, TRIO_LENGTH + 200, 1'b1, 2);
    wait_enqueues(100);
    wait_cycles(30);
    first_p = granted[p];
    first_r = granted[r];
    credit_pending += 5;
    latency_grant(p, first_p + 2, FROM_STATUS);
    p_edge = port_edge[p];
    latency_grant(r, first_r + 2, FROM_STATUS);
    r_edge = port_edge[r];
    if (slot_cycle(p_edge) != 2 || port_edge[q] != p_edge + 1 || r_edge != p_edge + 3)
      fail($sformatf("statuses of flows %0d, %0d and %0d at edges %0d, %0d and %0d, planned C2, C0 and C2 in turn",
                     p, q, r, p_edge, port_edge[q], r_edge));
    wait_drained(200);
    wait_cycles(20);

    // Enqueue behind queued writes
    check_mode = CHECK_NONE;
    burn_credits(900, 931);
    resync_vtime();
    x  = BACKLOG_FIRST;
    y  = x + 1;
    f  = x + 2;
    w2 = x + 4;
    w3 = x + 5;
    for (int i = 0; i < BACKLOG_FLOWS; i++) begin
      set_weight(x + i, BACKLOG_SHARE);
      status_delay[x + i] = BACKLOG_DELAY[i];
    end
    flow_length[x] = 16383;
    flow_length[y] = 2000;
    for (int i = 0; i < BACKLOG_FLOWS; i++)
      enqueue(x + i, BACKLOG_LENGTH[i], 1'b1, (i < 2) ? 2 : 1);
    wait_enqueues(100);
    wait_cycles(30);
    refill_gap[f]    = 0;
    refill_length[f] = BACKLOG_REFILL;
    first = gnt_transfers;
    credit_pending += BACKLOG_FLOWS;
    while (gnt_transfers < first + longint'(BACKLOG_FLOWS) && cycle < cycle_limit)
      wait_cycles(1);
    wait_enqueues(100);
    wait_head_status();
    wait_cycles(40);
    x_edge = port_edge[x];
    if (slot_cycle(x_edge) != 2 || port_edge[y] != x_edge + 2 || port_edge[f] != x_edge + 3 ||
        last_enq_edge != x_edge + 3 || last_grant_edge[w3] != x_edge + 10)
      fail($sformatf("statuses of flows %0d, %0d and %0d at edges %0d, %0d and %0d, enqueue at %0d, grant of flow %0d at %0d, planned C2, C1 and C2 of the next slot",
                     x, y, f, x_edge, port_edge[y], port_edge[f], last_enq_edge, w3, last_grant_edge[w3]));
    v_read = model.vtag_at(last_grant_edge[w2]);
    v_late = model.vtag_at(last_grant_edge[w3]);
    note($sformatf("enqueue behind queued writes: flow %0d starts at %0d, V %0d in the C0 after its read and %0d a slot later",
                   f, model.start_tag[f], v_read, v_late));
    if (model.start_tag[f] != v_read || v_read == v_late)
      fail($sformatf("model starts flow %0d at %0d, not at V %0d of the C0 after its context read", f,
                     model.start_tag[f], v_read));

    // Y's reinsertion, then F, then X's
    check_mode = CHECK_EXACT;
    paced_grants(3);
    if (!(last_grant_edge[y] < last_grant_edge[f] && last_grant_edge[f] < last_grant_edge[x]))
      fail($sformatf("flow %0d not granted between the reinsertions of flows %0d and %0d", f, y, x));
    wait_drained(400);
    wait_cycles(20);
    check_vtime("after the enqueue behind queued writes");
    check_all_granted();
    for (int i = 0; i < BACKLOG_FLOWS; i++) begin
      status_delay[x + i] = 0;
      flow_length[x + i]  = 0;
    end
    status_delay[p] = 0;
    status_delay[q] = 0;
    status_delay[r] = 0;
  endtask

  // ===========================================================================
  // Run 2, continued: last finish tags forwarded behind queued writes
  // ===========================================================================
  // X, Y and seventeen flows F0 to F16, all of R = 4,095, are granted from V
  // in consecutive slots, while flow Q, stored at V with a frame of 16,383
  // bytes, holds V back. X's status transfers at the end of a C2 and Y's at
  // the end of the next C1, so from then on each low-half write waits one
  // slot more. Each F answers empty at the end of the C2 of its grant's slot,
  // with a new-flow enqueue of one byte at that edge or up to two cycles
  // later, whose context read comes while that status's write is still
  // queued. The last finish tags lie 48 units apart in the lower half of a
  // 2^11 window, 16,000 units or more ahead of V, so every F starts at its
  // last finish tag. Q is then granted first and the F's in turn. A start tag
  // taken 1,024 or more units past its last finish tag puts that F after F16.
  // F0 to F15 hold sixteen consecutive grants and so take each of the sixteen
  // in-flight records once.
  localparam int FORWARD_FLOWS   = 17;
  localparam int FORWARD_LEAD    = 16000;
  localparam int FORWARD_WINDOW  = 2048;
  localparam int FORWARD_SPACING = 48;

  task automatic forwarded_behind_writes();
    int          x;
    int          y;
    int          q;
    int          chain [FORWARD_FLOWS];
    longint      first;
    longint      x_edge;
    logic [18:0] start;
    logic [18:0] base;

    check_mode = CHECK_NONE;
    burn_credits(900, 931);
    resync_vtime();
    check_mode = CHECK_EXACT;
    for (int f = 0; f < FLOWS; f++)
      bound_taken[f] = 1'b0;
    start = model.vtag();
    base  = 19'((int'(start) + FORWARD_LEAD + FORWARD_WINDOW - 1) / FORWARD_WINDOW * FORWARD_WINDOW);

    // X and Y finish first, the F's after them in turn and Q last
    x = take_reset_weight_at_v();
    y = take_reset_weight_at_v();
    q = take_reset_weight_at_v();
    status_delay[x] = 5;
    status_delay[y] = 4;
    enqueue(x, 200);
    enqueue(y, 400);
    for (int i = 0; i < FORWARD_FLOWS; i++) begin
      chain[i] = take_reset_weight_at_v();
      status_delay[chain[i]]  = 2;
      refill_gap[chain[i]]    = 0;
      refill_length[chain[i]] = 1;
      enqueue(chain[i], length_from(chain[i], start, base + 19'(8 + FORWARD_SPACING * i)));
    end
    enqueue(q, 16383);
    wait_enqueues(200);
    wait_cycles(30);
    first = gnt_transfers;
    credit_pending += 2 + FORWARD_FLOWS;
    while (gnt_transfers < first + 2 + FORWARD_FLOWS && cycle < cycle_limit)
      wait_cycles(1);
    wait_enqueues(200);
    wait_head_status();
    wait_cycles(40);

    // Statuses and enqueues at the planned edges
    x_edge = port_edge[x];
    if (slot_cycle(x_edge) != 2 || port_edge[y] != x_edge + 2)
      fail($sformatf("statuses of flows %0d and %0d at edges %0d and %0d, planned C2 and the next C1", x, y, x_edge,
                     port_edge[y]));
    for (int i = 0; i < FORWARD_FLOWS; i++) begin
      if (last_grant_edge[chain[i]] != last_grant_edge[x] + 3 * (i + 2) ||
          port_edge[chain[i]] < last_grant_edge[chain[i]] + 2 || port_edge[chain[i]] > last_grant_edge[chain[i]] + 4)
        fail($sformatf("flow %0d granted at edge %0d and refilled at %0d, planned %0d and its status edge %0d or up to two later",
                       chain[i], last_grant_edge[chain[i]], port_edge[chain[i]], last_grant_edge[x] + 3 * (i + 2),
                       last_grant_edge[x] + 3 * (i + 2) + 2));
      if (model.start_tag[chain[i]] != model.last_finish[chain[i]] || model.start_tag[chain[i]][10] ||
          model.distance(model.start_tag[chain[i]]) < FORWARD_LEAD / 2)
        fail($sformatf("stimulus starts flow %0d at %0d with last finish %0d at V %0d", chain[i],
                       model.start_tag[chain[i]], model.last_finish[chain[i]], model.vtag()));
    end
    note($sformatf("forwarded behind queued writes: %0d flows start %0d to %0d units ahead of V", FORWARD_FLOWS,
                   model.distance(model.start_tag[chain[0]]), model.distance(model.start_tag[chain[FORWARD_FLOWS - 1]])));

    // Q, then the F's in the order of their last finish tags
    paced_grants(1 + FORWARD_FLOWS);
    if (last_grant_edge[chain[0]] < last_grant_edge[q])
      fail($sformatf("flow %0d granted ahead of flow %0d at V", chain[0], q));
    for (int i = 1; i < FORWARD_FLOWS; i++)
      if (last_grant_edge[chain[i]] < last_grant_edge[chain[i - 1]])
        fail($sformatf("flow %0d granted ahead of flow %0d", chain[i], chain[i - 1]));
    wait_drained(400);
    wait_cycles(20);
    check_vtime("after the enqueues forwarded behind queued writes");
    check_all_granted();
    status_delay[x] = 0;
    status_delay[y] = 0;
    for (int i = 0; i < FORWARD_FLOWS; i++)
      status_delay[chain[i]] = 0;
  endtask

  task automatic test_latency();
    int worst;
    int flow;
    int derived;
    worst       = 0;
    check_mode  = CHECK_EXACT;
    credit_pending = 40;
    for (int source = 0; source < 2; source++)
      for (int phase = 0; phase < 3; phase++) begin
        latency_worst[source][phase] = 0;
        latency_count[source][phase] = 0;
      end
    wait_cycles(10);

    // Slot phase from the first grant
    hs_delay_min   = 1;
    hs_delay_max   = 1;
    slot_reference = 0;
    enqueue(10, 200);
    wait_enqueues(100);
    while (granted[10] < 1 && cycle < cycle_limit)
      wait_cycles(1);
    slot_reference = gnt_first_edge;
    latency_grant(10, 1, FROM_ENQUEUE);
    wait_drained(200);
    wait_cycles(20);

    // Enqueue in each slot cycle, then its head status in each slot cycle.
    // The grant transfers at the end of a C0 cycle, so a status delay of 1, 2
    // or 3 cycles puts the status transfer in C1, C2 or C0.
    for (int enqueue_phase = 0; enqueue_phase < 3; enqueue_phase++)
      for (int delay = 1; delay <= 3; delay++) begin
        flow = 3 * enqueue_phase + delay;
        hs_delay_min = delay;
        hs_delay_max = delay;
        enqueue(flow, 200, 1'b1, 2, edge_ending(enqueue_phase));
        wait_enqueues(100);
        latency_grant(flow, 1, FROM_ENQUEUE);
        latency_grant(flow, 2, FROM_STATUS);
        wait_drained(200);
        wait_cycles(20);
      end
    answered_in_one_slot();
    forwarded_behind_writes();

    // Per slot cycle of the transfer
    for (int source = 0; source < 2; source++)
      for (int phase = 0; phase < 3; phase++) begin
        derived = (source == FROM_ENQUEUE) ? ENQUEUE_LATENCY[phase] : STATUS_LATENCY[phase];
        $display("INFO latency %s in C%0d: measured %0d, derived %0d cycles over %0d transfers", port_name(source),
                 phase, latency_worst[source][phase], derived, latency_count[source][phase]);
        if (latency_count[source][phase] == 0)
          fail($sformatf("no %s transferred in C%0d", port_name(source), phase));
        if (latency_worst[source][phase] > worst)
          worst = latency_worst[source][phase];
      end

    $display("FIGURE eligible_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      fail($sformatf("eligible latency %0d cycles, the limit is %0d", worst, LATENCY_LIMIT));
  endtask

  // ===========================================================================
  // Run 3: fill to capacity and drain
  // ===========================================================================
  // Finish position p gives length 16p + 8, so finish tags rise with p.
  // Groups of 16 go in ascending order, then the single positions between
  // groups go in bit-reversed order, each into a different full sublist.
  function automatic int bit_reverse(int value, int bits);
    int result;
    result = 0;
    for (int i = 0; i < bits; i++)
      result = (result << 1) | ((value >> i) & 1);
    return result;
  endfunction

  // Fill flows are spread evenly over the flow ids, so that idle ids lie
  // between them in every context bank
  function automatic int fill_flow(int index);
    return index * FLOWS / CAPACITY;
  endfunction

  // Longest enqueue hold below capacity since the last check
  task automatic check_ready_low(string phase);
    note($sformatf("%s: longest enqueue hold below capacity %0d cycles", phase, ready_low_worst));
    if (ready_low_worst > 96)
      fail($sformatf("enqueue held %0d cycles below capacity in the %s", ready_low_worst, phase));
    ready_low_worst = 0;
  endtask

  // Cycles of the next count in which an offer waits at the port
  task automatic count_held_offers(int count, output int held);
    held = 0;
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      if (qm_enq_valid && !qm_enq_ready)
        held++;
    end
  endtask

  task automatic test_fill();
    int     singles[$];
    int     index;
    int     bits;
    int     held;
    int     spent;
    int     order_index;
    int     count;
    longint refill_start;
    check_mode = CHECK_EXACT;

    // Adversarial fill to capacity
    index = 0;
    for (int p = 0; p < CAPACITY; p++)
      if (p % 17 != 16) begin
        enqueue(fill_flow(index), 16 * p + 8);
        index++;
      end
    bits = $clog2(CAPACITY / 17 + 1);
    for (int i = 0; i < (1 << bits); i++) begin
      order_index = bit_reverse(i, bits);
      if (17 * order_index + 16 < CAPACITY)
        singles.push_back(17 * order_index + 16);
    end
    foreach (singles[i]) begin
      enqueue(fill_flow(index), 16 * singles[i] + 8);
      index++;
    end

    // Offers of idle flows queued behind the fill. Their frames are the
    // longest, so they finish after every fill flow.
    for (int i = 0; i < FILL_OFFERS; i++)
      enqueue(fill_flow(i * CAPACITY / FILL_OFFERS) + 1, 16383);
    note($sformatf("fill: %0d flows queued (%0d single positions), then %0d offers of idle flows",
                   index, singles.size(), FILL_OFFERS));

    spent = 0;
    while (model.flow_count < CAPACITY && spent < 8000) begin
      wait_cycles(1);
      spent++;
    end
    if (model.flow_count < CAPACITY)
      fail($sformatf("fill reached %0d flows, %0d enqueues not accepted after 8000 cycles", model.flow_count,
                     enq_fifo.size() + enq_driving - FILL_OFFERS));
    wait_cycles(40);
    note($sformatf("fill: %0d flows backlogged at cycle %0d", model.flow_count, cycle));
    check_ready_low("fill");
    check_status_count();

    // Held at capacity with an offer of an idle flow at the port
    count_held_offers(120, held);
    if (held != 120)
      fail($sformatf("offer of an idle flow not held at capacity in %0d of 120 cycles", 120 - held));

    // Exact drain in finish order, each empty status admitting one offer
    credit_pending = CAPACITY + FILL_OFFERS;
    while (hs_sent < 1 && cycle < cycle_limit)
      wait_cycles(1);
    spent = 0;
    while (enq_transfers == CAPACITY && spent < 60) begin
      wait_cycles(1);
      spent++;
    end
    note($sformatf("offer accepted %0d cycles after the first empty status below capacity", spent));
    if (spent >= 60)
      fail("offer still held 60 cycles after the count fell below capacity");
    while (gnt_transfers < CAPACITY + FILL_OFFERS && cycle < cycle_limit)
      wait_cycles(1);
    wait_drained(600);
    wait_cycles(30);
    note($sformatf("drained %0d in finish order at cycle %0d", gnt_transfers, cycle));
    check_ready_low("drain");
    check_status_count();
    // The offers' start tags took V from a few cycles after their transfers
    if (model.vtime_known)
      check_vtime("after the drain");
    resync_vtime();

    // The adversarial fill once more with two frames per flow. The second
    // frames are short, so each reinsertion lands among the full rows near
    // its first position. The drain is checked grant by grant.
    check_mode   = CHECK_EXACT;
    hs_delay_min = 2;
    hs_delay_max = 2;
    hs_len_min   = 1;
    hs_len_max   = 2000;
    index = 0;
    for (int p = 0; p < CAPACITY; p++)
      if (p % 17 != 16) begin
        enqueue(fill_flow(index) + 2, 16 * p + 8, 1'b1, 2);
        index++;
      end
    foreach (singles[i]) begin
      enqueue(fill_flow(index) + 2, 16 * singles[i] + 8, 1'b1, 2);
      index++;
    end
    wait_enqueues(8000);
    wait_cycles(60);
    check_status_count();
    credit_pending = 2 * CAPACITY;
    wait_drained(8000);
    wait_cycles(30);
    note($sformatf("second fill drained with reinsertions at cycle %0d", cycle));
    check_all_granted();
    check_status_count();
    if (model.vtime_known)
      check_vtime("after the drain with reinsertions");
    resync_vtime();
    hs_len_min = 64;
    hs_len_max = 16383;

    // Flows back with their last finish tags ahead of V fill the first
    // sublists and are not eligible, while a few deep flows at V sit behind
    // them. Decisions and deletes then fall on later summary entries. The
    // flows return in the order of the adversarial fill, and their number
    // changes from round to round.
    for (int round = 0; round < 6; round++) begin
      count = (round < 5) ? 153 + 42 * round : 348;
      for (int i = 0; i < count; i++)
        enqueue(fill_flow(i), 16383);
      wait_enqueues(8000);
      wait_cycles(30);
      credit_pending = count;
      wait_drained(8000);
      wait_cycles(30);
      index = 0;
      for (int p = 0; p < count; p++)
        if (p % 17 != 16) begin
          enqueue(fill_flow(index), 4 * p + 1);
          index++;
        end
      foreach (singles[i])
        if (singles[i] < count) begin
          enqueue(fill_flow(index), 4 * singles[i] + 1);
          index++;
        end
      for (int i = 0; i < 6; i++) begin
        flow_length[fill_flow(CAPACITY - 1 - i)] = 16383;
        enqueue(fill_flow(CAPACITY - 1 - i), 16383, 1'b1, 3);
      end
      wait_enqueues(8000);
      wait_cycles(60);
      credit_pending = count + 18;
      wait_drained(8000);
      wait_cycles(30);
      note($sformatf("round %0d with %0d flows ahead of V drained at cycle %0d", round, count, cycle));
      check_all_granted();
      if (model.vtime_known)
        check_vtime("after flows ahead of V");
      resync_vtime();
    end

    // Refill to capacity with no credits, then one offer held beyond it
    check_mode     = CHECK_RELAXED;
    settle_cycles  = 120;
    auto_len_min   = 1;
    auto_len_max   = 16383;
    auto_limit     = CAPACITY + 1;
    hs_delay_min   = 1;
    hs_delay_max   = 8;
    refill_start   = enq_transfers;
    auto_enq       = 1'b1;
    spent = 0;
    while (model.flow_count < CAPACITY && spent < 8000) begin
      wait_cycles(1);
      spent++;
    end
    if (model.flow_count < CAPACITY)
      fail($sformatf("refill reached %0d flows after 8000 cycles", model.flow_count));
    wait_cycles(40);
    check_ready_low("refill");
    check_status_count();
    count_held_offers(60, held);
    if (held != 60)
      fail($sformatf("offer not held at capacity after the refill in %0d of 60 cycles", 60 - held));

    // Grants at full rate while new flows take each place that frees
    credit_auto    = 1'b1;
    credit_target  = 8;
    while (enq_transfers < refill_start + CAPACITY + 600 && cycle < cycle_limit)
      wait_cycles(1);
    auto_enq = 1'b0;
    check_ready_low("refill at capacity");
    wait_drained(8000);
    wait_cycles(20);
    check_all_granted();
    check_status_count();
    check_grant_counter();

    fill_to_bound();
    finish_order_across_sublists();
    finish_order_second_insertion();
    other_row_no_wait();
    finish_order_other_row();
    far_order_check();
  endtask

  // ===========================================================================
  // Fill, continued: sublists alternating 1 and 16 up to the bound
  // ===========================================================================
  // Flows that hold a start tag ahead of V stay in the structure while the
  // flows at V between them are taken in finish order. Each full row is split
  // by one insertion, its upper half filled to 16 and its lower half emptied
  // down to one flow, from the first row to the last, which leaves 44
  // sublists of 1 and 16 in turn.
  localparam int BOUND_ROWS     = 22;
  localparam int BOUND_SLOTS    = 24;
  localparam int BOUND_SPACING  = 16;
  localparam int BOUND_ROW_SPAN = BOUND_SLOTS * BOUND_SPACING;
  localparam int BOUND_AT_V     = 7;
  localparam int LEAD_LENGTH    = 1600;
  localparam int KEEPER_LENGTH  = 900;
  localparam int MOVE_LENGTH    = 15000;
  localparam int MERGE_ROW      = 16;
  localparam int MERGE_KEEPER   = 1400;
  localparam int MERGE_Q_LEAD   = 1000;
  localparam int MERGE_STEP     = 8000;

  logic [18:0] bound_base;

  // An idle flow whose new-flow enqueue would start at V
  function automatic int take_flow_at_v();
    for (int f = 0; f < FLOWS; f++)
      if (!bound_taken[f] && !model.active[f] && !flow_queued(f) && model.enqueue_known(f) &&
          model.enqueue_start(f) == model.vtag()) begin
        bound_taken[f] = 1'b1;
        return f;
      end
    fail("no idle flow left whose start tag is V");
    return 0;
  endfunction

  function automatic logic [18:0] finish_for(int flow, logic [18:0] start, int length);
    return start + wfq_model::increment(14'(length), model.recip[flow]);
  endfunction

  // Shortest frame that gives the flow a finish tag at or after the target,
  // from the given start tag
  function automatic int length_from(int flow, logic [18:0] start, logic [18:0] target);
    int needed;
    int length;
    needed = int'(19'(target - start));
    if (needed < 8 || needed > 131000) begin
      fail($sformatf("finish target %0d out of reach of flow %0d starting at %0d", target, flow, start));
      return 1;
    end
    length = needed * 512 / int'(model.recip[flow]);
    if (length < 1)
      length = 1;
    while (length < 16383 && wfq_model::tag_lt(finish_for(flow, start, length), target))
      length++;
    while (length > 1 && !wfq_model::tag_lt(finish_for(flow, start, length - 1), target))
      length--;
    return length;
  endfunction

  function automatic int length_for(int flow, logic [18:0] target);
    return length_from(flow, model.enqueue_start(flow), target);
  endfunction

  function automatic logic [18:0] bound_target(int row, int slot);
    return bound_base + 19'(BOUND_ROW_SPAN * row + BOUND_SPACING * slot);
  endfunction

  task automatic enqueue_at(int flow, logic [18:0] target, int depth = 1);
    enqueue(flow, length_for(flow, target), 1'b1, depth);
  endtask

  // A flow at V inserted at the target, then granted alone
  task automatic probe_at(logic [18:0] target);
    int flow;
    int earlier;
    flow   = take_flow_at_v();
    earlier = granted[flow];
    enqueue_at(flow, target);
    wait_enqueues(200);
    wait_cycles(30);
    paced_grants(1);
    if (granted[flow] != earlier + 1)
      fail($sformatf("flow %0d at V inserted at finish %0d not granted alone", flow, target));
  endtask

  task automatic fill_to_bound();
    int          anchor;
    int          slot_flow[BOUND_ROWS][BOUND_SLOTS];
    int          grants_before[FLOWS];
    int          first;
    int          count;
    int          spent;
    int          middle;
    logic [18:0] lead_start;
    logic [18:0] keeper_start;

    burn_credits(1000, 1023);
    resync_vtime();
    check_mode   = CHECK_EXACT;
    hs_delay_min = 2;
    hs_delay_max = 2;
    for (int f = 0; f < FLOWS; f++) begin
      bound_taken[f]   = 1'b0;
      flow_length[f]   = 0;
      grants_before[f] = granted[f];
    end

    // Roles by slot: flows at V in slots 0 to 6, a leading keeper in slot 7,
    // then leading flows, eight above, one that splits the row and seven
    // that fill its upper half. The anchor takes the last row's slot 15.
    anchor = take_flow_at_v();
    for (int row = 0; row < BOUND_ROWS; row++)
      for (int slot = 0; slot < BOUND_SLOTS; slot++)
        slot_flow[row][slot] = (slot < BOUND_AT_V) ? take_flow_at_v() : -1;

    // Leading flows granted once from V, so that their last finish tags lead
    // V. The anchor stays at V with the latest finish and holds V back. The
    // keepers of the first two rows lead by less.
    enqueue(anchor, 16383);
    count = 0;
    for (int row = 0; row < BOUND_ROWS; row++)
      for (int slot = BOUND_AT_V; slot < BOUND_SLOTS; slot++)
        if (row == BOUND_ROWS - 1 && slot == 15)
          slot_flow[row][slot] = anchor;
        else begin
          slot_flow[row][slot] = take_flow_at_v();
          enqueue(slot_flow[row][slot], (row < 2 && slot == 7) ? KEEPER_LENGTH :
                                        (row == MERGE_ROW && slot == 7) ? MERGE_KEEPER : LEAD_LENGTH);
          count++;
        end
    wait_enqueues(8000);
    wait_cycles(60);
    first = int'(gnt_transfers);
    credit_pending += count;
    while (gnt_transfers < first + count && cycle < cycle_limit)
      wait_cycles(1);
    wait_head_status();
    wait_cycles(30);
    check_vtime("after the lead grants");
    lead_start   = model.enqueue_start(slot_flow[0][8]);
    keeper_start = model.enqueue_start(slot_flow[0][7]);
    note($sformatf("bound: %0d flows lead V %0d by %0d units, two keepers by %0d", count, model.vtag(),
                   model.distance(lead_start), model.distance(keeper_start)));
    bound_base = lead_start + 19'd100;

    // Full rows in ascending finish order
    for (int row = 0; row < BOUND_ROWS; row++) begin
      for (int slot = 0; slot < 16; slot++)
        if (slot_flow[row][slot] != anchor)
          enqueue_at(slot_flow[row][slot], bound_target(row, slot));
      if (enq_fifo.size() > 32)
        wait_enqueues(2000);
    end
    wait_enqueues(4000);
    wait_cycles(60);
    check_status_count();

    // Two flows at V that finish after all others split the last row. They
    // stay, with the anchor, until the drain.
    for (int i = 0; i < 2; i++)
      enqueue(take_flow_at_v(), 16383);
    wait_enqueues(200);
    wait_cycles(30);

    // Split, upper half to 16, lower half down to its keeper. In the last
    // row one more flow at V goes into the lower half between slots 3 and 4
    // while the upper half is the 44th sublist, and is granted fifth.
    for (int row = 0; row < BOUND_ROWS; row++) begin
      for (int slot = 16; slot < BOUND_SLOTS; slot++)
        enqueue_at(slot_flow[row][slot], bound_target(row, slot));
      wait_enqueues(400);
      wait_cycles(60);
      if (row == BOUND_ROWS - 1) begin
        middle = take_flow_at_v();
        enqueue_at(middle, bound_target(row, 3) + 19'd8);
        wait_enqueues(200);
        wait_cycles(30);
        paced_grants(BOUND_AT_V + 1, BOUND_AT_V + 1, 30);
        if (granted[middle] != grants_before[middle] + 1)
          fail($sformatf("flow %0d at V inside the lower half of the last row not granted", middle));
      end
      else
        paced_grants(BOUND_AT_V, BOUND_AT_V, 30);
      for (int slot = 0; slot < BOUND_AT_V; slot++)
        if (granted[slot_flow[row][slot]] != grants_before[slot_flow[row][slot]] + 1)
          fail($sformatf("row %0d: flow %0d at V not granted", row, slot_flow[row][slot]));
    end
    check_status_count();
    check_vtime("with sublists at the bound");
    note($sformatf("bound: %0d flows held, V %0d, leading starts %0d units ahead", model.flow_count, model.vtag(),
                   model.distance(lead_start)));

    // V moved past the first two keepers. The first is taken, which owes a
    // merge of the first two sublists. The second is taken in the slot in
    // which that merge lands, so its emptied sublist moves down into the
    // second entry as the merge lands. Flows at V arrive for later
    // sublists meanwhile, one per slot.
    while (!wfq_model::tag_le(keeper_start, model.vtag()) && errors < 20) begin
      enqueue(take_flow_at_v(), MOVE_LENGTH);
      wait_enqueues(200);
      wait_cycles(30);
      paced_grants(1);
    end
    first = int'(gnt_transfers);
    credit_pending += 1;
    spent = 0;
    while (!qm_gnt_valid && spent < 100) begin
      wait_cycles(1);
      spent++;
    end
    credit_pending += 1;
    for (int i = 0; i < 4; i++) begin
      enqueue_at(take_flow_at_v(), bound_target(8 + i, 7) + 19'd8);
      wait_cycles(3);
    end
    wait_enqueues(200);
    wait_cycles(30);
    for (int row = 0; row < 2; row++)
      if (granted[slot_flow[row][7]] != grants_before[slot_flow[row][7]] + 2)
        fail($sformatf("keeper %0d of row %0d not granted", slot_flow[row][7], row));
    paced_grants(4);

    // One flow at V into each sublist in turn, granted alone with its start
    // tag equal to the threshold. The second pass has V in the other half of
    // its 2^11 window.
    for (int pass = 0; pass < 2; pass++) begin
      for (int row = 0; row < BOUND_ROWS; row++) begin
        if (row > 1)
          probe_at(bound_target(row, 7) + 19'd8);
        probe_at(bound_target(row, 16) + 19'd8);
      end
      while (pass == 0 && !(model.vtag()[10] && model.vtag()[9:0] < 10'd600) && errors < 20) begin
        enqueue(take_flow_at_v(), MOVE_LENGTH);
        wait_enqueues(200);
        wait_cycles(30);
        paced_grants(1);
      end
    end

    // Three flows at V around each sublist boundary. The first goes to the end
    // of the sublist below the boundary, the second into the sublist above,
    // and the third into the sublist below ahead of the first, which moves
    // the first across the boundary.
    for (int row = 2; row < BOUND_ROWS; row++) begin
      enqueue_at(take_flow_at_v(), bound_target(row - 1, 22) + 19'd8);
      wait_enqueues(200);
      wait_cycles(30);
      enqueue_at(take_flow_at_v(), bound_target(row, 7) + 19'd8);
      wait_enqueues(200);
      wait_cycles(30);
      enqueue_at(take_flow_at_v(), bound_target(row - 1, 21) + 19'd8);
      wait_enqueues(200);
      wait_cycles(30);
      paced_grants(3);
    end
    check_vtime("after the probes at the bound");
    note($sformatf("bound: probes done, V %0d, leading starts %0d units ahead", model.vtag(),
                   model.distance(lead_start)));
    if (model.distance(lead_start) <= 0)
      fail("leading flows no longer ahead of V");
    merge_before_insertion(slot_flow[MERGE_ROW][7], bound_target(MERGE_ROW, 12) + 19'd8,
                           bound_target(MERGE_ROW + 2, 7) + 19'd8);

    // Drain in finish order
    credit_pending += model.flow_count;
    wait_drained(8000);
    wait_cycles(30);
    check_all_granted();
    check_status_count();
    if (model.vtime_known)
      check_vtime("after the drain from the bound");
  endtask

  // ===========================================================================
  // Fill, continued: a merge planned ahead of a waiting insertion
  // ===========================================================================
  // At the bound, entry 29 holds the upper half of row 15 and entry 30 the
  // keeper of row 16 alone, which leads V by less than the other leading
  // flows. V is moved past that keeper, whose grant in slot s - 1 leaves
  // entries 29 and 30 with 16 flows together. Leading flow q is planned into
  // the full upper half of row 16 in the same slot and moves that row's tail
  // into entry 32, so entries 31 and 32 land at the end of slot s. New flow
  // k at V, bound for the keeper of row 18, heads the queue in slot s. The
  // merge of entries 29 and 30 goes first in slot s, so k is planned in slot
  // s + 1 and lands at the end of slot s + 2. The decision of slot s + 2
  // must not grant k, and the next decision must.
`ifdef BENCH_ROW_PROBE
  // Plan of slot s, seen inside the row unit
  task automatic merge_probe(longint credit_edge, int q, int k);
    bit seen;

    // C0 of slot s
    while (cycle < credit_edge + 7)
      wait_cycles(1);
    seen = dut.u_row.phase_c0 && dut.u_row.merge_ok && (int'(dut.u_row.merge_index) == 2 * MERGE_ROW - 3) &&
           (dut.u_row.back_kind == dut.u_row.KIND_INSERT) && (int'(dut.u_row.back_x.flow) == q) &&
           (int'(dut.u_row.back_index_a) == 2 * MERGE_ROW - 1) && dut.u_row.queue[0].valid &&
           (int'(dut.u_row.queue[0].flow) == k);
    note($sformatf("row probe: slot s merges entry %0d with the next while flow %0d lands in entry %0d and flow %0d heads the queue",
                   dut.u_row.merge_index, dut.u_row.back_x.flow, dut.u_row.back_index_a, dut.u_row.queue[0].flow));
    if (!seen)
      fail("row probe: the merge ahead of a waiting insertion did not occur as planned");
  endtask
`endif

  task automatic merge_before_insertion(int keeper, logic [18:0] q_target, logic [18:0] k_target);
    int          q;
    int          k;
    int          first_grant;
    int          settled;
    int          grants_before [FLOWS];
    bit          built;
    logic [18:0] keeper_start;
    logic [30:0] body;
    longint      credit_edge;
    longint      keeper_edge;
    longint      other_edge;

    // V past the keeper, one flow at V at a time. Each finishes ahead of the
    // anchor, so that it is granted and the anchor stays.
    keeper_start = model.start_tag[keeper];
    q            = -1;
    while (!wfq_model::tag_le(keeper_start, model.vtag()) && errors < 20) begin
      q = take_reset_weight_at_v();
      enqueue(q, MERGE_STEP);
      wait_enqueues(200);
      wait_cycles(30);
      paced_grants(1);
    end
    if (q < 0 || model.active[q] || !model.stored[keeper] || model.distance(keeper_start) > 0)
      fail("keeper of the merge case not passed by V");

    // Slot phase from the last of those grants, which found the grant queue empty
    if (!gnt_fresh)
      fail("last grant before the merge case found the grant queue busy");
    slot_reference = gnt_first_edge;
    wait_cycles(30);

    // q leads V, so that it is not eligible
    body = {model.vtag() + 19'(MERGE_Q_LEAD), model.recip[q]};
    ring_write(16'h2004 + 16'(8 * q), {^body, body});
    model.raw_high_write(q, {^body, body});
    k = take_flow_at_v();
    settled = int'(gnt_transfers);
    for (int f = 0; f < FLOWS; f++)
      grants_before[f] = granted[f];

    // The first credit reaches the decision enable in C0 of slot s - 1, the
    // second and third in C0 of slots s + 2 and s + 3. q transfers in C1 of
    // slot s - 3 and k in C1 of slot s - 2.
    credit_edge = edge_ending(1);
    enqueue(q, length_for(q, q_target), 1'b1, 1, credit_edge);
    enqueue(k, length_for(k, k_target), 1'b1, 1, credit_edge + 3);
    while (cycle < credit_edge)
      wait_cycles(1);
    credit_pending += 1;
`ifdef BENCH_ROW_PROBE
    merge_probe(credit_edge, q, k);
`endif
    while (granted[keeper] == grants_before[keeper] && cycle < credit_edge + 40)
      wait_cycles(1);
    keeper_edge = gnt_first_edge;
    while (cycle < credit_edge + 9)
      wait_cycles(1);
    check_mode = CHECK_NONE;
    credit_pending += 1;
    while (gnt_transfers < settled + 2 && cycle < credit_edge + 60)
      wait_cycles(1);
    other_edge  = gnt_first_edge;
    first_grant = int'(granted[k] - grants_before[k]);
    check_mode  = CHECK_EXACT;
    credit_pending += 1;
    while (granted[k] == grants_before[k] && cycle < credit_edge + 100)
      wait_cycles(1);

    built = (port_edge[q] == credit_edge) && (port_edge[k] == credit_edge + 3) && (keeper_edge == credit_edge + 8) &&
            (other_edge == credit_edge + 17);
    note($sformatf("merge first: keeper %0d first granted at edge %0d in C%0d, q %0d transferred at edge %0d in C%0d, k %0d at edge %0d in C%0d, the decision of slot s + 2 granted at edge %0d in C%0d, %s",
                   keeper, keeper_edge, slot_cycle(keeper_edge), q, port_edge[q], slot_cycle(port_edge[q]), k,
                   port_edge[k], slot_cycle(port_edge[k]), other_edge, slot_cycle(other_edge),
                   built ? "so the merge of entries 29 and 30 met k at the queue head" : "not as planned"));
    if (!built)
      fail($sformatf("merge ahead of an insertion not built: keeper granted at edge %0d, q at %0d, k at %0d, slot s + 2 at %0d, planned %0d, %0d, %0d and %0d",
                     keeper_edge, port_edge[q], port_edge[k], other_edge, credit_edge + 8, credit_edge,
                     credit_edge + 3, credit_edge + 17));
    if (first_grant != 0)
      fail($sformatf("merge ahead of an insertion: flow %0d granted by the decision of slot s + 2, before its landing",
                     k));
    if (granted[k] != grants_before[k] + 1)
      fail($sformatf("merge ahead of an insertion: flow %0d not granted after its landing", k));
    wait_head_status();
    wait_cycles(30);
    if (model.vtime_known)
      check_vtime("after the merge ahead of an insertion");
  endtask

  // ===========================================================================
  // Fill, continued: finish order across sublists
  // ===========================================================================
  // Sublist P holds eight flows that start ahead of V and sublist A the flows
  // at V that finish after them, headed by flow h. New flow x, which finishes
  // between h and the second flow h2 of A, is planned into A in slot s and
  // lands at the end of slot s + 1. The decision of slot s grants h, so A's
  // head is h2 when new flow y, which finishes between x and h2, is planned
  // in slot s + 1. Once both have landed, x must be granted before y.
  localparam int ORDER_LEADS   = 8;
  localparam int ORDER_MEMBERS = 10;
  localparam int ORDER_GAP     = 200;
  localparam int ORDER_SPACING = 32;

`ifdef BENCH_ROW_PROBE
  // Plans of x and y and the decision of slot s, seen inside the row unit.
  // The bench reaches inside the design only in this build.
  localparam int ROW_KIND_INSERT = 1;

  task automatic row_probe(longint x_edge, int x, int y, int second);
    int          plan_x_index;
    int          plan_x_flow;
    bit          decision_taken;
    int          decision_index;
    int          plan_y_index;
    int          plan_y_flow;
    int          landing_kind;
    int          landing_flow;
    int          landing_index;
    logic [18:0] landing_head;
    bit          seen;

    // C0 of slot s
    while (cycle < x_edge + 4)
      wait_cycles(1);
    plan_x_index   = int'(dut.u_row.search_index);
    plan_x_flow    = int'(dut.u_row.primary.flow);
    decision_taken = dut.u_row.decision_take;
    decision_index = 0;
    for (int e = 0; e < SUMMARY_ENTRIES; e++)
      if (dut.u_row.u_summary.decision_onehot[e])
        decision_index = e;

    // C0 of slot s + 1
    while (cycle < x_edge + 7)
      wait_cycles(1);
    plan_y_index  = int'(dut.u_row.search_index);
    plan_y_flow   = int'(dut.u_row.primary.flow);
    landing_kind  = int'(dut.u_row.back_kind);
    landing_flow  = int'(dut.u_row.back_x.flow);
    landing_index = int'(dut.u_row.back_index_a);
    landing_head  = dut.u_row.u_summary.entry_head[landing_index];

    seen = dut.u_row.phase_c0 && (plan_x_flow == x) && decision_taken && (decision_index == plan_x_index) &&
           (plan_y_flow == y) && (landing_kind == ROW_KIND_INSERT) && (landing_flow == x) &&
           (landing_index == plan_x_index) && (landing_head == model.finish_tag[second]);
    note($sformatf("row probe: slot s plans flow %0d into entry %0d and decides in entry %0d; slot s + 1 plans flow %0d into entry %0d while flow %0d lands in entry %0d, whose head is %0d",
                   plan_x_flow, plan_x_index, decision_index, plan_y_flow, plan_y_index, landing_flow, landing_index,
                   landing_head));
    if (!seen)
      fail("row probe: the planned interleaving did not occur in the row unit");
  endtask
`endif

  // P from the leading flows, then A from flows at V, member i finishing at
  // base plus its offset. The anchor stays at V with the latest finish, which
  // keeps the threshold at V. The seventeenth flow splits the row into 8 and
  // 9, which leaves the leading flows alone in P. With a ninth lead, that
  // flow heads A, and one more leading flow is granted with the others and
  // left idle, with its last finish tag at the leading start.
  task automatic order_sublists(input int offsets [ORDER_MEMBERS], input int head_depth, input bit ninth_lead,
                                output int members [ORDER_MEMBERS], output logic [18:0] lead_start,
                                output logic [18:0] base, output int settled, output int spare);
    int reference;
    int anchor;
    int leads [ORDER_LEADS + 2];
    int placed_leads;
    int lead_count;
    int first;

    burn_credits(1000, 1023);
    resync_vtime();
    check_mode   = CHECK_EXACT;
    hs_delay_min = 2;
    hs_delay_max = 2;
    for (int f = 0; f < FLOWS; f++) begin
      bound_taken[f] = 1'b0;
      flow_length[f] = 0;
    end

    // Slot phase from a grant that finds the grant queue empty
    reference = take_flow_at_v();
    enqueue(reference, 64);
    wait_enqueues(100);
    wait_cycles(30);
    paced_grants(1);
    if (!gnt_fresh)
      fail("reference grant of the finish order case found the grant queue busy");
    slot_reference = gnt_first_edge;
    wait_drained(200);
    wait_cycles(20);

    // Leading flows granted once from V, with the anchor holding V back
    placed_leads = ORDER_LEADS + int'(ninth_lead);
    lead_count   = placed_leads + int'(ninth_lead);
    anchor = take_flow_at_v();
    enqueue(anchor, 16383);
    for (int i = 0; i < lead_count; i++) begin
      leads[i] = take_flow_at_v();
      enqueue(leads[i], LEAD_LENGTH);
    end
    wait_enqueues(400);
    wait_cycles(60);
    first = int'(gnt_transfers);
    credit_pending += lead_count;
    while (gnt_transfers < first + lead_count && cycle < cycle_limit)
      wait_cycles(1);
    wait_head_status();
    wait_cycles(30);
    lead_start = model.enqueue_start(leads[0]);
    if (!model.stored[anchor] || model.distance(lead_start) <= 0)
      fail("leading flows of the finish order case do not lead V");
    spare = ninth_lead ? leads[lead_count - 1] : -1;

    // P and A
    for (int i = 0; i < placed_leads; i++)
      enqueue_at(leads[i], lead_start + 19'(ORDER_GAP + ORDER_SPACING * i));
    wait_enqueues(400);
    wait_cycles(60);
    base = lead_start + 19'(2 * ORDER_GAP + ORDER_SPACING * placed_leads);
    for (int i = 0; i < ORDER_MEMBERS; i++) begin
      members[i] = take_flow_at_v();
      enqueue_at(members[i], base + 19'(offsets[i]), (i == 0) ? head_depth : 1);
      wait_enqueues(100);
      wait_cycles(12);
    end
    wait_cycles(60);
    check_status_count();
    settled = int'(gnt_transfers);
  endtask

  task automatic finish_order_across_sublists();
    int          offsets [ORDER_MEMBERS];
    int          members [ORDER_MEMBERS];
    int          x;
    int          y;
    int          settled;
    int          spare;
    int          grants_before [FLOWS];
    bit          built;
    logic [18:0] lead_start;
    logic [18:0] base;
    longint      x_edge;

    for (int i = 0; i < ORDER_MEMBERS; i++)
      offsets[i] = (i == 0) ? 0 : ORDER_SPACING * (2 * i + 1);
    order_sublists(offsets, 1, 1'b0, members, lead_start, base, settled, spare);
    for (int f = 0; f < FLOWS; f++)
      grants_before[f] = granted[f];

    // x transfers in C1 of slot s - 2 and y in C1 of slot s - 1, so that
    // they are planned in slots s and s + 1. The credit reaches the decision
    // enable in C0 of slot s.
    x      = take_flow_at_v();
    y      = take_flow_at_v();
    x_edge = edge_ending(1);
    enqueue(x, length_for(x, base + 19'(ORDER_SPACING)), 1'b1, 1, x_edge);
    enqueue(y, length_for(y, base + 19'(2 * ORDER_SPACING)), 1'b1, 1, x_edge + 3);
    while (cycle < x_edge)
      wait_cycles(1);
    credit_pending += 1;
`ifdef BENCH_ROW_PROBE
    row_probe(x_edge, x, y, members[1]);
`endif
    while (granted[members[0]] == grants_before[members[0]] && cycle < x_edge + 200)
      wait_cycles(1);

    // Interleaving at the ports: transfer edges and the first cycle of h's
    // grant place the plans of x and y and the decision in their slots
    built = (port_edge[x] == x_edge) && (port_edge[y] == x_edge + 3) && gnt_fresh &&
            (granted[members[0]] == grants_before[members[0]] + 1) && (gnt_first_edge == x_edge + 8) &&
            (gnt_transfers == settled + 1);
    note($sformatf("finish order: x %0d transferred at edge %0d in C%0d, y %0d at edge %0d in C%0d, h %0d first granted at edge %0d in C%0d, %s",
                   x, port_edge[x], slot_cycle(port_edge[x]), y, port_edge[y], slot_cycle(port_edge[y]),
                   members[0], gnt_first_edge, slot_cycle(gnt_first_edge),
                   built ? "so y was planned while x was landing in A and h had left it" : "not as planned"));
    if (!built)
      fail($sformatf("finish order across sublists not built: x at edge %0d, y at %0d, h granted at %0d, planned %0d, %0d and %0d",
                     port_edge[x], port_edge[y], gnt_first_edge, x_edge, x_edge + 3, x_edge + 8));
    wait_enqueues(100);
    wait_head_status();
    wait_cycles(40);

    // x and y are both eligible, and x finishes first
    note($sformatf("finish order: x finishes at %0d, y at %0d, h2 at %0d, leading flows start %0d units ahead of V",
                   model.finish_tag[x], model.finish_tag[y], model.finish_tag[members[1]],
                   model.distance(lead_start)));
    paced_grants(1);
    if (granted[x] == grants_before[x])
      fail($sformatf("finish order across sublists: flow %0d granted %0s flow %0d with the least finish tag",
                     y, (granted[y] > grants_before[y]) ? "before" : "and not", x));

    // Drain in finish order
    credit_pending += model.flow_count;
    wait_drained(4000);
    wait_cycles(30);
    check_all_granted();
    check_status_count();
    if (model.vtime_known)
      check_vtime("after the finish order case");
  endtask

  // ===========================================================================
  // Fill, continued: finish order behind a second landing insertion
  // ===========================================================================
  // A is headed by flow g, then h and h2. The decision of slot s - 5 grants g,
  // whose head status comes back seven cycles after the grant with a new head
  // length, so that its reinsertion x is the primary insertion of slot s - 1.
  // New flow y, between h and x, is the secondary insertion of that slot into
  // A, and the slot's decision grants h. New flow k, between y and x, is
  // planned in slot s while x and y land, with A headed by h2. The search for
  // k then ends in P, ahead of y, so k must wait for y to land and y must be
  // granted first. The late status lets y and k transfer after the grant of g
  // has moved V, so that they take V as the model does.
  localparam int SECOND_HEAD  = 64;
  localparam int SECOND_NEXT  = 384;
  localparam int SECOND_STEP  = 64;
  localparam int SECOND_Y     = 80;
  localparam int SECOND_K     = 160;
  localparam int SECOND_X     = 240;
  localparam int SECOND_DELAY = 7;

`ifdef BENCH_ROW_PROBE
  // Plans of x and y in slot s - 1 and of k in slot s, seen inside the row unit
  task automatic second_probe(longint plan_edge, int g, int y, int k, int h2);
    bit          seen_x;
    bit          seen_y;
    bit          seen_k;
    int          plan_x_index;
    int          decision_index;
    int          plan_y_index;
    int          plan_k_index;
    int          plan_k_flow;
    int          landing_index;
    logic [18:0] landing_head;
    string       outcome;

    // C0 of slot s - 1
    while (cycle < plan_edge - 1)
      wait_cycles(1);
    plan_x_index   = int'(dut.u_row.search_index);
    decision_index = 0;
    for (int e = 0; e < SUMMARY_ENTRIES; e++)
      if (dut.u_row.u_summary.decision_onehot[e])
        decision_index = e;
    seen_x = dut.u_row.phase_c0 && dut.u_row.primary_from_hs && (int'(dut.u_row.primary.flow) == g) &&
             dut.u_row.plan_ok && dut.u_row.decision_take && (decision_index == plan_x_index);

    // C1 of slot s - 1
    wait_cycles(1);
    plan_y_index = int'(dut.u_row.search_index);
    seen_y = dut.u_row.phase_c1 && dut.u_row.front_x_from_hs && (int'(dut.u_row.front_x.flow) == g) &&
             (int'(dut.u_row.secondary.flow) == y) && dut.u_row.secondary_ok && dut.u_row.secondary_same;

    // C0 of slot s
    while (cycle < plan_edge + 2)
      wait_cycles(1);
    plan_k_index  = int'(dut.u_row.search_index);
    plan_k_flow   = dut.u_row.primary.valid ? int'(dut.u_row.primary.flow) : -1;
    landing_index = int'(dut.u_row.back_index_a);
    landing_head  = dut.u_row.u_summary.entry_head[landing_index];
    seen_k = dut.u_row.phase_c0 && (dut.u_row.back_kind == ROW_KIND_INSERT) && (int'(dut.u_row.back_x.flow) == g) &&
             dut.u_row.back_y.valid && (int'(dut.u_row.back_y.flow) == y) && dut.u_row.back_y_same &&
             (landing_index == plan_x_index) && (landing_head == model.finish_tag[h2]) &&
             !dut.u_row.primary_from_hs && (plan_k_flow == k) &&
             (plan_k_index + 1 == landing_index) && dut.u_row.order_hazard && !dut.u_row.plan_ok;
    outcome = "does not hold";
    if (dut.u_row.order_hazard === 1'b1)
      outcome = "holds";

    note($sformatf("row probe: slot s - 1 plans reinsertion %0d into entry %0d and decides in entry %0d, then flow %0d into entry %0d; slot s finds flow %0d in entry %0d while flows %0d and %0d land in entry %0d, whose head is %0d, and %0s it",
                   int'(dut.u_row.front_x.flow), plan_x_index, decision_index, int'(dut.u_row.front_y.flow),
                   plan_y_index, plan_k_flow, plan_k_index, int'(dut.u_row.back_x.flow),
                   int'(dut.u_row.back_y.flow), landing_index, landing_head, outcome));
    if (!(seen_x && seen_y && seen_k))
      fail($sformatf("row probe: second insertion interleaving did not occur in the row unit (slot s - 1 primary %0d, secondary %0d, slot s %0d)",
                     seen_x, seen_y, seen_k));
  endtask
`endif

  task automatic finish_order_second_insertion();
    int          offsets [ORDER_MEMBERS];
    int          members [ORDER_MEMBERS];
    int          g;
    int          h;
    int          h2;
    int          y;
    int          k;
    int          settled;
    int          spare;
    int          grants_before [FLOWS];
    bit          g_fresh;
    bit          built;
    logic [18:0] lead_start;
    logic [18:0] base;
    logic [18:0] head_finish;
    longint      credit_edge;
    longint      plan_edge;
    longint      g_edge;

    for (int i = 0; i < ORDER_MEMBERS; i++)
      offsets[i] = (i == 0) ? 0 : (i == 1) ? SECOND_HEAD : SECOND_NEXT + SECOND_STEP * (i - 2);
    order_sublists(offsets, 2, 1'b0, members, lead_start, base, settled, spare);
    for (int f = 0; f < FLOWS; f++)
      grants_before[f] = granted[f];
    g           = members[0];
    h           = members[1];
    h2          = members[2];
    head_finish = model.finish_tag[h];
    flow_length[g] = length_from(g, model.finish_tag[g], head_finish + 19'(SECOND_X));
    y = take_flow_at_v();
    k = take_flow_at_v();

    // The credit for g reaches the decision enable in C0 of slot s - 5, and
    // its status in C1 of slot s - 2 gives the plan of x in C0 of slot s - 1,
    // which ends at plan_edge. The credit for h reaches that C0, and y and k
    // transfer in C1 of slots s - 3 and s - 2.
    hs_delay_min = SECOND_DELAY;
    hs_delay_max = SECOND_DELAY;
    credit_edge  = edge_ending(1);
    plan_edge    = credit_edge + 8 + SECOND_DELAY + 2;
    while (cycle < credit_edge)
      wait_cycles(1);
    credit_pending += 1;
    while (granted[g] == grants_before[g] && cycle < credit_edge + 40)
      wait_cycles(1);
    g_edge       = gnt_first_edge;
    g_fresh      = gnt_fresh;
    hs_delay_min = 2;
    hs_delay_max = 2;
    enqueue(y, length_for(y, head_finish + 19'(SECOND_Y)), 1'b1, 1, plan_edge - 5);
    enqueue(k, length_for(k, head_finish + 19'(SECOND_K)), 1'b1, 1, plan_edge - 2);
    while (cycle < plan_edge - 5)
      wait_cycles(1);
    credit_pending += 1;
`ifdef BENCH_ROW_PROBE
    second_probe(plan_edge, g, y, k, h2);
`endif
    while (granted[h] == grants_before[h] && cycle < credit_edge + 200)
      wait_cycles(1);

    // Steps at the ports: the grants of g and h, the head status of g and
    // the transfers of y and k
    built = g_fresh && (g_edge == credit_edge + 8) && (port_edge[g] == credit_edge + 8 + SECOND_DELAY) &&
            (port_edge[y] == plan_edge - 5) && (port_edge[k] == plan_edge - 2) && gnt_fresh &&
            (gnt_first_edge == plan_edge + 3) && (granted[h] == grants_before[h] + 1) &&
            (gnt_transfers == settled + 2);
    note($sformatf("second insertion: g %0d first granted at edge %0d in C%0d, its head status at edge %0d in C%0d, y %0d transferred at edge %0d in C%0d, k %0d at edge %0d in C%0d, h %0d first granted at edge %0d in C%0d, %s",
                   g, g_edge, slot_cycle(g_edge), port_edge[g], slot_cycle(port_edge[g]), y, port_edge[y],
                   slot_cycle(port_edge[y]), k, port_edge[k], slot_cycle(port_edge[k]), h, gnt_first_edge,
                   slot_cycle(gnt_first_edge),
                   built ? "so x and y were planned into A as h left it, and k while both landed" : "not as planned"));
    if (!built)
      fail($sformatf("finish order behind a second insertion not built: g granted at edge %0d, its status at %0d, y at %0d, k at %0d, h granted at %0d, planned %0d, %0d, %0d, %0d and %0d",
                     g_edge, port_edge[g], port_edge[y], port_edge[k], gnt_first_edge, credit_edge + 8,
                     credit_edge + 8 + SECOND_DELAY, plan_edge - 5, plan_edge - 2, plan_edge + 3));
    wait_enqueues(100);
    wait_head_status();
    wait_cycles(40);

    // y and k are eligible, x starts ahead of V, and y finishes first
    note($sformatf("second insertion: h finishes at %0d, y at %0d, k at %0d, x at %0d (start %0d), h2 at %0d, V %0d",
                   head_finish, model.finish_tag[y], model.finish_tag[k], model.finish_tag[g], model.start_tag[g],
                   model.finish_tag[h2], model.vtag()));
    if (!(wfq_model::tag_lt(head_finish, model.finish_tag[y]) &&
          wfq_model::tag_lt(model.finish_tag[y], model.finish_tag[k]) &&
          wfq_model::tag_lt(model.finish_tag[k], model.finish_tag[g]) &&
          wfq_model::tag_lt(model.finish_tag[g], model.finish_tag[h2]) && model.stored[g]))
      fail("stimulus of the second insertion case does not order h, y, k, x and h2");
    paced_grants(1);
    if (granted[y] == grants_before[y])
      fail($sformatf("finish order behind a second insertion: flow %0d granted %0s flow %0d with the least finish tag",
                     k, (granted[k] > grants_before[k]) ? "before" : "and not", y));
    paced_grants(1);
    if (granted[k] == grants_before[k])
      fail($sformatf("finish order behind a second insertion: flow %0d not granted after flow %0d", k, y));

    // Drain in finish order
    credit_pending += model.flow_count;
    wait_drained(4000);
    wait_cycles(30);
    check_all_granted();
    check_status_count();
    if (model.vtime_known)
      check_vtime("after the second insertion case");
  endtask

  // ===========================================================================
  // Fill, continued: second insertion into another row, no wait
  // ===========================================================================
  // P holds eight leading flows and B, the second sublist, is headed by a
  // ninth, h, ahead of members at V. The decision of slot s - 3 grants the
  // first member, g, whose head status comes back in C2 of slot s - 2, so its
  // reinsertion y, which starts ahead of V, goes into B as the secondary
  // insertion of slot s - 1. Its primary x, a leading flow back with its last
  // finish tag, goes into P. New flow k, between y and the second member, is
  // planned into B in slot s while x and y land. B's head h is at or before
  // k, so k must not wait, and the decision of slot s + 2 must grant it.
  localparam int OTHER_Y    = 50;
  localparam int OTHER_K    = 150;
  localparam int OTHER_NEXT = 300;

`ifdef BENCH_ROW_PROBE
  // Plans of x and y in slot s - 1 and of k in slot s, seen inside the row unit
  task automatic other_row_probe(longint k_edge, int x, int y, int k);
    bit seen_x;
    bit seen_y;
    bit seen_k;
    int plan_x_index;
    int plan_y_index;
    int plan_k_index;
    int plan_k_flow;

    // C0 of slot s - 1
    while (cycle < k_edge + 1)
      wait_cycles(1);
    plan_x_index = int'(dut.u_row.search_index);
    seen_x = dut.u_row.phase_c0 && !dut.u_row.primary_from_hs && (int'(dut.u_row.primary.flow) == x) &&
             dut.u_row.plan_ok && (plan_x_index == 0);

    // C1 of slot s - 1
    wait_cycles(1);
    plan_y_index = int'(dut.u_row.search_index);
    seen_y = dut.u_row.phase_c1 && (int'(dut.u_row.front_x.flow) == x) && dut.u_row.secondary_from_hs &&
             (int'(dut.u_row.secondary.flow) == y) && dut.u_row.secondary_ok && !dut.u_row.secondary_same &&
             (plan_y_index == 1);

    // C0 of slot s
    while (cycle < k_edge + 4)
      wait_cycles(1);
    plan_k_index = int'(dut.u_row.search_index);
    plan_k_flow  = dut.u_row.primary.valid ? int'(dut.u_row.primary.flow) : -1;
    seen_k = dut.u_row.phase_c0 && (dut.u_row.back_kind == ROW_KIND_INSERT) && (int'(dut.u_row.back_x.flow) == x) &&
             dut.u_row.back_y.valid && (int'(dut.u_row.back_y.flow) == y) && !dut.u_row.back_y_same &&
             (int'(dut.u_row.back_index_b) == 1) && !dut.u_row.primary_from_hs && (plan_k_flow == k) &&
             (plan_k_index == 1) && dut.u_row.queue_le_b && !dut.u_row.order_hazard && dut.u_row.plan_ok;

    note($sformatf("row probe: slot s - 1 plans flow %0d into entry %0d and reinsertion %0d into entry %0d; slot s plans flow %0d into entry %0d while they land, order check %0s",
                   x, plan_x_index, y, plan_y_index, plan_k_flow, plan_k_index,
                   (dut.u_row.order_hazard === 1'b0) ? "clear" : "set"));
    if (!(seen_x && seen_y && seen_k))
      fail($sformatf("row probe: interleaving with a second insertion into another row did not occur (slot s - 1 primary %0d, secondary %0d, slot s %0d)",
                     seen_x, seen_y, seen_k));
  endtask
`endif

  task automatic other_row_no_wait();
    int          offsets [ORDER_MEMBERS];
    int          members [ORDER_MEMBERS];
    int          g;
    int          x;
    int          k;
    int          settled;
    int          grants_before [FLOWS];
    bit          g_fresh;
    bit          built;
    logic [18:0] lead_start;
    logic [18:0] base;
    longint      credit_edge;
    longint      k_edge;
    longint      g_edge;

    for (int i = 0; i < ORDER_MEMBERS; i++)
      offsets[i] = (i == 0) ? 0 : OTHER_NEXT + ORDER_SPACING * (i - 1);
    order_sublists(offsets, 2, 1'b1, members, lead_start, base, settled, x);
    for (int f = 0; f < FLOWS; f++)
      grants_before[f] = granted[f];
    g = members[0];
    flow_length[g] = length_from(g, model.finish_tag[g], base + 19'(OTHER_Y));
    k = take_flow_at_v();

    // The credit for g reaches the decision enable in C0 of slot s - 3. x
    // transfers in C1 of slot s - 3 and k in C1 of slot s - 2, which ends at
    // k_edge. The second credit reaches the decision enable in C0 of slot
    // s + 2, the first slot after k lands.
    credit_edge = edge_ending(1);
    k_edge      = credit_edge + 9;
    enqueue(x, length_for(x, lead_start + 19'(ORDER_GAP + ORDER_SPACING * 3 + ORDER_SPACING / 2)), 1'b1, 1,
            k_edge - 3);
    enqueue(k, length_for(k, base + 19'(OTHER_K)), 1'b1, 1, k_edge);
    while (cycle < credit_edge)
      wait_cycles(1);
    credit_pending += 1;
    while (granted[g] == grants_before[g] && cycle < credit_edge + 40)
      wait_cycles(1);
    g_edge  = gnt_first_edge;
    g_fresh = gnt_fresh;
`ifdef BENCH_ROW_PROBE
    other_row_probe(k_edge, x, g, k);
`endif
    while (cycle < k_edge + 6)
      wait_cycles(1);
    credit_pending += 1;
    while (granted[k] == grants_before[k] && cycle < k_edge + 60)
      wait_cycles(1);

    // Steps at the ports: the grants of g and k, the head status of g and
    // the transfers of x and k
    built = g_fresh && (g_edge == k_edge - 1) && (port_edge[g] == k_edge + 1) && (port_edge[x] == k_edge - 3) &&
            (port_edge[k] == k_edge) && gnt_fresh && (gnt_first_edge == k_edge + 14) &&
            (granted[k] == grants_before[k] + 1) && (gnt_transfers == settled + 2);
    note($sformatf("other row: g %0d first granted at edge %0d in C%0d, its head status at edge %0d in C%0d, x %0d transferred at edge %0d in C%0d, k %0d at edge %0d in C%0d and first granted at edge %0d in C%0d, %s",
                   g, g_edge, slot_cycle(g_edge), port_edge[g], slot_cycle(port_edge[g]), x, port_edge[x],
                   slot_cycle(port_edge[x]), k, port_edge[k], slot_cycle(port_edge[k]), gnt_first_edge,
                   slot_cycle(gnt_first_edge),
                   built ? "so k was planned into B as y landed there and decided in the first slot after its landing"
                         : "not as planned"));
    if (!built)
      fail($sformatf("order check against another row not built: g granted at edge %0d, its status at %0d, x at %0d, k at %0d, k granted at %0d, planned %0d, %0d, %0d, %0d and %0d",
                     g_edge, port_edge[g], port_edge[x], port_edge[k], gnt_first_edge, k_edge - 1, k_edge + 1,
                     k_edge - 3, k_edge, k_edge + 14));
    wait_enqueues(100);
    wait_head_status();
    wait_cycles(40);

    // y and x start ahead of V, k is eligible and finishes after y
    note($sformatf("other row: y finishes at %0d (start %0d), k at %0d, x at %0d (start %0d), the second member at %0d, V %0d",
                   model.finish_tag[g], model.start_tag[g], model.finish_tag[k], model.finish_tag[x], model.start_tag[x],
                   model.finish_tag[members[1]], model.vtag()));
    if (!(model.stored[g] && model.stored[x] && wfq_model::tag_lt(model.vtag(), model.start_tag[g]) &&
          wfq_model::tag_lt(model.vtag(), model.start_tag[x]) &&
          wfq_model::tag_lt(model.finish_tag[g], model.finish_tag[k]) &&
          wfq_model::tag_lt(model.finish_tag[k], model.finish_tag[members[1]])))
      fail("stimulus of the other-row case does not order y, k and the second member");

    // Drain in finish order
    credit_pending += model.flow_count;
    wait_drained(4000);
    wait_cycles(30);
    check_all_granted();
    check_status_count();
    if (model.vtime_known)
      check_vtime("after the other-row case");
  endtask

  // ===========================================================================
  // Fill, continued: finish order behind a second insertion into another row
  // ===========================================================================
  // Close to V: P holds six leading flows whose last finish tags lie 24 units
  // ahead of V, behind flows g and k of share 1, and B, the second sublist,
  // holds flows at V headed by h and h2. The decisions of slots s - 4 and
  // s - 3 grant g and k, whose statuses come back in C2 of slot s - 2 and C1
  // of slot s - 1 with new head lengths, so that both reinsertions start at V
  // after both grants. Reinsertion y of g goes into B as the secondary
  // insertion of slot s - 1, whose primary x, a leading flow, goes into P, and
  // whose decision grants h. The reinsertion of k, which finishes between y
  // and h2, reaches the row unit behind y and is searched in C1 of slot s
  // while x and y land, with B headed by h2. Its search then ends in P, ahead
  // of y, so it must wait for y to land, and y must be granted first.
  localparam int HELD_LEADS   = 6;
  localparam int HELD_LEAD    = 3;
  localparam int HELD_G       = 1024;
  localparam int HELD_K       = 1280;
  localparam int HELD_H       = 96;
  localparam int HELD_H2      = 200;
  localparam int HELD_MEMBERS = 10;
  localparam int HELD_Y_STEP  = 100;
  localparam int HELD_K_STEP  = 110;

`ifdef BENCH_ROW_PROBE
  // Plans of x and y and the decision of slot s - 1, then the search for k's
  // reinsertion in C1 of slot s, seen inside the row unit
  task automatic held_probe(longint k_edge, int x, int g, int k, int h, int h2);
    bit seen_x;
    bit seen_y;
    bit seen_k;
    int plan_x_index;
    int decision_index;
    int plan_y_index;
    int plan_k_index;

    // C0 of slot s - 1
    while (cycle < k_edge - 2)
      wait_cycles(1);
    plan_x_index   = int'(dut.u_row.search_index);
    decision_index = -1;
    for (int e = 0; e < SUMMARY_ENTRIES; e++)
      if (dut.u_row.u_summary.decision_onehot[e])
        decision_index = e;
    seen_x = dut.u_row.phase_c0 && !dut.u_row.primary_from_hs && (int'(dut.u_row.primary.flow) == x) &&
             dut.u_row.plan_ok && (plan_x_index == 0) && dut.u_row.decision_take && (decision_index == 1);

    // C1 of slot s - 1
    wait_cycles(1);
    plan_y_index = int'(dut.u_row.search_index);
    seen_y = dut.u_row.phase_c1 && (int'(dut.u_row.front_x.flow) == x) && dut.u_row.secondary_from_hs &&
             (int'(dut.u_row.secondary.flow) == g) && dut.u_row.secondary_ok && !dut.u_row.secondary_same &&
             (plan_y_index == 1);

    // C1 of slot s
    while (cycle < k_edge + 2)
      wait_cycles(1);
    plan_k_index = int'(dut.u_row.search_index);
    seen_k = dut.u_row.phase_c1 && (dut.u_row.back_kind == ROW_KIND_INSERT) && (int'(dut.u_row.back_x.flow) == x) &&
             dut.u_row.back_y.valid && (int'(dut.u_row.back_y.flow) == g) && !dut.u_row.back_y_same &&
             (int'(dut.u_row.back_index_b) == 1) && dut.u_row.secondary_from_hs &&
             (int'(dut.u_row.secondary.flow) == k) && (plan_k_index == 0) &&
             (dut.u_row.u_summary.entry_head[1] == model.finish_tag[h2]) && !dut.u_row.hs_le_b &&
             dut.u_row.order_hazard && !dut.u_row.secondary_ok;

    note($sformatf("row probe: slot s - 1 plans flow %0d into entry %0d, decides in entry %0d and plans reinsertion %0d into entry %0d; C1 of slot s finds reinsertion %0d in entry %0d while B is headed by %0d, order check %0s",
                   x, plan_x_index, decision_index, g, plan_y_index, k, plan_k_index,
                   dut.u_row.u_summary.entry_head[1], (dut.u_row.order_hazard === 1'b1) ? "set" : "clear"));
    if (!(seen_x && seen_y && seen_k))
      fail($sformatf("row probe: order check against another row did not fire as planned (slot s - 1 primary %0d, secondary %0d, slot s %0d)",
                     seen_x, seen_y, seen_k));
  endtask
`endif

  task automatic finish_order_other_row();
    int          reference;
    int          anchor;
    int          x;
    int          g;
    int          k;
    int          h;
    int          h2;
    int          leads [HELD_LEADS];
    int          members [HELD_MEMBERS];
    int          first;
    int          settled;
    int          grants_before [FLOWS];
    bit          g_fresh;
    bit          built;
    logic [18:0] start;
    logic [18:0] lead_start;
    longint      credit_edge;
    longint      k_edge;
    longint      g_edge;
    longint      k_grant_edge;
    longint      h_edge;

    burn_credits(1000, 1023);
    resync_vtime();
    check_mode   = CHECK_EXACT;
    hs_delay_min = 2;
    hs_delay_max = 2;
    for (int f = 0; f < FLOWS; f++) begin
      bound_taken[f] = 1'b0;
      flow_length[f] = 0;
    end

    // Slot phase from a grant that finds the grant queue empty
    reference = take_flow_at_v();
    enqueue(reference, 64);
    wait_enqueues(100);
    wait_cycles(30);
    paced_grants(1);
    if (!gnt_fresh)
      fail("reference grant of the held reinsertion case found the grant queue busy");
    slot_reference = gnt_first_edge;
    wait_drained(200);
    wait_cycles(20);

    // Leading flows and x granted once from V, with the anchor holding V back
    anchor = take_reset_weight_at_v();
    enqueue(anchor, 16383);
    foreach (leads[i]) begin
      leads[i] = take_reset_weight_at_v();
      enqueue(leads[i], HELD_LEAD);
    end
    x = take_reset_weight_at_v();
    enqueue(x, HELD_LEAD);
    wait_enqueues(400);
    wait_cycles(60);
    first = int'(gnt_transfers);
    credit_pending += HELD_LEADS + 1;
    while (gnt_transfers < first + HELD_LEADS + 1 && cycle < cycle_limit)
      wait_cycles(1);
    wait_head_status();
    wait_cycles(30);
    lead_start = model.enqueue_start(leads[0]);
    start      = model.vtag();

    // P behind g and k, then B. The seventeenth flow splits the row into 8 and 9.
    g = take_flow_at_v();
    k = take_flow_at_v();
    set_weight(g, 4);
    set_weight(k, 4);
    enqueue(g, HELD_G, 1'b1, 2);
    enqueue(k, HELD_K, 1'b1, 2);
    foreach (leads[i])
      enqueue_at(leads[i], lead_start + 19'(8 * (i + 1)));
    h  = take_reset_weight_at_v();
    h2 = take_reset_weight_at_v();
    enqueue_at(h, start + 19'(HELD_H));
    enqueue_at(h2, start + 19'(HELD_H2));
    foreach (members[i]) begin
      members[i] = take_reset_weight_at_v();
      enqueue_at(members[i], start + 19'(HELD_H2 + 8 * (i + 1)));
    end
    wait_enqueues(400);
    wait_cycles(60);
    check_status_count();
    settled = int'(gnt_transfers);
    for (int f = 0; f < FLOWS; f++)
      grants_before[f] = granted[f];
    flow_length[g] = 128 * HELD_Y_STEP;
    flow_length[k] = 128 * HELD_K_STEP;

    // Two credits reach the decision enable in C0 of slots s - 4 and s - 3,
    // and the third in C0 of slot s - 1. x transfers in C1 of slot s - 3. The
    // status of k transfers in C1 of slot s - 1, which ends at k_edge.
    credit_edge = edge_ending(1);
    k_edge      = credit_edge + 15;
    enqueue(x, length_for(x, lead_start + 19'(24)), 1'b1, 1, k_edge - 6);
    hs_delay_min = 5;
    hs_delay_max = 5;
    while (cycle < credit_edge)
      wait_cycles(1);
    credit_pending += 2;
    while (granted[g] == grants_before[g] && cycle < credit_edge + 40)
      wait_cycles(1);
    g_edge       = gnt_first_edge;
    g_fresh      = gnt_fresh;
    hs_delay_min = 4;
    hs_delay_max = 4;
    while (cycle < k_edge - 6)
      wait_cycles(1);
    credit_pending += 1;
    while (granted[k] == grants_before[k] && cycle < credit_edge + 40)
      wait_cycles(1);
    k_grant_edge = gnt_first_edge;
    hs_delay_min = 2;
    hs_delay_max = 2;
`ifdef BENCH_ROW_PROBE
    held_probe(k_edge, x, g, k, h, h2);
`endif
    while (granted[h] == grants_before[h] && cycle < k_edge + 40)
      wait_cycles(1);
    h_edge = gnt_first_edge;

    // Steps at the ports: the grants of g, k and h, the statuses of g and k
    // and the transfer of x
    built = g_fresh && (g_edge == k_edge - 7) && (k_grant_edge == k_edge - 4) && (h_edge == k_edge + 2) &&
            (port_edge[g] == k_edge - 2) && (port_edge[k] == k_edge) && (port_edge[x] == k_edge - 6) &&
            (gnt_transfers == settled + 3);
    note($sformatf("held reinsertion: g %0d first granted at edge %0d in C%0d and k %0d at edge %0d in C%0d, their statuses at edges %0d in C%0d and %0d in C%0d, x %0d transferred at edge %0d in C%0d, h %0d first granted at edge %0d in C%0d, %s",
                   g, g_edge, slot_cycle(g_edge), k, k_grant_edge, slot_cycle(k_grant_edge), port_edge[g],
                   slot_cycle(port_edge[g]), port_edge[k], slot_cycle(port_edge[k]), x, port_edge[x],
                   slot_cycle(port_edge[x]), h, h_edge, slot_cycle(h_edge),
                   built ? "so y went into B as h left it, and k's reinsertion was planned while y landed"
                         : "not as planned"));
    if (!built)
      fail($sformatf("finish order behind a second insertion into another row not built: g granted at edge %0d, k at %0d, h at %0d, statuses at %0d and %0d, x at %0d, planned %0d, %0d, %0d, %0d, %0d and %0d",
                     g_edge, k_grant_edge, h_edge, port_edge[g], port_edge[k], port_edge[x], k_edge - 7, k_edge - 4,
                     k_edge + 2, k_edge - 2, k_edge, k_edge - 6));
    wait_enqueues(100);
    wait_head_status();
    wait_cycles(40);

    // Both reinsertions start at V and are eligible, P is not, y finishes first
    note($sformatf("held reinsertion: y finishes at %0d and k at %0d, both from %0d, h2 at %0d, P starts at %0d, V %0d",
                   model.finish_tag[g], model.finish_tag[k], model.start_tag[g], model.finish_tag[h2], lead_start,
                   model.vtag()));
    if (!(model.stored[g] && model.stored[k] && model.start_tag[g] == model.start_tag[k] &&
          wfq_model::tag_le(model.start_tag[g], model.vtag()) && wfq_model::tag_lt(model.vtag(), lead_start) &&
          wfq_model::tag_lt(model.finish_tag[h], model.finish_tag[g]) &&
          wfq_model::tag_lt(model.finish_tag[g], model.finish_tag[k]) &&
          wfq_model::tag_lt(model.finish_tag[k], model.finish_tag[h2])))
      fail("stimulus of the held reinsertion case does not order h, y, k and h2");
    paced_grants(1);
    if (granted[g] != grants_before[g] + 2)
      fail($sformatf("finish order behind a second insertion into another row: flow %0d granted %0s flow %0d with the least finish tag",
                     k, (granted[k] == grants_before[k] + 2) ? "before" : "and not", g));

    // Drain in finish order
    credit_pending += model.flow_count;
    wait_drained(4000);
    wait_cycles(30);
    check_all_granted();
    check_status_count();
    if (model.vtime_known)
      check_vtime("after the held reinsertion case");
  endtask

  // ===========================================================================
  // Fill, continued: order check on finish tags three bands ahead of V
  // ===========================================================================
  // P holds eight flows that start just ahead of V, and A, the second
  // sublist, flows g and h at V with near the largest increment, then eight
  // tail flows, the first of them h2, that start from last finish tags
  // written through CTX_HIGH and finish after all others. New flow x starts
  // from g's finish tag and is planned into A in slot s - 1, whose decision
  // grants h, so A's head is h2 while x lands. The decision of slot s - 3
  // grants g, whose status comes back in C0 of slot s - 1, so its reinsertion
  // y, which starts with x and finishes between x and h2, is searched in C0
  // of slot s. x and y then lie three or more bands ahead of V, where the
  // order of x before y comes from the modular compare. y's search ends in
  // P, so it must wait for x, and x must be granted first once both are
  // eligible.
  localparam int FAR_ORDER_LEADS = 8;
  localparam int FAR_ORDER_TAILS = 8;
  localparam int FAR_ORDER_G     = 130000;
  localparam int FAR_ORDER_H     = 130500;
  localparam int FAR_ORDER_AHEAD = 500;
  localparam int FAR_ORDER_P     = 1000;
  localparam int FAR_ORDER_X     = 70000;
  localparam int FAR_ORDER_Y     = 75000;
  localparam int FAR_ORDER_TAIL  = 80000;
  localparam int FAR_ORDER_LEAD  = 130905;
  localparam int FAR_ORDER_RECIP = 4095;

`ifdef BENCH_ROW_PROBE
  // Plan of x and the decision of slot s - 1, then the search for y in C0 of
  // slot s, seen inside the row unit
  task automatic far_order_probe(longint k_edge, int x, int g);
    bit seen_x;
    bit seen_y;
    int plan_x_index;
    int decision_index;
    int plan_y_index;

    // C0 of slot s - 1
    while (cycle < k_edge + 1)
      wait_cycles(1);
    plan_x_index   = int'(dut.u_row.search_index);
    decision_index = -1;
    for (int e = 0; e < SUMMARY_ENTRIES; e++)
      if (dut.u_row.u_summary.decision_onehot[e])
        decision_index = e;
    seen_x = dut.u_row.phase_c0 && !dut.u_row.primary_from_hs && (int'(dut.u_row.primary.flow) == x) &&
             dut.u_row.plan_ok && (plan_x_index == 1) && dut.u_row.decision_take && (decision_index == 1);

    // C0 of slot s
    while (cycle < k_edge + 4)
      wait_cycles(1);
    plan_y_index = int'(dut.u_row.search_index);
    seen_y = dut.u_row.phase_c0 && (dut.u_row.back_kind == ROW_KIND_INSERT) && (int'(dut.u_row.back_x.flow) == x) &&
             (int'(dut.u_row.back_index_a) == 1) && dut.u_row.primary_from_hs && (int'(dut.u_row.primary.flow) == g) &&
             (plan_y_index == 0) && !dut.u_row.hs_le_a && dut.u_row.x_le_hs && dut.u_row.order_hazard &&
             !dut.u_row.plan_ok;

    note($sformatf("row probe: slot s - 1 plans flow %0d into entry %0d and decides in entry %0d; slot s finds reinsertion %0d in entry %0d while flow %0d lands, order check %0s",
                   x, plan_x_index, decision_index, g, plan_y_index, x,
                   (dut.u_row.order_hazard === 1'b1) ? "set" : "clear"));
    if (!(seen_x && seen_y))
      fail($sformatf("row probe: order check on far finish tags did not fire as planned (slot s - 1 %0d, slot s %0d)",
                     seen_x, seen_y));
  endtask
`endif

  task automatic far_order_check();
    int          reference;
    int          x;
    int          g;
    int          h;
    int          leads [FAR_ORDER_LEADS];
    int          tails [FAR_ORDER_TAILS];
    int          first;
    int          settled;
    int          grants_before [FLOWS];
    bit          g_fresh;
    bit          built;
    logic [2:0]  x_band;
    logic [2:0]  y_band;
    logic [18:0] start;
    logic [18:0] g_finish;
    logic [18:0] tail_tag;
    logic [30:0] body;
    longint      credit_edge;
    longint      k_edge;
    longint      g_edge;
    longint      h_edge;

    burn_credits(1000, 1023);
    resync_vtime();
    check_mode   = CHECK_EXACT;
    hs_delay_min = 2;
    hs_delay_max = 2;
    for (int f = 0; f < FLOWS; f++) begin
      bound_taken[f] = 1'b0;
      flow_length[f] = 0;
    end

    // Slot phase from a grant that finds the grant queue empty
    reference = take_flow_at_v();
    enqueue(reference, 64);
    wait_enqueues(100);
    wait_cycles(30);
    paced_grants(1);
    if (!gnt_fresh)
      fail("reference grant of the far order case found the grant queue busy");
    slot_reference = gnt_first_edge;
    wait_drained(200);
    wait_cycles(20);

    // P's flows, x and the tail flows granted once from V, which restarts
    // their ages
    foreach (leads[i]) begin
      leads[i] = take_reset_weight_at_v();
      enqueue(leads[i], 64);
    end
    x = take_reset_weight_at_v();
    enqueue(x, 64);
    foreach (tails[i]) begin
      tails[i] = take_reset_weight_at_v();
      enqueue(tails[i], 64);
    end
    wait_enqueues(400);
    wait_cycles(60);
    first = int'(gnt_transfers);
    credit_pending += FAR_ORDER_LEADS + FAR_ORDER_TAILS + 1;
    while (gnt_transfers < first + FAR_ORDER_LEADS + FAR_ORDER_TAILS + 1 && cycle < cycle_limit)
      wait_cycles(1);
    wait_head_status();
    wait_cycles(30);
    resync_vtime();
    start = model.vtag();

    // g and h at V first, which holds V while P's flows, which start ahead
    // of it, are stored
    g = take_reset_weight_at_v();
    h = take_reset_weight_at_v();
    enqueue_at(g, start + 19'(FAR_ORDER_G), 2);
    wait_enqueues(100);
    wait_cycles(12);
    enqueue_at(h, start + 19'(FAR_ORDER_H));
    wait_enqueues(100);
    wait_cycles(12);
    g_finish = model.finish_tag[g];

    // Last finish tags: P's flows just ahead of V, x at g's finish tag, the
    // tail flows as far ahead of V as the register allows
    body = {start + 19'(FAR_ORDER_AHEAD), 12'(FAR_ORDER_RECIP)};
    foreach (leads[i]) begin
      ring_write(16'h2004 + 16'(8 * leads[i]), {^body, body});
      model.raw_high_write(leads[i], {^body, body});
    end
    body = {g_finish, 12'(FAR_ORDER_RECIP)};
    ring_write(16'h2004 + 16'(8 * x), {^body, body});
    model.raw_high_write(x, {^body, body});
    tail_tag = start + 19'(FAR_ORDER_LEAD);
    body     = {tail_tag, 12'(FAR_ORDER_RECIP)};
    foreach (tails[i]) begin
      ring_write(16'h2004 + 16'(8 * tails[i]), {^body, body});
      model.raw_high_write(tails[i], {^body, body});
    end
    if (model.vtag() != start)
      fail("V moved while the far order case was built");

    // P, then the rest of A, whose seventeenth flow splits the row into 8
    // and 9
    foreach (leads[i])
      enqueue_at(leads[i], start + 19'(FAR_ORDER_P + ORDER_SPACING * i));
    wait_enqueues(400);
    wait_cycles(60);
    foreach (tails[i]) begin
      enqueue_at(tails[i], g_finish + 19'(FAR_ORDER_TAIL + ORDER_SPACING * i));
      wait_enqueues(100);
      wait_cycles(12);
    end
    wait_cycles(60);
    check_status_count();
    settled = int'(gnt_transfers);
    for (int f = 0; f < FLOWS; f++)
      grants_before[f] = granted[f];
    flow_length[g] = length_from(g, g_finish, g_finish + 19'(FAR_ORDER_Y));

    // The first credit reaches the decision enable in C0 of slot s - 3 and
    // the second in C0 of slot s - 1. x transfers in C1 of slot s - 3, and C1
    // of slot s - 2 ends at k_edge.
    credit_edge = edge_ending(1);
    k_edge      = credit_edge + 9;
    enqueue(x, length_from(x, g_finish, g_finish + 19'(FAR_ORDER_X)), 1'b1, 1, k_edge - 3);
    hs_delay_min = 3;
    hs_delay_max = 3;
    while (cycle < credit_edge)
      wait_cycles(1);
    credit_pending += 1;
    while (cycle < k_edge - 3)
      wait_cycles(1);
    credit_pending += 1;
    while (granted[g] == grants_before[g] && cycle < credit_edge + 40)
      wait_cycles(1);
    g_edge  = gnt_first_edge;
    g_fresh = gnt_fresh;
`ifdef BENCH_ROW_PROBE
    far_order_probe(k_edge, x, g);
`endif
    while (granted[h] == grants_before[h] && cycle < k_edge + 40)
      wait_cycles(1);
    h_edge       = gnt_first_edge;
    hs_delay_min = 2;
    hs_delay_max = 2;

    // Steps at the ports: the grants of g and h, the status of g and the
    // transfer of x
    built = g_fresh && (g_edge == k_edge - 1) && (h_edge == k_edge + 5) && (port_edge[g] == k_edge + 2) &&
            (port_edge[x] == k_edge - 3) && (gnt_transfers == settled + 2);
    note($sformatf("far order: g %0d first granted at edge %0d in C%0d, its status at edge %0d in C%0d, x %0d transferred at edge %0d in C%0d, h %0d first granted at edge %0d in C%0d, %s",
                   g, g_edge, slot_cycle(g_edge), port_edge[g], slot_cycle(port_edge[g]), x, port_edge[x],
                   slot_cycle(port_edge[x]), h, h_edge, slot_cycle(h_edge),
                   built ? "so y was searched while x landed in A and h had left it" : "not as planned"));
    if (!built)
      fail($sformatf("far order case not built: g granted at edge %0d, its status at %0d, x at %0d, h granted at %0d, planned %0d, %0d, %0d and %0d",
                     g_edge, port_edge[g], port_edge[x], h_edge, k_edge - 1, k_edge + 2, k_edge - 3, k_edge + 5));
    wait_enqueues(100);
    wait_head_status();
    wait_cycles(40);

    // x and y start together, three or more bands ahead of V, and h2 follows
    x_band = model.finish_tag[x][18:16] - model.vtag()[18:16];
    y_band = model.finish_tag[g][18:16] - model.vtag()[18:16];
    note($sformatf("far order: x finishes at %0d in band %0d and y at %0d in band %0d, both from %0d, h2 at %0d, V %0d",
                   model.finish_tag[x], x_band, model.finish_tag[g], y_band, model.start_tag[x],
                   model.finish_tag[tails[0]], model.vtag()));
    if (!(model.stored[x] && model.stored[g] && model.start_tag[x] == model.start_tag[g] &&
          x_band >= 3'd3 && x_band <= 3'd5 && y_band >= 3'd3 && y_band <= 3'd5 &&
          wfq_model::tag_lt(model.finish_tag[x], model.finish_tag[g]) &&
          wfq_model::tag_lt(model.finish_tag[g], model.finish_tag[tails[0]])))
      fail("stimulus of the far order case does not order x, y and h2 three bands ahead of V");

    // P in finish order, then x ahead of y
    paced_grants(FAR_ORDER_LEADS + 1);
    if (granted[x] != grants_before[x] + 1 || granted[g] != grants_before[g] + 1)
      fail($sformatf("far order: flow %0d granted %0s flow %0d with the least finish tag", g,
                     (granted[g] > grants_before[g] + 1) ? "before" : "and not", x));

    // Drain in finish order
    credit_pending += model.flow_count;
    wait_drained(4000);
    wait_cycles(30);
    check_all_granted();
    check_status_count();
    if (model.vtime_known)
      check_vtime("after the far order case");
  endtask

  // ===========================================================================
  // Run 4: few flows, grant-to-eligible loop
  // ===========================================================================
  task automatic test_few_flows();
    int loop_slots;
    int delay;
    int count;
    int window;
    longint start_grants;
    longint rate;
    longint floor_rate;
    int base;

    // Loop: grant seen 4 cycles after C0, head status after the delay,
    // eligible within the latency limit, next C0 on a slot boundary.
    check_mode  = CHECK_NONE;
    credit_auto = 1'b1;
    window = 360;

    for (int pass = 0; pass < 9; pass++) begin
      // Head status one cycle after the grant for 1 to 5 flows, eight cycles after for 5 to 7
      delay = (pass < 5) ? 1 : 8;
      count = (pass < 5) ? pass + 1 : pass;
      // The entry is written at the first slot end 6 edges after the head status, which
      // transfers at edge 4 + delay counting the decision's C0 as cycle 0
      loop_slots   = (4 + delay + 6 + 2) / 3;
      hs_delay_min = delay;
      hs_delay_max = delay;
      base = 20 * (pass + 1);
      for (int i = 0; i < count; i++) begin
        flow_length[base + i] = 256;
        enqueue(base + i, 256, 1'b1, 100000);
      end
      wait_enqueues(200);
      wait_cycles(45);
      for (int i = 0; i < count; i++)
        max_interval[base + i] = 0;
      start_grants = gnt_transfers;
      wait_cycles(window);
      rate       = (gnt_transfers - start_grants) * 1000 / window;
      floor_rate = (count >= loop_slots) ? RATE_TARGET : (1000 * count) / (3 * loop_slots) - 3;
      note($sformatf("%0d flows, status after %0d cycles, loop %0d slots: %0d grants per kcycle (at least %0d)",
                     count, delay, loop_slots, rate, floor_rate));
      if (rate < floor_rate)
        fail($sformatf("%0d backlogged flows give %0d grants per kcycle, expected at least %0d",
                       count, rate, floor_rate));
      for (int i = 0; i < count; i++)
        if (max_interval[base + i] > 3 * ((count > loop_slots) ? count : loop_slots) + 3)
          fail($sformatf("flow %0d of %0d waited %0d cycles between grants", base + i, count,
                         max_interval[base + i]));
      for (int i = 0; i < count; i++)
        truncate(base + i);
      wait_drained(400);
    end

    // Weights below the port rate, paced and exact
    burn_credits(600, 700);
    resync_vtime();
    set_weight(300, 16);
    set_weight(301, 40);
    set_weight(302, 400);
    check_register(16'h1000 + 16'(4 * 301), 32'd40, 32'h0000_0FFF, "WEIGHT of flow 301");
    check_mode = CHECK_EXACT;
    flow_length[300] = 1500;
    flow_length[301] = 1500;
    flow_length[302] = 1500;
    enqueue(300, 1500, 1'b1, 30);
    enqueue(301, 1500, 1'b1, 30);
    enqueue(302, 1500, 1'b1, 30);
    wait_enqueues(200);
    wait_cycles(30);
    paced_grants(36);
    check_vtime("after paced grants to weighted flows");

    // Same flows at full rate: each within the loop of three flows
    check_mode  = CHECK_NONE;
    credit_auto = 1'b1;
    for (int f = 300; f < 303; f++)
      max_interval[f] = 0;
    wait_cycles(300);
    for (int f = 300; f < 303; f++)
      if (max_interval[f] > 3 * loop_slots + 6)
        note($sformatf("weighted flow %0d waited %0d cycles between grants", f, max_interval[f]));
    for (int f = 300; f < 303; f++)
      truncate(f);
    wait_drained(600);
    wait_cycles(20);
    check_all_granted();
  endtask

  // ===========================================================================
  // Run 5: deep flows with new arrivals
  // ===========================================================================
  task automatic test_deep_flows();
    longint grants_rate;
    longint enqueues_rate;
    int     newcomer;
    longint first_count;
    int     position;

    check_mode   = CHECK_RELAXED;
    hs_delay_min = 1;
    hs_delay_max = 8;
    // New flows first, so that settled flows at V hold the floor from the start
    auto_flow_low  = 0;
    auto_flow_high = 900;
    auto_len_min   = 1;
    auto_len_max   = 16383;
    // Below capacity, as in the workload
    auto_limit     = CAPACITY - 32;
    auto_enq       = 1'b1;
    while (model.flow_count < 150 && cycle < cycle_limit)
      wait_cycles(1);
    auto_enq = 1'b0;
    for (int f = 0; f < 24; f++)
      enqueue(1000 + f - 24, random_range(64, 16383), 1'b1, 100000);
    wait_enqueues(200);
    auto_enq = 1'b1;
    wait_cycles(settle_cycles);
    credit_auto = 1'b1;
    wait_cycles(300);
    window_cycles = 0;
    window_enq    = 0;
    window_gnt    = 0;
    window_on     = 1'b1;
    wait_cycles(3000);
    window_on     = 1'b0;
    grants_rate   = window_gnt * 1000 / window_cycles;
    enqueues_rate = window_enq * 1000 / window_cycles;
    $display("FIGURE deep_grants_per_kcycle %0d", grants_rate);
    $display("FIGURE deep_enqueues_per_kcycle %0d", enqueues_rate);
    note($sformatf("window %0d cycles: %0d grants, %0d enqueues, %0d flows backlogged",
                   window_cycles, window_gnt, window_enq, model.flow_count));
    if (grants_rate < RATE_TARGET)
      fail($sformatf("grant rate %0d per kcycle below %0d with deep flows", grants_rate, RATE_TARGET));
    if (enqueues_rate < RATE_TARGET)
      fail($sformatf("enqueue rate %0d per kcycle below %0d with deep flows", enqueues_rate, RATE_TARGET));
    auto_enq = 1'b0;
    for (int f = 0; f < 24; f++)
      truncate(1000 + f - 24);
    wait_drained(8000);

    // A new flow among deep flows, paced and exact
    burn_credits(880, 899);
    resync_vtime();
    check_mode = CHECK_EXACT;
    for (int f = 0; f < 8; f++) begin
      flow_length[940 + f] = 3000 + 500 * f;
      enqueue(940 + f, 3000 + 500 * f, 1'b1, 40);
    end
    wait_enqueues(200);
    wait_cycles(30);
    paced_grants(12);
    newcomer = 960;
    enqueue(newcomer, 700);
    wait_enqueues(100);
    wait_cycles(30);
    first_count = gnt_transfers;
    while (granted[newcomer] == 0 && gnt_transfers < first_count + 40 && errors < 20)
      paced_grants(1);
    position = int'(gnt_transfers - first_count);
    note($sformatf("new flow %0d granted at position %0d after joining 8 deep flows", newcomer, position));
    if (granted[newcomer] == 0)
      fail("new flow never granted among deep flows");
    for (int f = 0; f < 8; f++)
      truncate(940 + f);
    paced_grants(20);
    check_vtime("after the deep flows");
    check_mode  = CHECK_NONE;
    credit_auto = 1'b1;
    wait_drained(2000);
    wait_cycles(20);
    check_all_granted();

    equal_reinsertions();
  endtask

  // ===========================================================================
  // Run 5, continued: two reinsertions with equal finish tags
  // ===========================================================================
  // Two new flows of one length start at V and are granted in consecutive
  // slots, so both records hold one finish tag, to which V rises after the
  // second grant. Their head statuses come back in adjacent cycles with one
  // new length, so both reinsertions start and finish together. The first is
  // the primary insertion of the next slot and the second, from the second
  // insertion register, its secondary insertion. The earlier grant must go
  // first. The statuses transfer in C0 and C1, then in C1 and C2, and both
  // pairs meet in one slot.
  localparam int TWIN_FIRST  = 970;
  localparam int TWIN_LENGTH = 1000;
  localparam int TWIN_NEXT   = 600;
  localparam int TWIN_PHASES = 2;
  localparam int TWIN_DELAYS [TWIN_PHASES][2] = '{'{3, 1}, '{4, 2}};

`ifdef BENCH_ROW_PROBE
  // Both reinsertions taken in C1 of one slot, seen inside the row unit
  task automatic twin_probe(longint second_edge, int first, int second);
    bit    seen;
    string source;
    string target;
    while (cycle < second_edge + 3)
      wait_cycles(1);
    seen = dut.u_row.phase_c1 && (dut.u_row.front_kind == ROW_KIND_INSERT) && dut.u_row.front_x_from_hs &&
           (int'(dut.u_row.front_x.flow) == first) && dut.u_row.secondary_from_second && dut.u_row.secondary_ok &&
           (int'(dut.u_row.secondary.flow) == second);
    source = "not from";
    if (dut.u_row.secondary_from_second === 1'b1)
      source = "from";
    target = "not taken";
    if (dut.u_row.secondary_ok === 1'b1)
      target = (dut.u_row.secondary_same === 1'b1) ? "taken into the same row" : "taken into another row";
    note($sformatf("row probe: C1 after the statuses holds primary %0d (reinsertion %0d) and secondary %0d, %0s the second register, %0s",
                   int'(dut.u_row.front_x.flow), dut.u_row.front_x_from_hs, int'(dut.u_row.secondary.flow), source,
                   target));
    if (!seen)
      fail($sformatf("row probe: reinsertions of flows %0d and %0d not taken in one slot", first, second));
  endtask
`endif

  task automatic equal_reinsertions();
    int     first;
    int     second;
    int     before_first;
    int     before_second;
    longint first_edge;
    longint second_edge;
    bit     first_fresh;
    bit     placed;

    burn_credits(880, 899);
    resync_vtime();
    check_mode = CHECK_EXACT;
    for (int phase = 0; phase < TWIN_PHASES; phase++) begin
      first  = TWIN_FIRST + 2 * phase;
      second = first + 1;
      before_first  = granted[first];
      before_second = granted[second];
      if (model.active[first] || model.active[second] || model.enqueue_start(first) != model.vtag() ||
          model.enqueue_start(second) != model.vtag())
        fail($sformatf("flows %0d and %0d do not start at V for the equal reinsertions", first, second));
      flow_length[first]  = TWIN_NEXT;
      flow_length[second] = TWIN_NEXT;
      enqueue(first, TWIN_LENGTH, 1'b1, 2);
      enqueue(second, TWIN_LENGTH, 1'b1, 2);
      wait_enqueues(100);
      wait_cycles(30);

      // Each status delay is taken at its grant
      hs_delay_min = TWIN_DELAYS[phase][0];
      hs_delay_max = TWIN_DELAYS[phase][0];
      credit_pending += 2;
      while (granted[first] == before_first && cycle < cycle_limit)
        wait_cycles(1);
      first_edge   = gnt_first_edge;
      first_fresh  = gnt_fresh;
      hs_delay_min = TWIN_DELAYS[phase][1];
      hs_delay_max = TWIN_DELAYS[phase][1];
      while (granted[second] == before_second && cycle < first_edge + 40)
        wait_cycles(1);
      second_edge = gnt_first_edge;

      // C1 of the slot after the statuses
      while (cycle < second_edge + 3)
        wait_cycles(1);
`ifdef BENCH_ROW_PROBE
      twin_probe(second_edge, first, second);
`endif
      wait_head_status();
      wait_cycles(40);
      hs_delay_min = 2;
      hs_delay_max = 2;

      // Grants in consecutive slots, statuses in adjacent cycles
      placed = first_fresh && (second_edge == first_edge + 3) &&
               (port_edge[first] == first_edge + TWIN_DELAYS[phase][0]) &&
               (port_edge[second] == second_edge + TWIN_DELAYS[phase][1]);
      note($sformatf("equal reinsertions: flows %0d and %0d granted at edges %0d and %0d, statuses at %0d and %0d, both finish at %0d and %0d, %s",
                     first, second, first_edge, second_edge, port_edge[first], port_edge[second],
                     model.finish_tag[first], model.finish_tag[second],
                     placed ? "so both reinsertions met in the next slot" : "not as planned"));
      if (!placed)
        fail($sformatf("equal reinsertions not built: grants at edges %0d and %0d, statuses at %0d and %0d, planned %0d, %0d and %0d",
                       first_edge, second_edge, port_edge[first], port_edge[second], first_edge + 3,
                       first_edge + TWIN_DELAYS[phase][0], first_edge + 3 + TWIN_DELAYS[phase][1]));
      if (!model.stored[first] || !model.stored[second] || model.finish_tag[first] != model.finish_tag[second])
        fail($sformatf("stimulus left the reinsertions of flows %0d and %0d apart", first, second));

      // Record order
      paced_grants(1);
      if (granted[first] != before_first + 2)
        fail($sformatf("reinsertion of flow %0d granted %0s the earlier grant's flow %0d of equal finish tag", second,
                       (granted[second] == before_second + 2) ? "before" : "and not", first));
      paced_grants(1);
      wait_drained(400);
      wait_cycles(20);
      if (model.vtime_known)
        check_vtime("after the equal reinsertions");
    end
    check_all_granted();
  endtask

  // ===========================================================================
  // Run 6: refill after an empty status, new-flow flag
  // ===========================================================================
  task automatic test_refill();
    int target;
    int flow;
    int first;
    int worst;
    int spent;
    int phase;
    longint limit;
    check_mode   = CHECK_EXACT;
    hs_delay_min = 2;
    hs_delay_max = 2;
    target       = 7;
    for (int f = 0; f < 4; f++) begin
      flow_length[100 + f] = 8000;
      enqueue(100 + f, 8000, 1'b1, 200);
    end
    wait_enqueues(100);
    wait_cycles(30);
    paced_grants(4);

    for (int offset = 1; offset <= 6; offset++) begin
      enqueue(target, 16383);
      wait_enqueues(100);
      wait_cycles(30);
      refill_offset[target] = offset;
      refill_length[target] = 16383;
      limit = gnt_transfers + 40;
      while (granted[target] < expected_grants[target] && gnt_transfers < limit && errors < 20)
        paced_grants(1);
      wait_enqueues(100);
      wait_cycles(30);
      note($sformatf("refill %0d cycles after the empty status: start %0d, V %0d",
                     offset, model.start_tag[target], model.vtag()));
      limit = gnt_transfers + 40;
      while (granted[target] < expected_grants[target] && gnt_transfers < limit && errors < 20)
        paced_grants(1);
      wait_head_status();
      wait_cycles(10);
      if (model.active[target])
        fail($sformatf("flow %0d still active after its refill was granted", target));
      check_context_high(target);
    end

    // Frame joining a backlogged flow: no insertion
    enqueue(20, 900, 1'b1, 1);
    wait_enqueues(100);
    wait_cycles(30);
    enqueue(20, 900, 1'b0);
    wait_enqueues(100);
    wait_cycles(30);
    check_status_count();
    limit = gnt_transfers + 40;
    while (granted[20] < expected_grants[20] && gnt_transfers < limit && errors < 20)
      paced_grants(1);

    // Frame joining a flow in flight
    enqueue(21, 900, 1'b1, 1);
    wait_enqueues(100);
    wait_cycles(30);
    ready_mode  = 2;
    ready_value = 1'b0;
    limit = gnt_transfers;
    while (!(qm_gnt_valid && qm_gnt_flow == 10'd21) && errors < 20) begin
      credit_pending += 1;
      wait_cycles(12);
      if (qm_gnt_valid && qm_gnt_flow != 10'd21) begin
        ready_value = 1'b1;
        wait_cycles(1);
        ready_value = 1'b0;
        wait_head_status();
        wait_cycles(27);
      end
    end
    enqueue(21, 900, 1'b0);
    wait_enqueues(100);
    ready_value = 1'b1;
    wait_head_status();
    wait_cycles(27);
    ready_mode = 0;
    limit = gnt_transfers + 40;
    while (granted[21] < expected_grants[21] && gnt_transfers < limit && errors < 20)
      paced_grants(1);
    check_status_count();

    for (int f = 0; f < 4; f++)
      truncate(100 + f);
    paced_grants(12);
    check_vtime("after the refills");
    wait_drained(500);
    wait_cycles(20);
    check_all_granted();

    // A new-flow enqueue in the cycle of its flow's empty status, or up to
    // three cycles later, in each slot phase. A context read that meets the
    // status write in its C2 does not wait, so the flow is eligible within
    // the limit.
    worst = 0;
    for (int delay = 1; delay <= 3; delay++)
      for (int gap = 0; gap <= 3; gap++) begin
        flow         = 640 + 4 * delay + gap;
        hs_delay_min = delay;
        hs_delay_max = delay;
        enqueue(flow, 300);
        wait_enqueues(100);
        wait_cycles(30);
        first              = granted[flow];
        refill_gap[flow]    = gap;
        refill_length[flow] = 300;
        credit_pending += 2;
        spent = 0;
        while (granted[flow] < first + 2 && spent < 200) begin
          wait_cycles(1);
          spent++;
        end
        if (granted[flow] < first + 2)
          fail($sformatf("flow %0d refilled %0d cycles after its empty status not granted", flow, gap));

        // The refill keeps the latency of an enqueue in its slot cycle
        slot_reference = gnt_first_edge;
        phase          = slot_cycle(latency_edge);
        note($sformatf("refill %0d cycles after the empty status %0d after the grant, in C%0d: %0d cycles, derived %0d",
                       gap, delay, phase, latency_last, ENQUEUE_LATENCY[phase]));
        if (!gnt_fresh)
          fail($sformatf("grant of refilled flow %0d waited in the grant queue", flow));
        if (latency_last != ENQUEUE_LATENCY[phase])
          fail($sformatf("refill in C%0d: eligible latency %0d cycles, derived %0d", phase, latency_last,
                         ENQUEUE_LATENCY[phase]));
        if (latency_last > worst)
          worst = latency_last;
        wait_drained(200);
        wait_cycles(20 + delay);
      end
    if (worst > LATENCY_LIMIT)
      fail($sformatf("refill eligible latency %0d cycles, the limit is %0d", worst, LATENCY_LIMIT));
    check_vtime("after the refills at the status");
    check_all_granted();

    equal_weights();
  endtask

  // ===========================================================================
  // Run 6, continued: sustained equal weights
  // ===========================================================================
  // Flows of one frame each, all with weight reciprocal 64, measured as in
  // the workload run. The flows are taken from ids that the refill run leaves
  // idle since reset, so that every new flow starts at V.
  localparam int EQUAL_RECIP     = 64;
  localparam int EQUAL_FLOW_LOW  = 104;
  localparam int EQUAL_FLOW_HIGH = 639;

  task automatic equal_weights();
    longint grants_rate;
    longint enqueues_rate;
    longint weights_start;

    burn_credits(700, 731);
    weights_start = cycle;
    for (int f = EQUAL_FLOW_LOW; f <= EQUAL_FLOW_HIGH; f++)
      set_weight(f, EQUAL_RECIP);
    note($sformatf("equal weights: reciprocal %0d written to flows %0d to %0d in %0d cycles", EQUAL_RECIP,
                   EQUAL_FLOW_LOW, EQUAL_FLOW_HIGH, cycle - weights_start));
    resync_vtime();
    for (int f = EQUAL_FLOW_LOW; f <= EQUAL_FLOW_HIGH; f++)
      if (model.active[f] || model.enqueue_start(f) != model.vtag())
        fail($sformatf("flow %0d does not start at V for the equal weights", f));

    check_mode     = CHECK_RELAXED;
    hs_delay_min   = 1;
    hs_delay_max   = 8;
    auto_flow_low  = EQUAL_FLOW_LOW;
    auto_flow_high = EQUAL_FLOW_HIGH;
    auto_next_flow = EQUAL_FLOW_LOW;
    auto_len_min   = 1;
    auto_len_max   = 16383;
    auto_depth     = 1;
    // Below capacity, as in the workload
    auto_limit     = CAPACITY - 32;
    auto_enq       = 1'b1;

    // Fill with no credits
    while (model.flow_count < 300 && cycle < cycle_limit)
      wait_cycles(1);
    note($sformatf("equal weights: filled to %0d flows", model.flow_count));
    credit_auto = 1'b1;
    wait_cycles(300);

    // Measurement window
    window_cycles = 0;
    window_enq    = 0;
    window_gnt    = 0;
    window_on     = 1'b1;
    wait_cycles(6000);
    window_on     = 1'b0;
    grants_rate   = window_gnt * 1000 / window_cycles;
    enqueues_rate = window_enq * 1000 / window_cycles;
    $display("FIGURE equal_weight_grants_per_kcycle %0d", grants_rate);
    $display("FIGURE equal_weight_enqueues_per_kcycle %0d", enqueues_rate);
    note($sformatf("equal weights: window %0d cycles, %0d grants, %0d enqueues, %0d flows backlogged",
                   window_cycles, window_gnt, window_enq, model.flow_count));
    if (grants_rate < RATE_TARGET)
      fail($sformatf("grant rate %0d per kcycle below %0d with equal weights", grants_rate, RATE_TARGET));
    if (enqueues_rate < RATE_TARGET)
      fail($sformatf("enqueue rate %0d per kcycle below %0d with equal weights", enqueues_rate, RATE_TARGET));

    // Drain
    auto_enq = 1'b0;
    wait_drained(6000);
    wait_cycles(20);
    check_all_granted();
    check_status_count();
    check_grant_counter();
  endtask

  // ===========================================================================
  // Run 7, first part: start tags leading V across the summary
  // ===========================================================================
  // Every stored start tag leads V, so each grant moves V to the least start
  // tag left. Finish position p follows the anchor in the first sublist and
  // sits in column (p + 1) / 16 at row place (p + 1) % 16, one column per full
  // sublist. The start tags take one row place per round and the columns from
  // the last down, so that the next start tag after a grant lies in the
  // entry below and finishes after the start tag that follows it.
  localparam int LEAD_COLUMNS  = 23;
  localparam int LEAD_FLOWS    = 16 * LEAD_COLUMNS - 1;
  localparam int LEAD_ANCHOR   = 98;
  localparam int LEAD_FIRST    = 100;
  localparam int LEAD_SPLITTER = LEAD_FIRST + LEAD_FLOWS + 3;
  localparam int LEAD_START    = 28000;
  localparam int LEAD_SPACING  = 200;
  localparam int LEAD_FINISH   = 131100;
  localparam int LEAD_STEP     = 32;
  localparam int LEAD_CHECKED  = 2 * LEAD_COLUMNS;

  function automatic int lead_rank(int position);
    int column;
    int place;
    column = (position + 1) / 16;
    place  = (position + 1) % 16;
    return place * LEAD_COLUMNS + LEAD_COLUMNS - 1 - column;
  endfunction

  task automatic leading_starts();
    logic [18:0] base;
    int          flow;
    int          first;
    int          count;

    check_mode   = CHECK_EXACT;
    hs_delay_min = 2;
    hs_delay_max = 2;
    base = model.vtag();
    for (int f = LEAD_ANCHOR; f <= LEAD_SPLITTER; f++)
      if (model.active[f] || model.enqueue_start(f) != base)
        fail($sformatf("flow %0d does not start at V for the leading start tags", f));

    // One grant from V leaves each flow's last finish tag at its start tag
    // to come. The anchor stays at V behind them with the latest finish.
    enqueue(LEAD_ANCHOR, 16383);
    for (int p = 0; p < LEAD_FLOWS; p++)
      enqueue_at(LEAD_FIRST + p, base + 19'(LEAD_START + LEAD_SPACING * lead_rank(p)));
    enqueue_at(LEAD_SPLITTER, base + 19'(LEAD_START + LEAD_SPACING * 16 * LEAD_COLUMNS));
    wait_enqueues(8000);
    wait_cycles(60);
    first = int'(gnt_transfers);
    credit_pending += LEAD_FLOWS + 1;
    while (gnt_transfers < first + LEAD_FLOWS + 1 && cycle < cycle_limit)
      wait_cycles(1);
    wait_head_status();
    wait_cycles(30);
    if (!model.stored[LEAD_ANCHOR])
      fail("anchor of the leading start tags granted too early");

    // Full sublists in ascending finish order, a few slots apart so that each
    // insertion into a full row moves its head into the previous one
    for (int p = 0; p < LEAD_FLOWS; p++) begin
      flow = LEAD_FIRST + p;
      if (!wfq_model::tag_lt(model.vtag(), model.enqueue_start(flow)))
        fail($sformatf("flow %0d does not lead V %0d", flow, model.vtag()));
      enqueue_at(flow, base + 19'(LEAD_FINISH + LEAD_STEP * p));
      wait_enqueues(200);
      wait_cycles(9);
    end
    wait_cycles(60);

    // One more insertion splits the full sublist of column 10 between full
    // neighbours, which shifts every later summary entry up by one
    enqueue_at(LEAD_SPLITTER, base + 19'(LEAD_FINISH + LEAD_STEP * 167 + LEAD_STEP / 2));
    wait_enqueues(200);
    wait_cycles(150);
    check_status_count();

    // The anchor's grant moves V to the least start tag. The first rounds are
    // paced with V read after each grant, the rest go at full rate.
    paced_grants(1);
    if (granted[LEAD_ANCHOR] != 1)
      fail("anchor of the leading start tags not granted first");
    check_vtime("after the anchor of the leading start tags");
    for (int i = 0; i < LEAD_CHECKED && errors < 20; i++) begin
      paced_grants(1);
      if (!model.vtime_known)
        fail("V unknown among the leading start tags");
      check_vtime($sformatf("after leading start tag %0d", i));
    end

    // The last grants are paced, because the floor then comes from the
    // in-flight records
    first = int'(gnt_transfers);
    count = model.stored_count - 4;
    credit_pending += count;
    while (gnt_transfers < first + count && cycle < cycle_limit)
      wait_cycles(1);
    wait_head_status();
    wait_cycles(30);
    paced_grants(4);
    wait_drained(400);
    wait_cycles(30);
    check_all_granted();
    check_vtime("after the leading start tags");
  endtask

  // ===========================================================================
  // Largest tag span
  // ===========================================================================
  // Flow SPAN_LONG has the largest increment and waits eligible while six
  // flows of share 1 take the port, so its start tag falls more than one
  // increment behind V. Two flows of the largest increment then start
  // together at V, and the first leaves its finish tag one increment ahead
  // while the second waits at V.
  localparam int SPAN_LONG      = 60;
  localparam int SPAN_FAST      = 61;
  localparam int SPAN_FAST_NUM  = 6;
  localparam int SPAN_AHEAD     = 68;
  localparam int SPAN_RECIP_MAX = 4095;
  localparam int SPAN_LENGTH    = 16383;
  localparam int DELTA_MAX      = 131033;
  localparam int TAG_HALF       = 1 << 18;

  task automatic tag_span();
    int pairs;

    burn_credits(900, 931);
    resync_vtime();
    check_mode   = CHECK_EXACT;
    hs_delay_min = 8;
    hs_delay_max = 8;
    set_weight(SPAN_LONG, SPAN_RECIP_MAX);
    set_weight(SPAN_AHEAD, SPAN_RECIP_MAX);
    set_weight(SPAN_AHEAD + 1, SPAN_RECIP_MAX);
    for (int f = SPAN_FAST; f < SPAN_FAST + SPAN_FAST_NUM; f++) begin
      set_weight(f, 4);
      flow_length[f] = SPAN_LENGTH;
    end
    if (model.enqueue_start(SPAN_LONG) != model.vtag())
      fail($sformatf("flow %0d does not start at V for the tag span", SPAN_LONG));
    model.span_behind = 0;
    model.span_ahead  = 0;
    model.span_floor  = 0;

    // Start tag behind V
    enqueue(SPAN_LONG, SPAN_LENGTH);
    wait_enqueues(100);
    wait_cycles(30);
    for (int f = SPAN_FAST; f < SPAN_FAST + SPAN_FAST_NUM; f++)
      enqueue(f, SPAN_LENGTH, 1'b1, 200);
    wait_enqueues(100);
    wait_cycles(30);
    pairs = 0;
    while (model.stored[SPAN_LONG] && errors < 20 && cycle < cycle_limit - 10000) begin
      paced_grants(2, 2, 30);
      pairs++;
      if (pairs % 128 == 0)
        check_vtime($sformatf("after %0d grants of the tag span", 2 * pairs));
    end
    if (model.stored[SPAN_LONG])
      fail($sformatf("flow %0d still waits after %0d grants", SPAN_LONG, 2 * pairs));
    check_vtime("after the grant of the flow behind V");
    note($sformatf("tag span: flow %0d granted after %0d grants, its start tag %0d units behind V",
                   SPAN_LONG, 2 * pairs, model.span_behind));
    for (int f = SPAN_FAST; f < SPAN_FAST + SPAN_FAST_NUM; f++)
      truncate(f);
    paced_grants(SPAN_FAST_NUM);
    wait_drained(600);
    wait_cycles(20);

    // Finish tag ahead of V
    hs_delay_min = 2;
    hs_delay_max = 2;
    enqueue(SPAN_AHEAD, SPAN_LENGTH);
    enqueue(SPAN_AHEAD + 1, SPAN_LENGTH);
    wait_enqueues(100);
    wait_cycles(30);
    paced_grants(1);
    if (granted[SPAN_AHEAD] != 1)
      fail($sformatf("flow %0d not granted first of two equal finish tags", SPAN_AHEAD));
    check_vtime("after the first grant of the two flows at V");
    paced_grants(1);
    wait_drained(400);
    wait_cycles(20);
    check_vtime("after the tag span");
    check_all_granted();

    note($sformatf("tag span: start tags %0d units behind V, finish tags %0d ahead, floor candidates %0d apart, limit %0d",
                   model.span_behind, model.span_ahead, model.span_floor, TAG_HALF));
    if (model.span_behind < DELTA_MAX + 128)
      fail($sformatf("stimulus left start tags only %0d units behind V", model.span_behind));
    if (model.span_ahead < DELTA_MAX)
      fail($sformatf("stimulus left finish tags only %0d units ahead of V", model.span_ahead));
    if (model.span_floor >= TAG_HALF)
      fail($sformatf("floor candidates %0d units apart", model.span_floor));
  endtask

  // Insertion behind a stale V: flow X takes V at its context read, and two
  // grants land before X does. The second winner is taken early and charged
  // from the newer V, and its reinsertion then lies 2 x 131,033 ahead of that
  // V, 262,193 units ahead of the finish tag of X. The credits for the two
  // grants are given at six offsets from the enqueue of X, so that one of
  // them meets the slot in which X takes V.
  localparam int STALE_FIRST    = 70;
  localparam int STALE_OFFSETS  = 6;

  task automatic insertion_span();
    int y;
    int w;
    int x;
    int n;
    int first;
    int span;
    int worst;

    worst = 0;
    for (int offset = 0; offset < STALE_OFFSETS; offset++) begin
      y = STALE_FIRST + 4 * offset;
      w = y + 1;
      x = y + 2;
      n = y + 3;
      check_mode   = CHECK_EXACT;
      hs_delay_min = 2;
      hs_delay_max = 2;
      set_weight(y, 8);
      set_weight(w, SPAN_RECIP_MAX);
      set_weight(x, 4);
      set_weight(n, 4);
      flow_length[y] = SPAN_LENGTH;
      flow_length[w] = SPAN_LENGTH;

      // W first with a short frame, so that it returns 160 units ahead of V
      // while Y still waits at V
      enqueue(w, 20, 1'b1, 3);
      enqueue(y, SPAN_LENGTH);
      wait_enqueues(100);
      wait_cycles(30);
      paced_grants(1);
      if (granted[w] != 1)
        fail($sformatf("flow %0d not granted ahead of flow %0d", w, y));

      // Two grants while X is on its way into the structure
      check_mode = CHECK_NONE;
      model.span_insert = 0;
      enqueue(x, 1);
      wait_enqueues(100);
      wait_cycles(offset);
      first = int'(gnt_transfers);
      credit_pending += 2;
      while (gnt_transfers < first + 2 && cycle < cycle_limit)
        wait_cycles(1);
      wait_head_status();
      wait_cycles(40);
      span = model.span_insert;
      if (span > worst)
        worst = span;

      // The next flow at V is placed by its finish tag, and X goes first
      enqueue(n, 1280);
      wait_enqueues(100);
      wait_cycles(30);
      check_mode = CHECK_EXACT;
      note($sformatf("insertion span at offset %0d: finish tags %0d units apart", offset, span));
      paced_grants(1);
      if (granted[x] != 1)
        fail($sformatf("flow %0d with the least finish tag not granted first", x));
      check_mode  = CHECK_NONE;
      credit_auto = 1'b1;
      wait_drained(600);
      burn_credits(900, 931);
      resync_vtime();
    end
    check_all_granted();
    note($sformatf("insertion span: finish tags up to %0d units apart, limit %0d", worst, TAG_HALF));
    if (worst <= TAG_HALF)
      fail($sformatf("stimulus placed finish tags only %0d units apart", worst));
  endtask

  // Pending enqueue in the floor: flow W of the largest increment is the only
  // flow stored and is granted in the slot in which a one-byte enqueue of
  // flow E takes V. E's start tag must hold V to V + L. The enqueue is
  // transferred in C2, C0 and C1 before that slot, which all take V at its
  // C0. Flow Y then starts from a last finish tag written through CTX_HIGH,
  // the furthest ahead of V that the register allows, and flow N at V. A V
  // that passed E's start puts Y more than 2^18 after E and N ahead of E.
  localparam int FLOOR_FIRST   = 500;
  localparam int FLOOR_CASES   = 3;
  localparam int FLOOR_LEAD    = 130905;
  localparam int FLOOR_REF     = 496;

  task automatic floor_pending();
    int          w;
    int          e;
    int          y;
    int          n;
    longint      w_edge;
    logic [31:0] value;
    logic [18:0] lead_tag;
    logic [30:0] body;

    burn_credits(900, 931);
    resync_vtime();
    check_mode   = CHECK_EXACT;
    hs_delay_min = 2;
    hs_delay_max = 2;

    // Slot phase from a grant that finds the grant queue empty
    enqueue(FLOOR_REF, 64);
    wait_enqueues(100);
    wait_cycles(30);
    paced_grants(1);
    if (!gnt_fresh)
      fail("reference grant of the floor phase found the grant queue busy");
    slot_reference = gnt_first_edge;
    wait_drained(200);
    wait_cycles(20);

    for (int offset = 0; offset < FLOOR_CASES; offset++) begin
      w = FLOOR_FIRST + 4 * offset;
      e = w + 1;
      y = w + 2;
      n = w + 3;
      set_weight(w, SPAN_RECIP_MAX);
      set_weight(e, SPAN_RECIP_MAX);
      set_weight(y, SPAN_RECIP_MAX);
      set_weight(n, 4);

      // Y goes idle now, so that its age stays below 3
      enqueue(y, 64);
      wait_enqueues(100);
      wait_cycles(30);
      paced_grants(1);
      wait_drained(200);
      wait_cycles(20);
      resync_vtime();
      for (int f = w; f <= n; f++)
        if (f != y && model.enqueue_start(f) != model.vtag())
          fail($sformatf("flow %0d does not start at V for the floor phase", f));

      // W lands with a credit waiting and is decided in the first slot after
      // its summary write. E's transfer edge sets the slot that takes V.
      check_mode = CHECK_NONE;
      credit_pending += 1;
      wait_cycles(10);
      w_edge = edge_ending(1);
      enqueue(w, SPAN_LENGTH, 1'b1, 1, w_edge);
      enqueue(e, 1, 1'b1, 1, w_edge + 7 + offset);
      while (granted[w] < 1 && cycle < cycle_limit)
        wait_cycles(1);
      if (port_edge[w] != w_edge || port_edge[e] != w_edge + 7 + offset)
        fail($sformatf("floor phase transfers at edges %0d and %0d, planned %0d and %0d", port_edge[w],
                       port_edge[e], w_edge, w_edge + 7 + offset));
      if (latency_last != ENQUEUE_LATENCY[1] || granted[e] != 0)
        fail($sformatf("flow %0d granted %0d cycles after its eligible latency, not in the slot of flow %0d",
                       w, latency_last - ENQUEUE_LATENCY[1], e));
      wait_head_status();
      wait_cycles(40);
      check_vtime($sformatf("after the grant that met the start of flow %0d in C%0d", e, (2 + offset) % 3));

      // Y's last finish tag as far ahead of V as the register allows
      ring_read(REG_VTIME, value);
      note($sformatf("floor phase: enqueue in C%0d, V %0d units past its start tag after the grant of flow %0d",
                     (2 + offset) % 3, 19'(value[25:7] - model.start_tag[e]), w));
      lead_tag = value[25:7] + 19'(FLOOR_LEAD);
      body     = {lead_tag, 12'(SPAN_RECIP_MAX)};
      ring_write(16'h2004 + 16'(8 * y), {^body, body});
      model.raw_high_write(y, {^body, body});
      enqueue(y, 32);
      enqueue(n, 1280);
      wait_enqueues(100);
      wait_cycles(30);

      // E has the least finish tag and goes first
      check_mode = CHECK_EXACT;
      paced_grants(1);
      if (granted[e] != 1)
        fail($sformatf("flow %0d with the least finish tag not granted first", e));
      paced_grants(2);
      wait_drained(400);
      wait_cycles(20);
      check_vtime($sformatf("after the flows behind the start of flow %0d", e));
    end
    check_all_granted();
  endtask

  // Far secondary insertion: fourteen flows of share 1 start together at V
  // and fill places 0 to 13 of one row. Twelve are granted, which clears
  // their places without a rewrite, and the flow left at place 13 falls
  // behind V. Flow Y starts from a last finish tag written through CTX_HIGH
  // 130,905 ahead of V, so it finishes more than 2^18 after that flow. Y's
  // enqueue is the secondary insertion of the slot whose primary is the
  // reinsertion of the thirteenth flow, into the same row, and the flows
  // behind V must still go first. Y's transfer is tried at six offsets from
  // the credit for that grant, two slots, so that one of them meets the
  // reinsertion's slot.
  localparam int FAR_FIRST   = 600;
  localparam int FAR_ROW     = 14;
  localparam int FAR_OFFSETS = 6;

  task automatic far_secondary();
    int          y;
    int          g;
    int          last;
    int          first;
    logic [31:0] value;
    logic [18:0] lead_tag;
    logic [30:0] body;
    logic [2:0]  band;

    burn_credits(900, 931);
    resync_vtime();
    for (int offset = 0; offset < FAR_OFFSETS; offset++) begin
      first = FAR_FIRST + offset * (FAR_ROW + 1);
      g     = first + FAR_ROW - 2;
      last  = first + FAR_ROW - 1;
      y     = first + FAR_ROW;
      check_mode   = CHECK_EXACT;
      hs_delay_min = 2;
      hs_delay_max = 2;
      set_weight(y, SPAN_RECIP_MAX);
      for (int f = first; f <= last; f++)
        set_weight(f, 4);
      flow_length[g] = SPAN_LENGTH;

      // Y goes idle now, so that its age stays below 3
      enqueue(y, 64);
      wait_enqueues(100);
      wait_cycles(30);
      paced_grants(1);
      wait_drained(200);
      wait_cycles(20);
      resync_vtime();
      for (int f = first; f <= last; f++)
        if (model.enqueue_start(f) != model.vtag())
          fail($sformatf("flow %0d does not start at V for the far secondary phase", f));

      // One row in order of arrival, all finishing 128 units after V
      for (int f = first; f <= last; f++)
        enqueue(f, SPAN_LENGTH, 1'b1, (f == g) ? 2 : 1);
      wait_enqueues(200);
      wait_cycles(30);
      paced_grants(FAR_ROW - 2, FAR_ROW - 2, 30);

      // Y's last finish tag as far ahead of V as the register allows
      ring_read(REG_VTIME, value);
      lead_tag = value[25:7] + 19'(FLOOR_LEAD);
      body     = {lead_tag, 12'(SPAN_RECIP_MAX)};
      ring_write(16'h2004 + 16'(8 * y), {^body, body});
      model.raw_high_write(y, {^body, body});
      band = model.finish_tag[last][18:16] - value[25:23];
      if (band > 3'd1)
        fail($sformatf("flow %0d finishes %0d units behind V, outside the two bands from V", last,
                       -model.distance(model.finish_tag[last])));

      // The thirteenth grant, with Y's transfer placed around its reinsertion
      hs_delay_min = 3;
      hs_delay_max = 3;
      enqueue(y, SPAN_LENGTH, 1'b1, 1, cycle + 4 + offset);
      credit_pending += 1;
      while (granted[g] < 1 && cycle < cycle_limit)
        wait_cycles(1);
      wait_enqueues(100);
      wait_head_status();
      wait_cycles(40);
      note($sformatf("far secondary at offset %0d: flow %0d finishes %0d units after flow %0d", offset, y,
                     19'(model.finish_tag[y] - model.finish_tag[last]), last));
      if (19'(model.finish_tag[y] - model.finish_tag[last]) < 19'(TAG_HALF))
        fail($sformatf("stimulus placed flow %0d only %0d units after flow %0d", y,
                       19'(model.finish_tag[y] - model.finish_tag[last]), last));

      // The flow behind V, the reinsertion, then Y
      paced_grants(3);
      if (granted[y] != 2)
        fail($sformatf("flow %0d not granted last", y));
      wait_drained(400);
      wait_cycles(20);
      check_vtime($sformatf("after the far secondary at offset %0d", offset));
    end
    check_all_granted();
  endtask

  // Heads behind a 2^16 boundary: six flows of share 1 and 23 groups of nine
  // flows start together at V, which lies 390 units below a multiple of
  // 2^16. The groups arrive in descending finish order, each 8 units apart,
  // so that every insertion goes to the front of the first row and each full
  // row splits into 8 and 9. This leaves 23 sublists of nine flows, with the
  // six flows of share 1 at the front. Their grants move V past the boundary,
  // so that every sublist head falls in the band just below V's. Flow Q
  // starts from a last finish tag written through CTX_HIGH 130,905 units
  // ahead of V, so it finishes more than 2^18 after every stored flow, and it
  // must go into the last sublist and be granted last.
  localparam int BEHIND_GROUPS   = 23;
  localparam int BEHIND_MEMBERS  = 9;
  localparam int BEHIND_SHARES   = 6;
  localparam int BEHIND_BELOW    = 390;
  localparam int BEHIND_LENGTH   = 16;
  localparam int STEER_COARSE    = 2048;
  localparam int STEER_FINE      = 512;

  // An idle flow at V that keeps the reset weight reciprocal
  function automatic int take_reset_weight_at_v();
    for (int f = 0; f < FLOWS; f++)
      if (!bound_taken[f] && !model.active[f] && !flow_queued(f) && model.enqueue_known(f) &&
          model.enqueue_start(f) == model.vtag() && model.recip[f] == 12'(SPAN_RECIP_MAX)) begin
        bound_taken[f] = 1'b1;
        return f;
      end
    fail("no idle flow left at V with the reset weight reciprocal");
    return 0;
  endfunction

  // A flow alone in the structure is granted, and V rises to its finish
  // tag, so a frame of L bytes at R = 512 moves V by exactly L units
  task automatic lone_jump(int flow, int r, int length);
    set_weight(flow, r);
    enqueue(flow, length);
    wait_enqueues(100);
    wait_cycles(30);
    paced_grants(1);
    wait_drained(200);
    wait_cycles(20);
  endtask

  // V to the given place in its window of 2^bits units, the last jump made
  // by the given flow, which leaves it idle with age 0
  task automatic steer_vtime(int place, int bits, int last_flow);
    int window;
    int distance;
    int coarse;
    window   = 1 << bits;
    distance = (place - (int'(model.vtag()) % window) + window) % window;
    if (distance < 8)
      distance += window;
    while (distance > 16383 && errors < 20) begin
      coarse = (distance - 8) / 4;
      if (coarse > 16383)
        coarse = 16383;
      lone_jump(take_flow_at_v(), STEER_COARSE, coarse);
      distance -= 4 * coarse;
    end
    lone_jump(last_flow, STEER_FINE, distance);
    check_vtime("after steering V");
    if (int'(model.vtag()) % window != place || model.vtime[6:0] != 7'd0)
      fail($sformatf("V %0d not steered to %0d in its window of 2^%0d", model.vtag(), place, bits));
  endtask

`ifdef BENCH_ROW_PROBE
  // The search for Q, seen inside the row unit
  task automatic behind_probe(int flow);
    int spent;
    int last;
    int found;
    int behind;
    bit seen;
    seen  = 1'b0;
    spent = 0;
    while (!seen && spent < 200) begin
      wait_cycles(1);
      spent++;
      if (dut.u_row.phase_c0 && !dut.u_row.primary_from_hs && dut.u_row.primary.valid &&
          int'(dut.u_row.primary.flow) == flow) begin
        seen   = 1'b1;
        last   = -1;
        found  = 0;
        behind = 0;
        for (int e = 0; e < SUMMARY_ENTRIES; e++)
          if (dut.u_row.u_summary.entry_valid[e]) begin
            last = e;
            if (dut.u_row.u_summary.queue_le[e])
              found++;
            if (dut.u_row.u_summary.entry_head[e][18:16] - dut.u_row.vtime_top == 3'd7)
              behind++;
          end
        note($sformatf("row probe: flow %0d searched in C0, %0d of %0d entries at or before it, %0d headed in the band below V's, target entry %0d",
                       flow, found, last + 1, behind, int'(dut.u_row.search_index)));
        if (last + 1 != BEHIND_GROUPS || found != last + 1 || behind != last + 1 ||
            int'(dut.u_row.search_index) != last)
          fail("row probe: the search for the flow far after the heads behind the boundary did not end in the last entry");
      end
    end
    if (!seen)
      fail($sformatf("row probe: flow %0d not searched", flow));
  endtask
`endif

  task automatic behind_boundary();
    int          q;
    int          shares [BEHIND_SHARES];
    int          members [BEHIND_GROUPS * BEHIND_MEMBERS];
    int          first;
    int          crossed;
    logic [31:0] value;
    logic [18:0] lead_tag;
    logic [18:0] start;
    logic [30:0] body;
    logic [2:0]  band;

    burn_credits(900, 931);
    resync_vtime();
    check_mode   = CHECK_EXACT;
    hs_delay_min = 2;
    hs_delay_max = 2;
    for (int f = 0; f < FLOWS; f++) begin
      bound_taken[f] = 1'b0;
      flow_length[f] = 0;
    end
    q = take_flow_at_v();
    steer_vtime(65536 - BEHIND_BELOW, 16, q);
    start = model.vtag();

    // Share 1 first, then the groups from the latest finish down
    for (int i = 0; i < BEHIND_SHARES; i++) begin
      shares[i] = take_flow_at_v();
      set_weight(shares[i], 4);
    end
    foreach (shares[i])
      enqueue(shares[i], SPAN_LENGTH);
    for (int group = BEHIND_GROUPS; group >= 1; group--)
      for (int i = 0; i < BEHIND_MEMBERS; i++) begin
        members[(group - 1) * BEHIND_MEMBERS + i] = take_reset_weight_at_v();
        enqueue(members[(group - 1) * BEHIND_MEMBERS + i], BEHIND_LENGTH + group);
        if (enq_fifo.size() > 16)
          wait_enqueues(400);
      end
    wait_enqueues(400);
    wait_cycles(60);
    check_status_count();

    // The flows of share 1 move V past the boundary
    first = int'(gnt_transfers);
    credit_pending += BEHIND_SHARES;
    while (gnt_transfers < first + BEHIND_SHARES && cycle < cycle_limit)
      wait_cycles(1);
    wait_head_status();
    wait_cycles(30);
    check_vtime("after the flows of share 1 passed the boundary");
    crossed = 0;
    foreach (members[i]) begin
      band = model.finish_tag[members[i]][18:16] - model.vtag()[18:16];
      if (model.stored[members[i]] && band == 3'd7)
        crossed++;
    end
    note($sformatf("behind the boundary: V moved from %0d to %0d, %0d of %0d stored flows in the band below V's",
                   start, model.vtag(), crossed, BEHIND_GROUPS * BEHIND_MEMBERS));
    if (crossed != BEHIND_GROUPS * BEHIND_MEMBERS)
      fail("stimulus left stored flows outside the band below V's");

    // Q's last finish tag as far ahead of V as the register allows
    ring_read(REG_VTIME, value);
    lead_tag = value[25:7] + 19'(FLOOR_LEAD);
    body     = {lead_tag, 12'(SPAN_RECIP_MAX)};
    ring_write(16'h2004 + 16'(8 * q), {^body, body});
    model.raw_high_write(q, {^body, body});
    enqueue(q, SPAN_LENGTH);
`ifdef BENCH_ROW_PROBE
    behind_probe(q);
`endif
    wait_enqueues(100);
    wait_cycles(40);
    foreach (members[i])
      if (19'(model.finish_tag[q] - model.finish_tag[members[i]]) < 19'(TAG_HALF))
        crossed = -1;
    note($sformatf("behind the boundary: flow %0d finishes at %0d, %0d units after the latest stored flow",
                   q, model.finish_tag[q],
                   19'(model.finish_tag[q] - model.finish_tag[members[BEHIND_GROUPS * BEHIND_MEMBERS - 1]])));
    if (crossed < 0 || model.age[q] == 2'd3)
      fail("stimulus did not place flow Q more than 2^18 after every stored flow");

    // Drain in finish order, then Q alone
    first = int'(gnt_transfers);
    credit_pending += model.flow_count - 1;
    while (gnt_transfers < first + BEHIND_GROUPS * BEHIND_MEMBERS && cycle < cycle_limit)
      wait_cycles(1);
    wait_head_status();
    wait_cycles(30);
    if (!model.stored[q] || model.stored_count != 1)
      fail($sformatf("flow %0d not left last", q));
    paced_grants(1);
    wait_drained(400);
    wait_cycles(20);
    check_all_granted();
    check_status_count();
    check_vtime("after the heads behind the boundary");
  endtask

  // Far reinsertion across 40 sublists. V is first steered to 115,000 units
  // past a multiple of 2^18. An anchor at V then holds V back while 351
  // flows are granted once from V with frames of LEAD_LENGTH, and nine late
  // flows with frames that end 65,000 units ahead. The late flows come back
  // at share 1, then the others in 39 groups of nine from the latest finish
  // down, 8 units apart. This fills 40 sublists of flows that are not
  // eligible, the late flows heading the last. Flow r at V finishes just
  // after the late flows start and is granted alone. Its status brings a
  // frame that puts the reinsertion's finish tag past the next multiple of
  // 2^18 after every sublist head and three or more bands ahead of V. Each
  // compare of a head with it then takes a borrow out of the low 18 bits,
  // and the banded order must still place the reinsertion in the last
  // sublist. After the drain of the anchor and the 351 flows, flow W at V,
  // granted alone, lifts V to the late flows' start. One late flow is
  // granted, which moves V past r's start, and the next grant must still go
  // to a late flow, which finishes before r.
  localparam int FAR_GROUPS = 40;
  localparam int FAR_GAP    = 100;
  localparam int FAR_LATE   = 65000;
  localparam int FAR_AFTER  = 64;
  localparam int FAR_PAST   = 64;
  localparam int FAR_PLACE  = 115000;

`ifdef BENCH_ROW_PROBE
  // The search for r's reinsertion, seen inside the row unit
  task automatic far_probe(int flow);
    int spent;
    int found;
    int last;
    bit seen;
    seen  = 1'b0;
    spent = 0;
    while (!seen && spent < 200) begin
      wait_cycles(1);
      spent++;
      if ((dut.u_row.phase_c0 && dut.u_row.primary_from_hs && int'(dut.u_row.primary.flow) == flow) ||
          (dut.u_row.phase_c1 && dut.u_row.secondary_from_hs && int'(dut.u_row.secondary.flow) == flow)) begin
        seen  = 1'b1;
        found = 0;
        last  = -1;
        for (int e = 0; e < SUMMARY_ENTRIES; e++)
          if (dut.u_row.u_summary.entry_valid[e]) begin
            last = e;
            if (dut.u_row.u_summary.hs_le[e])
              found++;
          end
        note($sformatf("row probe: reinsertion %0d searched in C%0d, %0d of %0d entries at or before it, target entry %0d",
                       flow, dut.u_row.phase_c0 ? 0 : 1, found, last + 1, int'(dut.u_row.search_index)));
        if (last + 1 != FAR_GROUPS || found != last + 1 || int'(dut.u_row.search_index) != last)
          fail("row probe: the far reinsertion did not find every entry head at or before it");
      end
    end
    if (!seen)
      fail($sformatf("row probe: reinsertion of flow %0d not searched", flow));
  endtask
`endif

  task automatic far_reinsertion();
    int          anchor;
    int          leads [(FAR_GROUPS - 1) * BEHIND_MEMBERS];
    int          late [BEHIND_MEMBERS];
    int          r;
    int          w;
    int          first;
    int          earlier;
    int          late_granted;
    logic [18:0] base;
    logic [18:0] lead_start;
    logic [18:0] late_start;
    logic [18:0] lowest;
    logic [18:0] highest;
    logic [18:0] boundary;
    logic [18:0] band_start;
    logic [18:0] target;
    logic [2:0]  band;

    burn_credits(900, 931);
    resync_vtime();
    check_mode   = CHECK_EXACT;
    hs_delay_min = 2;
    hs_delay_max = 2;
    for (int f = 0; f < FLOWS; f++) begin
      bound_taken[f] = 1'b0;
      flow_length[f] = 0;
    end
    steer_vtime(FAR_PLACE, 18, take_flow_at_v());
    base = model.vtag();

    // Leading and late flows granted once from V, with the anchor holding V
    // back
    anchor = take_reset_weight_at_v();
    enqueue(anchor, SPAN_LENGTH);
    foreach (leads[i]) begin
      leads[i] = take_reset_weight_at_v();
      enqueue(leads[i], LEAD_LENGTH);
      if (enq_fifo.size() > 16)
        wait_enqueues(400);
    end
    foreach (late[i]) begin
      late[i] = take_reset_weight_at_v();
      enqueue_at(late[i], base + 19'(FAR_LATE));
    end
    wait_enqueues(400);
    wait_cycles(60);
    first = int'(gnt_transfers);
    credit_pending += $size(leads) + $size(late);
    while (gnt_transfers < first + $size(leads) + $size(late) && cycle < cycle_limit)
      wait_cycles(1);
    wait_head_status();
    wait_cycles(30);
    lead_start = model.enqueue_start(leads[0]);
    late_start = model.enqueue_start(late[0]);
    if (!model.stored[anchor] || model.distance(lead_start) <= 0)
      fail("leading flows of the far reinsertion do not lead V");

    // The late flows at share 1, then the groups from the latest finish down
    foreach (late[i]) begin
      set_weight(late[i], 4);
      enqueue(late[i], SPAN_LENGTH);
    end
    for (int group = FAR_GROUPS - 1; group >= 1; group--)
      for (int i = 0; i < BEHIND_MEMBERS; i++) begin
        enqueue_at(leads[(group - 1) * BEHIND_MEMBERS + i], lead_start + 19'(FAR_GAP + 8 * group));
        if (enq_fifo.size() > 16)
          wait_enqueues(400);
      end
    wait_enqueues(4000);
    wait_cycles(60);
    check_status_count();

    // Past the next multiple of 2^18 after every head, three bands or more
    // ahead of V
    lowest     = model.finish_tag[leads[0]];
    highest    = model.finish_tag[late[0]];
    boundary   = {!highest[18], 18'd0};
    band_start = {model.vtag()[18:16] + 3'd3, 16'd0};
    target     = ((19'(band_start - boundary) < 19'(TAG_HALF)) ? band_start : boundary) + 19'(FAR_PAST);
    if (lowest[18] != highest[18] || !wfq_model::tag_lt(target, lowest + 19'(TAG_HALF)) ||
        19'(target - late_start) > 19'(DELTA_MAX - 2 * FAR_AFTER) ||
        !wfq_model::tag_lt(late_start, model.finish_tag[anchor]))
      fail($sformatf("far reinsertion out of reach: target %0d, heads %0d to %0d, late start %0d, V %0d, anchor %0d",
                     target, lowest, highest, late_start, model.vtag(), model.finish_tag[anchor]));

    // r at V, granted alone ahead of the anchor
    r       = take_reset_weight_at_v();
    earlier = granted[r];
    enqueue(r, length_for(r, late_start + 19'(FAR_AFTER)), 1'b1, 2);
    wait_enqueues(100);
    wait_cycles(30);
    flow_length[r] = length_from(r, model.finish_tag[r], target);
    first = int'(gnt_transfers);
    credit_pending += 1;
`ifdef BENCH_ROW_PROBE
    far_probe(r);
`endif
    while (granted[r] == earlier && cycle < cycle_limit)
      wait_cycles(1);
    if (gnt_transfers != first + 1)
      fail($sformatf("flow %0d not granted alone ahead of the anchor", r));
    wait_head_status();
    wait_cycles(30);
    band = model.finish_tag[r][18:16] - model.vtag()[18:16];
    note($sformatf("far reinsertion: flow %0d starts at %0d and finishes at %0d in band %0d, heads from %0d to %0d, late flows start at %0d, V %0d",
                   r, model.start_tag[r], model.finish_tag[r], band, lowest, highest, late_start, model.vtag()));
    if (!model.stored[r] || model.finish_tag[r][17:0] >= lowest[17:0] ||
        19'(model.finish_tag[r] - highest) >= 19'(TAG_HALF) || band < 3'd3 || band > 3'd5 ||
        !wfq_model::tag_lt(late_start, model.start_tag[r]) ||
        !wfq_model::tag_lt(model.start_tag[r], late_start + 19'(128)))
      fail("stimulus did not place the far reinsertion past a multiple of 2^18 from every head");
    check_status_count();

    // The anchor, then the leading flows from their start
    first = int'(gnt_transfers);
    credit_pending += 1 + $size(leads);
    while (gnt_transfers < first + 1 + $size(leads) && cycle < cycle_limit)
      wait_cycles(1);
    wait_head_status();
    wait_cycles(30);

    // W lifts V to the late flows' start, and one late flow moves V past r's
    late_granted = 0;
    foreach (late[i])
      late_granted -= granted[late[i]];
    w = take_reset_weight_at_v();
    enqueue_at(w, late_start + 19'(2 * FAR_AFTER));
    wait_enqueues(100);
    wait_cycles(30);
    paced_grants(1);
    if (model.vtag() != late_start)
      fail($sformatf("V %0d not lifted to the late flows' start %0d", model.vtag(), late_start));
    paced_grants(2);
    foreach (late[i])
      late_granted += granted[late[i]];
    note($sformatf("far reinsertion: V %0d past r's start %0d, %0d late flows granted, r %s",
                   model.vtag(), model.start_tag[r], late_granted, model.stored[r] ? "still stored" : "granted"));
    if (late_granted != 2 || !model.stored[r])
      fail("far reinsertion granted ahead of a late flow that finishes before it");

    // The rest in finish order
    credit_pending += model.flow_count;
    wait_drained(1000);
    wait_cycles(30);
    check_all_granted();
    check_status_count();
    if (model.vtime_known)
      check_vtime("after the far reinsertion");
  endtask

  // Order check on a reinsertion behind V's band. V stands 100 units below a
  // multiple of 2^16, and five groups of nine flows arrive from the latest
  // finish down, which leaves five sublists of nine. The first holds r at V
  // with a frame of one unit, the second a at V, the third c, which starts
  // 200 units ahead of V, and the fourth n, which starts 100 units ahead.
  // The other flows start 600 units ahead and are not eligible. Decisions in
  // slots 0 to 3 grant r, a, n and c. r's status comes back in C1 of slot 1,
  // so its reinsertion takes V before a's grant moves V past the boundary,
  // and it finishes in the band just below V's. n's frame of the largest
  // increment is granted after that, and its new flow y, sent with n's empty
  // status in C1 of slot 3, finishes more than 2^18 after the reinsertion,
  // three bands ahead of V. The deletes of a and c leave pairs of 16, so
  // slot 2 merges the first two sublists, the reinsertion's target row is
  // still landing in slot 3, and slot 4 merges the middle two. Queue head x,
  // sent in C1 of slot 1, is refused in slots 3 and 4 and goes first in slot
  // 5, with y as the secondary insertion into the last sublist. The
  // reinsertion is searched in C0 of slot 6 while x and y land. Its search
  // ends in the first sublist, before y's row, and y finishes after it in
  // banded order, so it must not wait. It lands at the end of slot 7, and the
  // decision of slot 8 must grant r.
  localparam int BAND_GROUPS   = 5;
  localparam int BAND_BATCH    = BAND_GROUPS * BEHIND_MEMBERS - 1;
  localparam int BAND_PLACE    = 65536 - 100;
  localparam int BAND_LEAD     = 600;
  localparam int BAND_N_START  = 100;
  localparam int BAND_C_START  = 200;
  localparam int BAND_A_RECIP  = 40;
  localparam int BAND_R_LENGTH = 128;
  localparam int BAND_X_FINISH = 131500;
  localparam int BAND_FINISH [BAND_GROUPS] = '{700, 1200, 5000, 131150, 131400};

`ifdef BENCH_ROW_PROBE
  // Sublists before slot 0, then the plan of slot 5 and the search for the
  // reinsertion in C0 of slot 6, seen inside the row unit
  task automatic band_probe(longint zero_edge, int r, int x, int y);
    int counts;
    bit seen_x;
    bit seen_r;

    counts = 0;
    for (int e = 0; e < SUMMARY_ENTRIES; e++)
      if (dut.u_row.u_summary.entry_valid[e] && (e >= BAND_GROUPS || dut.u_row.u_summary.entry_count[e] != 5'd9))
        counts++;
    if (counts != 0)
      fail("row probe: the groups of the band case did not form five sublists of nine");

    // C0 of slot 5
    while (cycle < zero_edge + 14)
      wait_cycles(1);
    seen_x = dut.u_row.phase_c0 && dut.u_row.head_waited && !dut.u_row.primary_from_hs &&
             (int'(dut.u_row.primary.flow) == x) && dut.u_row.plan_ok;

    // C0 of slot 6
    while (cycle < zero_edge + 17)
      wait_cycles(1);
    seen_r = dut.u_row.phase_c0 && dut.u_row.primary_from_hs && (int'(dut.u_row.primary.flow) == r) &&
             (dut.u_row.back_kind == ROW_KIND_INSERT) && (int'(dut.u_row.back_x.flow) == x) &&
             dut.u_row.back_y.valid && (int'(dut.u_row.back_y.flow) == y) && (dut.u_row.search_index == 7'd0) &&
             !dut.u_row.hs_le_a && !dut.u_row.y_le_hs && !dut.u_row.order_hazard && dut.u_row.plan_ok;
    note($sformatf("row probe: slot 5 plans %0d first with %0d, slot 6 searches reinsertion %0d into entry %0d while they land in entry %0d, order check %0s",
                   x, y, r, int'(dut.u_row.search_index), int'(dut.u_row.back_index_a),
                   (dut.u_row.order_hazard === 1'b1) ? "set" : "clear"));
    if (!(seen_x && seen_r))
      fail($sformatf("row probe: reinsertion behind V's band not searched as planned (slot 5 %0d, slot 6 %0d)",
                     seen_x, seen_r));
  endtask
`endif

  task automatic band_order_check();
    int          r;
    int          a;
    int          n;
    int          c;
    int          x;
    int          reference;
    int          batch [BAND_BATCH];
    int          members [BAND_GROUPS][BEHIND_MEMBERS];
    int          taken;
    int          first;
    int          settled;
    int          r_before;
    int          winner;
    bit          built;
    logic [2:0]  r_band;
    logic [2:0]  y_band;
    logic [18:0] start;
    logic [18:0] lead;
    logic [30:0] body;
    longint      credit_edge;
    longint      zero_edge;
    longint      r_edge;

    burn_credits(900, 931);
    resync_vtime();
    check_mode   = CHECK_EXACT;
    hs_delay_min = 2;
    hs_delay_max = 2;
    for (int f = 0; f < FLOWS; f++) begin
      bound_taken[f] = 1'b0;
      flow_length[f] = 0;
    end

    // Slot phase from a grant that finds the grant queue empty
    reference = take_flow_at_v();
    enqueue(reference, 64);
    wait_enqueues(100);
    wait_cycles(30);
    paced_grants(1);
    if (!gnt_fresh)
      fail("reference grant of the band case found the grant queue busy");
    slot_reference = gnt_first_edge;
    wait_drained(200);
    wait_cycles(20);

    // Flows ahead of V, c, n and x granted once from V, which restarts their
    // ages
    foreach (batch[i]) begin
      batch[i] = take_reset_weight_at_v();
      enqueue(batch[i], 64);
      if (enq_fifo.size() > 16)
        wait_enqueues(400);
    end
    wait_enqueues(400);
    wait_cycles(60);
    first = int'(gnt_transfers);
    credit_pending += BAND_BATCH;
    while (gnt_transfers < first + BAND_BATCH && cycle < cycle_limit)
      wait_cycles(1);
    wait_head_status();
    wait_cycles(30);

    // V below the boundary, then the weights of r and a
    r = take_flow_at_v();
    a = take_flow_at_v();
    steer_vtime(BAND_PLACE, 16, take_flow_at_v());
    start = model.vtag();
    set_weight(r, 4);
    set_weight(a, BAND_A_RECIP);

    // Last finish tags through CTX_HIGH
    c    = batch[0];
    n    = batch[1];
    x    = batch[2];
    body = {start + 19'(BAND_C_START), 12'(SPAN_RECIP_MAX)};
    ring_write(16'h2004 + 16'(8 * c), {^body, body});
    model.raw_high_write(c, {^body, body});
    body = {start + 19'(BAND_N_START), 12'(SPAN_RECIP_MAX)};
    ring_write(16'h2004 + 16'(8 * n), {^body, body});
    model.raw_high_write(n, {^body, body});
    lead = start + 19'(BAND_LEAD);
    body = {lead, 12'(SPAN_RECIP_MAX)};
    for (int i = 2; i < BAND_BATCH; i++) begin
      ring_write(16'h2004 + 16'(8 * batch[i]), {^body, body});
      model.raw_high_write(batch[i], {^body, body});
    end
    taken = 3;
    for (int group = 0; group < BAND_GROUPS; group++)
      for (int i = 0; i < BEHIND_MEMBERS; i++) begin
        if (i == 0 && group < 4) begin
          members[group][i] = (group == 0) ? r : (group == 1) ? a : (group == 2) ? c : n;
        end
        else begin
          members[group][i] = batch[taken];
          taken++;
        end
      end
    if (model.vtag() != start)
      fail("V moved while the band case was built");

    // The groups from the latest finish down
    for (int group = BAND_GROUPS - 1; group >= 0; group--) begin
      for (int i = 0; i < BEHIND_MEMBERS; i++) begin
        if (members[group][i] == r)
          enqueue(r, BAND_R_LENGTH, 1'b1, 2);
        else if (members[group][i] == a || members[group][i] == n)
          enqueue(members[group][i], SPAN_LENGTH);
        else
          enqueue_at(members[group][i], start + 19'(BAND_FINISH[group]));
        if (enq_fifo.size() > 16)
          wait_enqueues(400);
      end
      wait_enqueues(400);
      wait_cycles(30);
    end
    wait_cycles(30);
    check_status_count();
    if (model.stored_count != BAND_GROUPS * BEHIND_MEMBERS)
      fail("band case: groups not stored");

    // The model would take the reinsertion as stored from its status, so the
    // grants of the case are checked by their edges alone
    check_mode       = CHECK_NONE;
    hs_delay_min     = 1;
    hs_delay_max     = 1;
    flow_length[r]   = BAND_R_LENGTH;
    refill_gap[n]    = 0;
    refill_length[n] = SPAN_LENGTH;
    settled          = int'(gnt_transfers);
    r_before         = granted[r];

    // Four credits reach the decision enable in C0 of slot 0, which ends at
    // zero_edge, and one more in C0 of slot 8
    credit_edge = edge_ending(1);
    zero_edge   = credit_edge + 5;
    enqueue(x, length_from(x, lead, start + 19'(BAND_X_FINISH)), 1'b1, 1, zero_edge + 4);
    while (cycle < credit_edge)
      wait_cycles(1);
    credit_pending += 4;
`ifdef BENCH_ROW_PROBE
    band_probe(zero_edge, r, x, n);
`endif
    while (cycle < zero_edge + 14)
      wait_cycles(1);
    hs_delay_min = 2;
    hs_delay_max = 2;

    // Steps at the ports
    r_edge = last_grant_edge[r];
    built  = (r_edge == zero_edge + 3) && (last_grant_edge[a] == zero_edge + 6) &&
             (last_grant_edge[n] == zero_edge + 9) && (last_grant_edge[c] == zero_edge + 12) &&
             (port_edge[r] == zero_edge + 4) && (port_edge[x] == zero_edge + 4) && (port_edge[n] == zero_edge + 10) &&
             (gnt_transfers == settled + 4);
    r_band = model.finish_tag[r][18:16] - model.vtag()[18:16];
    y_band = model.finish_tag[n][18:16] - model.vtag()[18:16];
    note($sformatf("band case: r %0d, a %0d, n %0d and c %0d granted at edges %0d, %0d, %0d and %0d, r's status and x %0d at %0d and %0d, y at %0d",
                   r, a, n, c, r_edge - zero_edge, last_grant_edge[a] - zero_edge, last_grant_edge[n] - zero_edge,
                   last_grant_edge[c] - zero_edge, x, port_edge[r] - zero_edge, port_edge[x] - zero_edge,
                   port_edge[n] - zero_edge));
    note($sformatf("band case: reinsertion finishes at %0d in band %0d, y at %0d in band %0d, %0d units apart, V %0d",
                   model.finish_tag[r], r_band, model.finish_tag[n], y_band,
                   19'(model.finish_tag[n] - model.finish_tag[r]), model.vtag()));
    if (!built)
      fail("band case not built as planned: edges planned 3, 6, 9 and 12, statuses 4 and 10, x at 4");
    if (!(model.stored[r] && model.stored[n] && r_band == 3'd7 && y_band >= 3'd3 && y_band <= 3'd5 &&
          19'(model.finish_tag[n] - model.finish_tag[r]) > 19'(TAG_HALF)))
      fail("stimulus of the band case does not place y more than 2^18 after the reinsertion behind V's band");

    // No decision before slot 8, whose grant must be r
    while (cycle < zero_edge + 19)
      wait_cycles(1);
    credit_pending += 1;
    while (cycle < zero_edge + 26)
      wait_cycles(1);
    if (gnt_transfers != settled + 4)
      fail($sformatf("band case: %0d grants before slot 8, planned 4", gnt_transfers - settled));
    while (gnt_transfers < settled + 5 && cycle < zero_edge + 40)
      wait_cycles(1);
    winner = -1;
    for (int f = 0; f < FLOWS; f++)
      if (last_grant_edge[f] == zero_edge + 27)
        winner = f;
    note($sformatf("band case: the decision of slot 8 grants flow %0d at edge %0d", winner, 27));
    if (winner != r || granted[r] != r_before + 2)
      fail($sformatf("band case: reinsertion of flow %0d not granted by the decision of slot 8, which grants flow %0d",
                     r, winner));

    // Drain in finish order
    wait_head_status();
    wait_cycles(30);
    check_mode = CHECK_EXACT;
    credit_pending += model.flow_count;
    wait_drained(4000);
    wait_cycles(30);
    check_all_granted();
    check_status_count();
    if (model.vtime_known)
      check_vtime("after the band case");
  endtask

  // ===========================================================================
  // Age of an enqueue that meets a jump of V
  // ===========================================================================
  // Flow B of R = 16 goes idle with last finish tag 1 just after V passes a
  // multiple of 2^19, and V is then steered to 131,161, past two multiples of
  // 2^16, so B has age 2. Flow A of R = 4,095 is then the only stored flow,
  // at V with a frame of 16,383 bytes, and its grant moves V to A's finish
  // tag 262,194, past two more. B's one-byte enqueue has its context read in
  // the C2 of that slot and takes V in the next C0, with age 3, so it starts
  // at V. With age 2 it would start at max(V, 1) = 1, which the modular
  // compare places 262,095 units ahead of V. B must then be granted ahead of
  // A's second frame of 4,829 bytes, decided in the next slot while B's
  // record holds V, and V must read 0x02002BDE after both. B's transfer is
  // tried in C2, C0 and C1 of the slots around A's decision.
  localparam int          JUMP_CASES       = 3;
  localparam int          JUMP_IDLE_RECIP  = 16;
  localparam int          JUMP_BEFORE      = 131161;
  localparam int          JUMP_SECOND      = 4829;
  localparam logic [25:0] JUMP_VTIME       = 26'h200_2BDE;

  task automatic age_at_jump();
    int          a;
    int          b;
    int          a_grants;
    int          b_grants;
    int          phase;
    int          lead;
    longint      first;
    longint      a_edge;
    longint      b_edge;

    burn_credits(900, 931);
    for (int f = 0; f < FLOWS; f++)
      bound_taken[f] = 1'b0;
    for (int offset = 0; offset < JUMP_CASES; offset++) begin
      resync_vtime();
      check_mode   = CHECK_EXACT;
      hs_delay_min = 2;
      hs_delay_max = 2;

      // B idle with last finish tag 1
      steer_vtime(0, 19, take_flow_at_v());
      b = take_flow_at_v();
      set_weight(b, JUMP_IDLE_RECIP);
      enqueue(b, 1);
      wait_enqueues(100);
      wait_cycles(30);
      paced_grants(1);
      wait_drained(200);
      wait_cycles(20);
      check_vtime($sformatf("after flow %0d went idle", b));

      // Two crossings while B is idle
      steer_vtime(JUMP_BEFORE, 19, take_flow_at_v());
      if (model.last_finish[b] != 19'd1 || model.age[b] != 2'd2 || model.enqueue_start(b) != model.vtag())
        fail($sformatf("stimulus left flow %0d with last finish %0d and age %0d at V %0d", b, model.last_finish[b],
                       model.age[b], model.vtag()));

      // A lands with a credit waiting and is decided in the first slot after
      // its summary write. B's transfer edge puts its context read in that slot.
      a = take_flow_at_v();
      set_weight(a, SPAN_RECIP_MAX);
      flow_length[a] = JUMP_SECOND;
      if (!gnt_fresh)
        fail("reference grant of the jump phase found the grant queue busy");
      slot_reference = gnt_first_edge;
      check_mode = CHECK_NONE;
      credit_pending += 1;
      wait_cycles(10);
      a_edge = edge_ending(1);
      lead   = ENQUEUE_LATENCY[1] + offset;
      b_edge = a_edge + longint'(lead);
      phase  = slot_cycle(b_edge);
      a_grants = granted[a];
      b_grants = granted[b];
      enqueue(a, SPAN_LENGTH, 1'b1, 2, a_edge);
      enqueue(b, 1, 1'b1, 1, b_edge);
      while (granted[a] == a_grants && cycle < cycle_limit)
        wait_cycles(1);
      if (port_edge[a] != a_edge || port_edge[b] != b_edge)
        fail($sformatf("jump phase transfers at edges %0d and %0d, planned %0d and %0d", port_edge[a], port_edge[b],
                       a_edge, b_edge));
      if (latency_last != ENQUEUE_LATENCY[1] || granted[b] != b_grants)
        fail($sformatf("flow %0d granted %0d cycles after its eligible latency, not in the slot of the read of flow %0d",
                       a, latency_last - ENQUEUE_LATENCY[1], b));
      wait_head_status();
      wait_cycles(40);
      check_vtime($sformatf("after the jump that met the enqueue of flow %0d in C%0d", b, phase));
      note($sformatf("jump phase: enqueue in C%0d, flow %0d age %0d, start %0d, V %0d after the grant of flow %0d",
                     phase, b, model.age[b], model.start_tag[b], model.vtag(), a));
      if (model.age[b] != 2'd3 || model.start_tag[b] != model.vtag())
        fail($sformatf("model starts flow %0d at %0d with age %0d after the jump to %0d", b, model.start_tag[b],
                       model.age[b], model.vtag()));

      // B and A's second frame in consecutive slots, B's record in flight
      // at the second update
      check_mode   = CHECK_EXACT;
      hs_delay_min = 8;
      hs_delay_max = 8;
      first = gnt_transfers;
      credit_pending += 2;
      while (gnt_transfers < first + 2 && cycle < cycle_limit)
        wait_cycles(1);
      wait_head_status();
      wait_cycles(30);
      if (granted[b] != b_grants + 1 || granted[a] != a_grants + 2 || last_grant_edge[b] > last_grant_edge[a])
        fail($sformatf("flow %0d not granted ahead of the second frame of flow %0d (enqueue in C%0d)", b, a, phase));
      check_vtime($sformatf("after flow %0d and the second frame of flow %0d (enqueue in C%0d)", b, a, phase));
      if (model.vtime != JUMP_VTIME)
        fail($sformatf("stimulus left V at 0x%07h after the jump phase, planned 0x%07h", model.vtime, JUMP_VTIME));
      wait_drained(400);
      wait_cycles(20);
    end
    check_all_granted();
  endtask

  // ===========================================================================
  // Age 2 with the last finish tag still ahead of V
  // ===========================================================================
  // V is steered 2,400 units below a multiple of 2^17. Sixteen flows of
  // R = 4,095 then take frames of about 14,000 bytes from V and are granted
  // in consecutive slots, each answering empty in the C0 after its grant, so
  // that their last finish tags lie from 109,573 to 117,251 units past that
  // multiple. The sixteen grants in a row take each of the sixteen in-flight
  // records once. Flow A goes first with a short frame, and its reinsertion
  // starts 2,000 units ahead of V. It holds V below the multiple while the
  // sixteen are granted, because with nothing stored V would jump to the
  // finish tag of the last of them. A's second frame then moves V just over
  // 85,536 units past the multiple, across two multiples of 2^16 and still
  // 24,000 units or more behind every last finish tag. Each of the sixteen
  // has age 2 and must start at its last finish tag. Flow Z comes back at V
  // with a frame of 16,383 bytes and the sixteen with one byte each, so Z is
  // the only eligible flow and must be granted first, then the sixteen in
  // the order of their last finish tags. A flow given age 3 would start at V
  // and be granted ahead of Z.
  localparam int AHEAD_FLOWS  = 16;
  localparam int AHEAD_BELOW  = 2400;
  localparam int AHEAD_LENGTH = 14000;
  localparam int AHEAD_STEP   = 64;
  localparam int AHEAD_LEAD   = 2000;
  localparam int AHEAD_PAST   = 85536;

  task automatic age_ahead_of_v();
    int          a;
    int          z;
    int          idle [AHEAD_FLOWS];
    longint      first;
    logic [18:0] start;
    logic [18:0] a_start;
    logic [18:0] boundary;

    burn_credits(900, 931);
    for (int f = 0; f < FLOWS; f++)
      bound_taken[f] = 1'b0;
    resync_vtime();
    check_mode   = CHECK_EXACT;
    hs_delay_min = 2;
    hs_delay_max = 2;
    steer_vtime((1 << 17) - AHEAD_BELOW, 17, take_flow_at_v());
    start    = model.vtag();
    boundary = start + 19'(AHEAD_BELOW);

    // A leads, the sixteen follow in finish order
    a = take_reset_weight_at_v();
    enqueue(a, length_from(a, start, start + 19'(AHEAD_LEAD)), 1'b1, 2);
    a_start = finish_for(a, start, length_from(a, start, start + 19'(AHEAD_LEAD)));
    flow_length[a] = length_from(a, a_start, boundary + 19'(AHEAD_PAST));
    for (int i = 0; i < AHEAD_FLOWS; i++) begin
      idle[i] = take_reset_weight_at_v();
      enqueue(idle[i], AHEAD_LENGTH + AHEAD_STEP * i);
    end
    wait_enqueues(200);
    wait_cycles(30);
    first = gnt_transfers;
    credit_pending += 1 + AHEAD_FLOWS;
    while (gnt_transfers < first + 1 + AHEAD_FLOWS && cycle < cycle_limit)
      wait_cycles(1);
    wait_head_status();
    wait_cycles(30);
    check_vtime("after the sixteen went idle");
    if (model.vtag() != a_start || !model.stored[a])
      fail($sformatf("stimulus left V at %0d with flow %0d stored from %0d", model.vtag(), a, a_start));

    // A's second frame carries V across two multiples of 2^16
    paced_grants(1);
    wait_drained(200);
    wait_cycles(20);
    check_vtime("after two crossings of 2^16");
    note($sformatf("age ahead: V %0d units past the multiple, last finish tags %0d to %0d units ahead",
                   19'(model.vtag() - boundary), model.distance(model.last_finish[idle[0]]),
                   model.distance(model.last_finish[idle[AHEAD_FLOWS - 1]])));
    for (int i = 0; i < AHEAD_FLOWS; i++)
      if (model.age[idle[i]] != 2'd2 || model.distance(model.last_finish[idle[i]]) < 20000 ||
          model.enqueue_start(idle[i]) != model.last_finish[idle[i]])
        fail($sformatf("stimulus left flow %0d with age %0d and last finish %0d at V %0d", idle[i],
                       model.age[idle[i]], model.last_finish[idle[i]], model.vtag()));

    // Z at V first, then the sixteen from their last finish tags
    z = take_reset_weight_at_v();
    enqueue(z, SPAN_LENGTH);
    for (int i = 0; i < AHEAD_FLOWS; i++)
      enqueue(idle[i], 1);
    wait_enqueues(200);
    wait_cycles(30);
    paced_grants(1 + AHEAD_FLOWS);
    for (int i = 0; i < AHEAD_FLOWS; i++)
      if (last_grant_edge[idle[i]] < last_grant_edge[z])
        fail($sformatf("flow %0d of age 2 granted ahead of flow %0d at V", idle[i], z));
    flow_length[a] = 0;
    wait_drained(400);
    wait_cycles(20);
    check_vtime("after the flows of age 2");
    check_all_granted();
  endtask

  // ===========================================================================
  // Run 7: tag wrap, idle aliasing, V not jumping past an in-flight flow
  // ===========================================================================
  task automatic test_tag_wrap();
    logic [25:0] v_idle_x;
    logic [25:0] v_idle_y;
    longint      travelled;
    longint      pass_start;
    int          x;
    int          y;
    int          other;
    int          wraps;

    check_mode   = CHECK_EXACT;
    hs_delay_min = 2;
    hs_delay_max = 2;
    // Idle flows in two age groups, and a flow of a third group with the
    // same place in its group as flow x
    x     = 843;
    y     = 780;
    other = 11;
    leading_starts();

    // Two deep flows of maximum increment move V by about 2^16 per grant
    flow_length[1] = 16383;
    flow_length[2] = 16383;
    enqueue(1, 16383, 1'b1, 400);
    enqueue(2, 16383, 1'b1, 400);
    enqueue(x, 16383);
    wait_enqueues(100);
    wait_cycles(30);
    while (model.active[x] && errors < 20)
      paced_grants(1);
    v_idle_x  = model.vtime;
    travelled = model.v_advance;
    note($sformatf("flow %0d idle at V %0d with last finish %0d", x, model.vtag(), model.last_finish[x]));

    // Move V by two thirds of the tag range
    pass_start = model.v_advance;
    while (model.v_advance - pass_start < 64'd2 * (64'd1 << 25) / 3 && errors < 20)
      paced_grants(1);
    check_vtime("after the first pass");

    // Flow x comes back after V moved 300,000 to about 430,000 units: its last
    // finish tag now looks up to 2^18 ahead, and age 3 must start it at V
    while (model.v_advance - travelled < 64'd280000 * 128 && errors < 20)
      paced_grants(1);

    // A restart in another group leaves the age of flow x at 3
    enqueue(other, 64);
    wait_enqueues(100);
    wait_cycles(30);
    while (model.active[other] && errors < 20)
      paced_grants(1);
    while (model.v_advance - travelled < 64'd300000 * 128 && errors < 20)
      paced_grants(1);
    note($sformatf("flow %0d back after V moved %0d units, age %0d, last finish %0d, V %0d",
                   x, (model.v_advance - travelled) >> 7, model.age[x], model.last_finish[x], model.vtag()));
    if (model.age[x] != 2'd3 || model.distance(model.last_finish[x]) < 20000)
      fail("stimulus did not place the last finish tag of the idle flow far ahead of V");
    check_context_high(x);
    enqueue(x, 16383);
    wait_enqueues(100);
    wait_cycles(30);
    paced_grants(8);
    while (model.active[x] && errors < 20 && cycle < cycle_limit - 20000)
      paced_grants(1);

    // Flow y goes idle well ahead of V and comes back at once: it keeps its
    // last finish tag. The deep flows take small frames so that V moves slowly.
    flow_length[1] = 2000;
    flow_length[2] = 2000;
    paced_grants(4);
    enqueue(y, 16383);
    wait_enqueues(100);
    wait_cycles(30);
    while (model.active[y] && errors < 20)
      paced_grants(1);
    v_idle_y = model.vtime;
    check_context_high(y);

    // A later restart in another group leaves the age of flow y at 0
    enqueue(other, 64);
    wait_enqueues(100);
    wait_cycles(30);
    while (model.active[other] && errors < 20)
      paced_grants(1);
    note($sformatf("flow %0d back after V moved %0d units, last finish %0d, V %0d, age %0d",
                   y, model.vtag() - v_idle_y[25:7], model.last_finish[y], model.vtag(), model.age[y]));
    if (model.distance(model.last_finish[y]) < 20000)
      fail("stimulus did not leave the last finish tag of flow y ahead of V");
    enqueue(y, 16383);
    wait_enqueues(100);
    wait_cycles(30);
    while (model.active[y] && errors < 20 && cycle < cycle_limit - 20000)
      paced_grants(1);
    check_vtime("after the idle flows returned");
    wraps = int'(model.v_advance >> 26);
    note($sformatf("V advanced %0d units and wrapped %0d times", model.v_advance >> 7, wraps));
    if (wraps < 1)
      fail("V did not wrap");

    // V must not pass an in-flight flow's next start
    truncate(1);
    truncate(2);
    paced_grants(4);
    wait_drained(400);
    set_weight(30, 8);
    set_weight(31, 4000);
    set_weight(32, 4000);
    set_weight(33, 4000);
    flow_length[30] = 1000;
    flow_length[31] = 1000;
    flow_length[32] = 1000;
    enqueue(30, 1000, 1'b1, 60);
    enqueue(31, 1000, 1'b1, 60);
    enqueue(32, 1000, 1'b1, 60);
    wait_enqueues(100);
    wait_cycles(30);
    model.floor_inflight_events = 0;
    hs_delay_min = 8;
    hs_delay_max = 8;
    paced_grants(24, 2, 30);
    enqueue(33, 1000);
    wait_enqueues(100);
    wait_cycles(30);
    paced_grants(24, 2, 30);
    note($sformatf("in-flight floor held V %0d times", model.floor_inflight_events));
    if (model.floor_inflight_events == 0)
      fail("stimulus never had V held by an in-flight finish tag");
    check_vtime("after the in-flight floor case");
    truncate(30);
    truncate(31);
    truncate(32);
    check_mode  = CHECK_NONE;
    credit_auto = 1'b1;
    wait_drained(2000);
    wait_cycles(20);
    check_all_granted();

    // Three flows of share 2/3 (R = 6) sum to twice the port rate. They fall
    // behind V by half a frame each round, and each reinsertion restarts from
    // V. Paced and exact with one and with two grants outstanding, then
    // drained and read back.
    burn_credits(900, 931);
    resync_vtime();
    check_mode   = CHECK_EXACT;
    hs_delay_min = 2;
    hs_delay_max = 2;
    model.restarts_at_v = 0;
    for (int f = 50; f < 53; f++) begin
      set_weight(f, 6);
      flow_length[f] = 4000 + 1000 * (f - 50);
      enqueue(f, flow_length[f], 1'b1, 400);
    end
    wait_enqueues(100);
    wait_cycles(30);
    paced_grants(30);
    hs_delay_min = 8;
    hs_delay_max = 8;
    paced_grants(30, 2, 30);
    check_vtime("after paced grants to shares above the port rate");
    note($sformatf("shares above the port rate: %0d reinsertions restarted at V", model.restarts_at_v));
    if (model.restarts_at_v < 40)
      fail($sformatf("only %0d reinsertions of flows behind V", model.restarts_at_v));
    for (int f = 50; f < 53; f++)
      truncate(f);
    paced_grants(3);
    wait_drained(400);
    wait_cycles(20);
    for (int f = 50; f < 53; f++)
      check_context_high(f);

    // The same shares at full rate, with relaxed checks
    check_mode   = CHECK_RELAXED;
    hs_delay_min = 1;
    hs_delay_max = 8;
    for (int f = 50; f < 53; f++)
      enqueue(f, flow_length[f], 1'b1, 400);
    credit_auto  = 1'b1;
    wait_cycles(1500);
    for (int f = 50; f < 53; f++) begin
      truncate(f);
      flow_length[f] = 0;
    end
    wait_drained(400);
    wait_cycles(20);
    check_all_granted();
    tag_span();
    insertion_span();
    floor_pending();
    far_secondary();
    behind_boundary();
    far_reinsertion();
    band_order_check();
    age_at_jump();
    age_ahead_of_v();
  endtask

  // ===========================================================================
  // Run 8: MAC credits and grant backpressure
  // ===========================================================================
  task automatic test_credits();
    longint balance;
    int     burst;
    check_register(REG_CREDITS, 32'd0, 32'h0000_0FFF, "CREDITS after reset");
    check_mode   = CHECK_RELAXED;
    hs_delay_min = 1;
    hs_delay_max = 8;
    for (int f = 0; f < 40; f++)
      enqueue(200 + f, random_range(64, 16383), 1'b1, 24);
    wait_enqueues(400);
    wait_cycles(300);
    if (gnt_transfers != 0)
      fail("grant without any credit");

    // One credit, one grant
    credit_pending = 1;
    wait_cycles(60);
    if (gnt_transfers != 1)
      fail($sformatf("%0d grants for one credit", gnt_transfers));
    wait_cycles(100);

    // Bursts
    for (int i = 0; i < 16; i++) begin
      credit_pending += random_range(1, 20);
      wait_cycles(random_range(10, 150));
    end

    // Long backpressure: four decisions at most
    ready_mode  = 2;
    ready_value = 1'b0;
    credit_pending += 50;
    wait_cycles(200);
    balance = credits_given - gnt_transfers;
    check_register(REG_CREDITS, 32'(balance - 4), 32'h0000_0FFF, "CREDITS with four grants held");
    ready_value = 1'b1;
    wait_cycles(50);

    // Random backpressure stretches with credits in bursts
    ready_mode = 1;
    for (int i = 0; i < 20; i++) begin
      credit_pending += random_range(1, 30);
      wait_cycles(random_range(20, 120));
      if (i % 5 == 4) begin
        ready_mode  = 0;
        quiesce_and_resync();
        ready_mode  = 1;
      end
    end
    ready_mode  = 0;
    credit_auto = 1'b1;
    wait_drained(3000);
    credit_auto = 1'b0;
    wait_cycles(30);
    check_register(REG_CREDITS, 32'(credits_given - gnt_transfers), 32'h0000_0FFF, "CREDITS after drain");
    burn_credits(600, 700);

    // Bursts of one to three credits, each answered by exactly that many
    // grants in the model's order; the first status returns after the third grant
    resync_vtime();
    check_mode   = CHECK_EXACT;
    hs_delay_min = 8;
    hs_delay_max = 8;
    for (int f = 0; f < 8; f++) begin
      flow_length[400 + f] = 500 + 700 * f;
      enqueue(400 + f, 500 + 700 * f, 1'b1, 12);
    end
    wait_enqueues(100);
    wait_cycles(30);
    for (int i = 0; i < 16; i++) begin
      balance = gnt_transfers;
      burst   = random_range(1, 3);
      paced_grants(burst, burst, 30);
      if (gnt_transfers - balance != burst)
        fail($sformatf("%0d grants for a burst of %0d credits", gnt_transfers - balance, burst));
    end
    check_vtime("after the credit bursts");
    check_register(REG_CREDITS, 32'd0, 32'h0000_0FFF, "CREDITS after the bursts");
    for (int f = 0; f < 8; f++)
      truncate(400 + f);
    credit_auto = 1'b1;
    wait_drained(2000);
    check_all_granted();
    check_grant_counter();
  endtask

  // ===========================================================================
  // Run 9: ring frames, registers, weight writes
  // ===========================================================================
  task automatic test_ring();
    bit          found;
    logic [63:0] frame;
    logic [63:0] request;
    logic [7:0]  opcode;
    logic [31:0] value;
    int          refusals;
    int          flow;

    check_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    check_status_count();
    check_register(REG_ERRORS, 32'd0, 32'h00FF_FFFF, "ERRORS after reset");
    check_register(REG_VTIME, 32'd0, 32'h03FF_FFFF, "VTIME after reset");

    // Hop forwarding: request with hop 3, a response in transit
    for (int kind = 0; kind < 3; kind++) begin
      case (kind)
        0: request = {8'd3, 8'h01, 16'h0000, 32'hDEAD_BEEF};
        1: request = {8'd0, 8'h81, 16'h0004, 32'h1234_5678};
        default: request = {8'd7, 8'hC2, 16'h2000, 32'h0BAD_F00D};
      endcase
      ring_rx.delete();
      ring_rx_time.delete();
      ring_send(request);
      ring_wait_frame(found, frame, 40);
      if (!found)
        fail($sformatf("frame 0x%016h not forwarded", request));
      else begin
        if (kind == 0)
          request[63:56] = request[63:56] - 8'd1;
        if (frame != request)
          fail($sformatf("forwarded 0x%016h, expected 0x%016h", frame, request));
        note($sformatf("frame forwarded %0d ring cycles after it arrived", ring_rx_delay));
        if (ring_rx_delay < 1 || ring_rx_delay > 2)
          fail($sformatf("frame forwarded %0d ring cycles late", ring_rx_delay));
      end
      wait_ring_idle(20);
      if (ring_rx.size() != 0)
        fail("extra frame after a forwarded one");
    end

    // Refusals
    refusals = 0;
    ring_access(1'b0, 16'h0018, '0, opcode, value);
    refusals++;
    if (opcode != 8'hC1)
      fail($sformatf("read of 0x0018 answered 0x%02h", opcode));
    ring_access(1'b1, 16'h0FFC, 32'h1, opcode, value);
    refusals++;
    if (opcode != 8'hC2)
      fail($sformatf("write of 0x0FFC answered 0x%02h", opcode));
    ring_access(1'b0, 16'h4000, '0, opcode, value);
    refusals++;
    if (opcode != 8'hC1)
      fail($sformatf("read of 0x4000 answered 0x%02h", opcode));
    ring_access(1'b1, REG_ID, 32'h1234_5678, opcode, value);
    refusals++;
    if (opcode != 8'hC2)
      fail($sformatf("write of the read-only ID answered 0x%02h", opcode));
    ring_access(1'b0, 16'h1002, '0, opcode, value);
    refusals++;
    if (opcode != 8'hC1)
      fail($sformatf("read of the unaligned 0x1002 answered 0x%02h", opcode));
    check_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a refused write");

    // Unknown opcode with hop 0
    ring_rx.delete();
    ring_rx_time.delete();
    ring_send({8'd0, 8'h03, REG_ID, 32'hCAFE_0003});
    ring_wait_frame(found, frame, 200);
    refusals++;
    if (!found || frame != {8'd0, 8'hC3, REG_ID, 32'hCAFE_0003})
      fail($sformatf("opcode 0x03 answered with frame 0x%016h", frame));
    check_register(REG_ERRORS, 32'(refusals) << 16, 32'h00FF_FFFF, "ERRORS after refusals");
    ring_write(REG_ERRORS, 32'h00FF_0000);
    check_register(REG_ERRORS, 32'd0, 32'h00FF_FFFF, "ERRORS after clearing");

    // Weight of an idle flow
    set_weight(40, 100);
    check_register(16'h1000 + 16'(4 * 40), 32'd100, 32'hFFFF_FFFF, "WEIGHT of flow 40");
    check_register(16'h1000 + 16'(4 * 39), 32'd4095, 32'hFFFF_FFFF, "WEIGHT of flow 39 after the sweep");
    check_register(16'h2000 + 16'(8 * 39), 32'd0, 32'hFFFF_FFFF, "CTX_LOW of flow 39 after the sweep");
    check_context_high(40);

    // Both halves of idle flows in every bank, reserved bits and parity included
    for (int bank = 0; bank < 4; bank++)
      for (int member = 0; member < 2; member++) begin
        flow = 256 * bank + 57 + 150 * member;
        check_register(16'h2000 + 16'(8 * flow), 32'd0, 32'hFFFF_FFFF,
                       $sformatf("CTX_LOW of flow %0d after the sweep", flow));
        check_register(16'h2004 + 16'(8 * flow), 32'h0000_0FFF, 32'hFFFF_FFFF,
                       $sformatf("CTX_HIGH of flow %0d after the sweep", flow));
      end
    check_register(REG_ERRORS, 32'd0, 32'h00FF_FFFF, "ERRORS after reading the swept context");

    // Weight write to a backlogged flow
    check_mode   = CHECK_EXACT;
    hs_delay_min = 2;
    hs_delay_max = 2;
    for (int f = 40; f < 44; f++) begin
      flow_length[f] = 2000;
      enqueue(f, 2000, 1'b1, 12);
    end
    wait_enqueues(100);
    wait_cycles(30);
    paced_grants(6);
    set_weight(41, 16);
    check_register(16'h1000 + 16'(4 * 41), 32'd16, 32'hFFFF_FFFF, "WEIGHT of backlogged flow 41");
    for (int f = 40; f < 44; f++)
      if (model.stored[f]) begin
        check_register(16'h2000 + 16'(8 * f), {^{1'b1, model.head_length[f]}, 15'd0, 1'b1, 1'b0,
                       model.head_length[f]}, 32'hFFFF_FFFF, $sformatf("CTX_LOW of backlogged flow %0d", f));
        break;
      end
    paced_grants(10);

    // Weight write to a flow in flight that then reinserts
    ready_mode  = 2;
    ready_value = 1'b0;
    credit_pending += 1;
    wait_cycles(30);
    if (!qm_gnt_valid)
      fail("no grant pending for the in-flight weight write");
    flow = int'(qm_gnt_flow);
    set_weight(flow, 2000);
    ready_value = 1'b1;
    wait_head_status();
    wait_cycles(27);
    ready_mode = 0;
    paced_grants(10);

    // Weight write to a flow in flight whose status is empty
    for (int f = 40; f < 44; f++)
      truncate(f);
    ready_mode  = 2;
    ready_value = 1'b0;
    while (model.stored_count > 0 && errors < 20) begin
      credit_pending += 1;
      for (int i = 0; i < 100 && !qm_gnt_valid; i++)
        wait_cycles(1);
      if (!qm_gnt_valid) begin
        fail("no grant for one credit with flows backlogged");
        break;
      end
      flow = int'(qm_gnt_flow);
      set_weight(flow, 1000 + flow);
      ready_value = 1'b1;
      wait_head_status();
      wait_cycles(27);
      ready_value = 1'b0;
      if (!model.active[flow])
        check_context_high(flow);
    end
    ready_mode = 0;
    wait_drained(500);
    for (int f = 40; f < 44; f++)
      check_register(16'h1000 + 16'(4 * f), 32'(model.recip[f]), 32'h0000_0FFF,
                     $sformatf("WEIGHT of flow %0d", f));

    check_vtime("after the weight writes");
    check_status_count();
    check_grant_counter();
    check_register(REG_CREDITS, 32'(credits_given - gnt_transfers), 32'h0000_0FFF, "CREDITS");
    check_all_granted();

    // Weight writes racing the grants and empty statuses of their flows at
    // full rate, one deep flow and two that go idle and return at once. The
    // writes meet grant reads and empty-status writes of their flows in
    // varying cycles. Each flow then holds the last weight written.
    check_mode      = CHECK_NONE;
    hs_delay_min    = 1;
    hs_delay_max    = 3;
    flow_length[45] = 600;
    enqueue(45, 600, 1'b1, 100000);
    auto_flow_low   = 46;
    auto_flow_high  = 47;
    auto_len_min    = 64;
    auto_len_max    = 600;
    auto_depth      = 1;
    auto_enq        = 1'b1;
    credit_auto     = 1'b1;
    for (int i = 0; i < 36; i++) begin
      flow = (i % 4 == 0) ? 45 : 46 + i % 2;
      set_weight(flow, 64 + 29 * i);
      wait_cycles(i % 7);
    end
    auto_enq = 1'b0;
    truncate(45);
    wait_drained(2000);
    wait_cycles(20);
    for (int f = 45; f < 48; f++) begin
      check_register(16'h1000 + 16'(4 * f), 32'(model.recip[f]), 32'hFFFF_FFFF, $sformatf("WEIGHT of flow %0d", f));
      ring_read(16'h2004 + 16'(8 * f), value);
      if (value[11:0] != model.recip[f] || ^value != 1'b0)
        fail($sformatf("CTX_HIGH of flow %0d reads 0x%08h after the racing writes, weight %0d", f, value,
                       model.recip[f]));
    end
    check_register(REG_ERRORS, 32'd0, 32'h0000_00FF, "parity errors after the racing writes");
    check_status_count();
    check_all_granted();
  endtask

  task automatic wait_ring_idle(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // ===========================================================================
  // Run 10: protocol and parity errors
  // ===========================================================================
  task automatic test_errors();
    logic [31:0] value;
    logic [31:0] bad_low;
    logic [31:0] bad_high;
    int          parity;
    int          protocol;
    int          flow;

    parity   = 0;
    protocol = 0;
    check_mode   = CHECK_EXACT;
    hs_delay_min = 2;
    hs_delay_max = 2;

    // Head status with no outstanding grant
    stray_hs_flow    = 10'd77;
    stray_hs_request = 1'b1;
    wait_cycles(10);
    protocol++;
    check_register(REG_ERRORS, 32'(protocol) << 8, 32'h00FF_FFFF, "ERRORS after a stray head status");

    // A stray head status while a grant is outstanding for another flow
    enqueue(78, 500);
    wait_enqueues(100);
    wait_cycles(30);
    hs_delay_min = 20;
    hs_delay_max = 20;
    credit_pending = 1;
    while (gnt_transfers < 1)
      wait_cycles(1);
    stray_hs_flow    = 10'd79;
    stray_hs_request = 1'b1;
    wait_cycles(40);
    protocol++;
    hs_delay_min = 2;
    hs_delay_max = 2;
    check_register(REG_ERRORS, 32'(protocol) << 8, 32'h00FF_FFFF, "ERRORS after a mismatched head status");

    // Raw context halves with a wrong parity bit
    flow     = 300;
    bad_low  = {1'b1, 31'd0};
    bad_high = model.high_word(flow) ^ 32'h8000_0000;
    ring_write(16'h2000 + 16'(8 * flow), bad_low);
    ring_write(16'h2004 + 16'(8 * flow), bad_high);
    check_register(REG_ERRORS, 32'(protocol) << 8, 32'h00FF_FFFF, "ERRORS after raw writes");
    ring_read(16'h2000 + 16'(8 * flow), value);
    parity++;
    if (value != bad_low)
      fail($sformatf("CTX_LOW reads 0x%08h, written 0x%08h", value, bad_low));
    ring_read(16'h2004 + 16'(8 * flow), value);
    parity++;
    if (value != bad_high)
      fail($sformatf("CTX_HIGH reads 0x%08h, written 0x%08h", value, bad_high));
    check_register(REG_ERRORS, (32'(protocol) << 8) | 32'(parity), 32'h00FF_FFFF, "ERRORS after reading bad words");

    // Enqueue read and grant read of the bad high half
    enqueue(flow, 3000);
    wait_enqueues(100);
    wait_cycles(30);
    parity++;
    check_register(REG_ERRORS, (32'(protocol) << 8) | 32'(parity), 32'h00FF_FFFF, "ERRORS after the enqueue read");
    paced_grants(1);
    parity++;
    wait_cycles(10);
    check_register(REG_ERRORS, (32'(protocol) << 8) | 32'(parity), 32'h00FF_FFFF, "ERRORS after the grant read");
    check_context_high(flow);
    check_register(REG_ERRORS, (32'(protocol) << 8) | 32'(parity), 32'h00FF_FFFF, "ERRORS after the status rewrote the word");
    ring_write(REG_ERRORS, 32'h0000_00FF);
    check_register(REG_ERRORS, 32'(protocol) << 8, 32'h00FF_FFFF, "ERRORS after clearing parity");

    wait_drained(200);

    // Parity counter saturates: a deep flow whose high half has a wrong parity
    // bit, read by its enqueue and by each of its grants
    flow     = 310;
    bad_high = model.high_word(flow) ^ 32'h8000_0000;
    ring_write(16'h2004 + 16'(8 * flow), bad_high);
    flow_length[flow] = 200;
    enqueue(flow, 200, 1'b1, 300);
    wait_enqueues(100);
    credit_pending += 300;
    while (granted[flow] < 300 && cycle < cycle_limit)
      wait_cycles(1);
    wait_drained(200);
    wait_cycles(10);
    flow_length[flow] = 0;
    check_register(REG_ERRORS, (32'(protocol) << 8) | 32'd255, 32'h00FF_FFFF,
                   "ERRORS with the parity counter saturated");
    check_context_high(flow);
    ring_write(REG_ERRORS, 32'h0000_00FF);
    check_register(REG_ERRORS, 32'(protocol) << 8, 32'h00FF_FFFF,
                   "ERRORS after clearing the saturated parity count");

    // Credit overflow: exactly full, then one more
    credit_pending = 4095 - int'(credits_given - gnt_transfers);
    wait_cycles(30);
    check_register(REG_CREDITS, 32'd4095, 32'h0000_0FFF, "CREDITS when full");
    check_register(REG_ERRORS, 32'(protocol) << 8, 32'h00FF_FFFF, "ERRORS with credits full");
    credit_pending = 1;
    wait_cycles(10);
    protocol++;
    check_register(REG_CREDITS, 32'd4095, 32'h0000_0FFF, "CREDITS after overflow");
    check_register(REG_ERRORS, 32'(protocol) << 8, 32'h00FF_FFFF, "ERRORS after a credit overflow");
    credit_pending = 200;
    wait_cycles(10);
    protocol++;
    check_register(REG_ERRORS, 32'(protocol) << 8, 32'h00FF_FFFF, "ERRORS after a second overflow");

    // Protocol counter saturates
    for (int i = 0; i < 260; i++) begin
      stray_hs_flow    = 10'd90;
      stray_hs_request = 1'b1;
      wait_cycles(1);
    end
    wait_cycles(10);
    check_register(REG_ERRORS, 32'd255 << 8, 32'h00FF_FFFF, "ERRORS with the protocol counter saturated");
    ring_write(REG_ERRORS, 32'h0000_FF00);
    check_register(REG_ERRORS, 32'd0, 32'h00FF_FFFF, "ERRORS after clearing");

    check_all_granted();
  endtask

  // ===========================================================================
  // Run 11: resets
  // ===========================================================================
  // Traffic from the bench's own random stimulus, then stopped cleanly enough
  // that the model restarts from reset.
  task automatic random_traffic(int cycles);
    check_mode    = CHECK_RELAXED;
    auto_len_min  = 1;
    auto_len_max  = 16383;
    auto_depth    = random_range(1, 4);
    auto_enq      = 1'b1;
    credit_auto   = 1'b1;
    hs_delay_min  = 1;
    hs_delay_max  = 8;
    wait_cycles(cycles);
  endtask

  task automatic core_reset_pulse(int length);
    @(negedge clk);
    rst_n = 1'b0;
    engine_enable = 1'b0;
    wait_cycles(length);
    @(negedge clk);
    rst_n        = 1'b1;
    release_edge = cycle;
  endtask

  // Outcome of one ring read with a reset at a given point after its first byte.
  // kind 0: ring reset alone, 1: core reset alone, 2: both.
  task automatic ring_read_with_reset(int kind, int delay_core_cycles);
    bit          found;
    logic [63:0] frame;
    logic [63:0] request;
    int          frames;
    ring_rx.delete();
    ring_rx_time.delete();
    request = {8'd0, 8'h01, REG_ID, 32'd0};
    fork
      ring_send(request);
      begin
        wait_cycles(delay_core_cycles);
        if (kind != 1) begin
          ring_rst_n = 1'b0;
          ring_in_reset_view = 1'b1;
        end
        if (kind != 0) begin
          rst_n = 1'b0;
          engine_enable = 1'b0;
        end
      end
    join
    if (kind == 1) begin
      // Core reset alone: the ring answers, done with the right data or refused
      ring_wait_frame(found, frame, 200);
      if (found && frame[55:48] == 8'h81)
        outcome_done++;
      if (found && frame[55:48] == 8'hC1)
        outcome_refused++;
      if (!found)
        fail($sformatf("core reset %0d cycles into a ring read: no response", delay_core_cycles));
      else if (frame[55:48] == 8'h81 && frame[31:0] != ID_VALUE)
        fail($sformatf("core reset %0d cycles into a ring read: done with 0x%08h", delay_core_cycles, frame[31:0]));
      else if (frame[55:48] != 8'h81 && frame[55:48] != 8'hC1)
        fail($sformatf("core reset %0d cycles into a ring read: opcode 0x%02h", delay_core_cycles, frame[55:48]));
      wait_cycles(CORE_RESET_MIN);
    end
    else begin
      // Ring reset at its minimum length, the core in reset for at least its own
      ring_wait_frame(found, frame, 1);
      if (found)
        outcome_done++;
      else
        outcome_lost++;
      repeat (RING_RESET_MIN) @(negedge ring_clk);
      if (ring_out_frame || ring_out_data != 8'd0)
        fail("ring outputs not idle in ring reset");
      if (kind == 2)
        wait_cycles(CORE_RESET_MIN);
      ring_rst_n = 1'b1;
      // Access in the first ring cycle after the reset ends
      @(negedge ring_clk);
      ring_in_reset_view = 1'b0;
      ring_rx.delete();
      ring_send({8'd0, 8'h01, REG_STATUS, 32'd0});
      ring_wait_frame(found, frame, 60);
      if (found && frame[55:48] != 8'h81 && frame[55:48] != 8'hC1)
        fail($sformatf("first access after ring reset answered 0x%02h", frame[55:48]));
      wait_ring_idle(20);
      frames = ring_rx.size();
      if (frames != 0)
        fail($sformatf("%0d stray ring frames after a ring reset at %0d cycles", frames, delay_core_cycles));
    end
    if (kind != 0) begin
      @(negedge clk);
      rst_n        = 1'b1;
      release_edge = cycle;
    end
  endtask

  // A ring read in the sweep must be refused; the refusal is counted
  task automatic ring_sweep_read();
    logic [7:0]  opcode;
    logic [31:0] value;
    ring_access(1'b0, REG_ID, '0, opcode, value);
    if (cycle < release_edge + SWEEP_CYCLES && opcode != 8'hC1)
      fail($sformatf("ring read answered 0x%02h %0d cycles after the core reset, in the sweep",
                     opcode, cycle - release_edge));
    if (opcode == 8'hC1)
      sweep_refusals++;
  endtask

  task automatic restart_after_core_reset(bit first_cycle_access);
    bench_clear();
    engine_enable = 1'b1;
    if (first_cycle_access) begin
      // Enqueue, head status and a credit in the first cycle after release
      enqueue(500, 1000);
      stray_hs_flow    = 10'd501;
      stray_hs_request = 1'b1;
      wait_cycles(8);
      ring_sweep_read();
    end
    wait_sweep();
    wait_enqueues(100);
  endtask

  // Core reset while the empty status of the fourth grant since the last
  // reset waits for its context write. After the sweep, an enqueue of that
  // flow must be taken and granted as if the status had never come.
  task automatic reset_in_status_write(int delay, int offset);
    int flow;
    int spent;
    core_reset_pulse(CORE_RESET_MIN);
    restart_after_core_reset(1'b0);
    check_mode   = CHECK_EXACT;
    hs_delay_min = delay;
    hs_delay_max = delay;
    for (int f = 0; f < 4; f++)
      enqueue(710 + f, 300 + 100 * f);
    wait_enqueues(100);
    wait_cycles(30);
    credit_pending = 4;
    spent = 0;
    while (hs_sent < 4 && spent < 300) begin
      wait_cycles(1);
      spent++;
    end
    if (hs_sent < 4) begin
      fail("four grants not answered before the reset");
      return;
    end
    flow = int'(qm_hs_flow);
    wait_cycles(offset);
    core_reset_pulse(CORE_RESET_MIN);
    restart_after_core_reset(1'b0);
    credit_pending = 1;
    enqueue(flow, 700);
    wait_enqueues(300);
    wait_drained(300);
    if (granted[flow] != 1)
      fail($sformatf("flow %0d not granted after a reset during its empty status (delay %0d, offset %0d)",
                     flow, delay, offset));
  endtask

  task automatic test_resets();
    logic [7:0]  opcode;
    logic [31:0] value;
    int          delay;

    // Core reset alone in mid-traffic, minimum length, access right after
    for (int round = 0; round < 3; round++) begin
      random_traffic(random_range(200, 900));
      ring_in_reset_view = 1'b0;
      core_reset_pulse(CORE_RESET_MIN);
      sweep_refusals = 0;
      restart_after_core_reset(1'b1);
      check_mode = CHECK_EXACT;
      // The status sampled on the second edge after release may be dropped in reset or counted
      ring_read(REG_ERRORS, value);
      if ((value & 32'h0000_00FF) != 0 || value[15:8] > 8'd1 || value[23:16] != 8'(sweep_refusals))
        fail($sformatf("ERRORS after core reset %0d reads 0x%08h, %0d refusals in the sweep", round, value,
                       sweep_refusals));
      if (value[23:8] != 0)
        ring_write(REG_ERRORS, 32'h00FF_FF00);
      check_register(REG_CREDITS, 32'd0, 32'h0000_0FFF, $sformatf("CREDITS after core reset %0d", round));
      check_register(REG_GRANTS, 32'd0, 32'hFFFF_FFFF, $sformatf("GRANTS after core reset %0d", round));
      check_register(REG_VTIME, 32'd0, 32'h03FF_FFFF, $sformatf("VTIME after core reset %0d", round));
      check_status_count();
      enqueue(502, 2000);
      enqueue(503, 100);
      wait_enqueues(100);
      wait_cycles(30);
      paced_grants(3);
      check_vtime($sformatf("after core reset %0d", round));
      wait_drained(100);
    end

    // Core reset in the empty-status write of each slot phase
    for (int delay = 1; delay <= 3; delay++)
      for (int offset = 0; offset < 3; offset++)
        reset_in_status_write(delay, offset);

    // Ring reset alone in mid-traffic: the core keeps scheduling
    random_traffic(300);
    for (int round = 0; round < 2; round++) begin
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      ring_in_reset_view = 1'b1;
      repeat (RING_RESET_MIN) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      @(negedge ring_clk);
      ring_in_reset_view = 1'b0;
      wait_cycles(100);
      check_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a ring reset in traffic");
    end
    auto_enq = 1'b0;
    wait_drained(4000);
    check_all_granted();

    // Each phase of a ring read: ring reset, core reset, both
    check_mode = CHECK_NONE;
    for (int kind = 0; kind < 3; kind++) begin
      outcome_done    = 0;
      outcome_refused = 0;
      outcome_lost    = 0;
      // Core cycle by core cycle through the handshake, coarser elsewhere
      for (delay = 0; delay < 130; delay += (kind == 1 && delay >= 40 && delay < 90) ? 1 : 3) begin
        ring_read_with_reset(kind, delay);
        if (kind != 0) begin
          restart_after_core_reset(1'b0);
        end
        check_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF,
                       $sformatf("ID after reset kind %0d at %0d cycles", kind, delay));
        if (errors > 10)
          break;
      end
      note($sformatf("reset kind %0d in a ring read: %0d done, %0d refused, %0d without response",
                     kind, outcome_done, outcome_refused, outcome_lost));
    end

    // Both resets together from a random state, then ring access refused during the sweep
    random_traffic(500);
    @(negedge clk);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_reset_view = 1'b1;
    engine_enable = 1'b0;
    wait_cycles(CORE_RESET_MIN);
    @(negedge clk);
    rst_n        = 1'b1;
    ring_rst_n   = 1'b1;
    release_edge = cycle;
    bench_clear();
    engine_enable = 1'b1;
    enqueue(600, 800);
    wait_cycles(6);
    ring_in_reset_view = 1'b0;
    ring_access(1'b0, REG_ID, '0, opcode, value);
    note($sformatf("ring read sent in the sweep answered 0x%02h %0d cycles after the release",
                   opcode, cycle - release_edge));
    if (opcode != 8'hC1 && !(opcode == 8'h81 && cycle > release_edge + SWEEP_CYCLES))
      fail($sformatf("ring read during the sweep answered 0x%02h", opcode));
    wait_sweep();
    wait_enqueues(100);
    check_register(REG_ERRORS, 32'd1 << 16, 32'h00FF_FFFF, "ERRORS after a refusal in the sweep");
    check_mode = CHECK_EXACT;
    enqueue(601, 400);
    wait_enqueues(100);
    wait_cycles(30);
    paced_grants(4);
    check_vtime("after both resets");
    wait_drained(200);
    check_all_granted();
  endtask

  // ===========================================================================
  // Run 12: mixed random traffic
  // ===========================================================================
  task automatic test_random();
    int stored_flows[$];
    int flow;
    for (int segment = 0; segment < 5; segment++) begin
      // Full rate, relaxed checks
      check_mode     = CHECK_RELAXED;
      settle_cycles  = 120;
      auto_flow_low  = 0;
      auto_flow_high = 863;
      auto_len_min   = random_range(1, 2000);
      auto_len_max   = random_range(auto_len_min, 16383);
      auto_depth     = random_range(1, 5);
      hs_len_min     = 1;
      hs_len_max     = 16383;
      hs_delay_min   = 1;
      hs_delay_max   = random_range(1, 8);
      // The middle segment runs at capacity with an offer held at the port
      auto_limit     = (segment == 2) ? CAPACITY + 1 : random_range(20, CAPACITY);
      auto_enq       = 1'b1;
      while (model.flow_count < ((segment == 2) ? CAPACITY : auto_limit / 2) && cycle < cycle_limit)
        wait_cycles(1);
      wait_cycles(settle_cycles);
      if (segment == 2)
        check_status_count();
      credit_auto    = random_range(0, 1);
      ready_mode     = random_range(0, 1);
      ready_low_min  = 1;
      ready_low_max  = random_range(2, 60);
      for (int step = 0; step < 30; step++) begin
        if (step % 10 == 9)
          quiesce_and_resync();
        if (!credit_auto)
          credit_pending += random_range(1, 40);
        // Frames joining backlogged flows
        if (random_range(0, 3) == 0) begin
          flow = random_range(0, 863);
          if (model.stored[flow] && qm_frames[flow] >= 2 && !flow_queued(flow))
            enqueue(flow, 100, 1'b0);
        end
        wait_cycles(random_range(10, 40));
      end
      auto_enq    = 1'b0;
      ready_mode  = 0;
      credit_auto = 1'b1;
      wait_drained(8000);
      burn_credits(864, 895);
      note($sformatf("segment %0d full rate done at cycle %0d, %0d grants", segment, cycle, gnt_transfers));

      // Paced, exact, on flows that full-rate traffic never touches
      resync_vtime();
      check_mode   = CHECK_EXACT;
      hs_delay_min = 2;
      hs_delay_max = 2;
      if (random_range(0, 1) == 1) begin
        flow = random_range(896, 1023);
        set_weight(flow, random_range(4, 4095));
      end
      for (int i = 0; i < 10; i++) begin
        flow = random_range(896, 1023);
        if (!model.active[flow] && !flow_queued(flow))
          enqueue(flow, random_range(1, 16383), 1'b1, random_range(1, 3));
      end
      wait_enqueues(200);
      wait_cycles(30);
      // Two decisions in a row only while the first status is still out
      if (random_range(0, 1) == 1) begin
        hs_delay_min = 8;
        hs_delay_max = 8;
        paced_grants(40, 2, 30);
      end
      else
        paced_grants(40, 1, 30);
      wait_drained(600);
      check_vtime($sformatf("after paced segment %0d", segment));
    end
    check_all_granted();
    check_status_count();
    check_grant_counter();

    // Low halves of idle flows after traffic, one flow in every 64
    for (flow = 13; flow < FLOWS; flow += 64)
      if (!model.active[flow])
        check_register(16'h2000 + 16'(8 * flow), 32'd0, 32'hFFFF_FFFF,
                       $sformatf("CTX_LOW of idle flow %0d after traffic", flow));
    check_register(REG_ERRORS, 32'd0, 32'h0000_00FF, "parity errors after traffic");
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================
  initial begin
    int limit_cycles;
    model = new();
    cycle = 0;
    ring_cycle = 0;
    errors = 0;
    engine_enable = 1'b1;
    release_edge = 0;
    window_on = 1'b0;
    ring_rx_count = 0;
    ring_in_reset_view = 1'b1;
    exact_checks = 0;
    relaxed_checks = 0;
    queued_unchecked = 0;
    ready_low_run = 0;
    ready_low_worst = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    defaults();
    bench_clear();

    case (test_name)
      "workload":   limit_cycles = 30000;
      "latency":    limit_cycles = 5000;
      "fill":       limit_cycles = 100000;
      "few_flows":  limit_cycles = 20000;
      "deep_flows": limit_cycles = 30000;
      "refill":     limit_cycles = 150000;
      "tag_wrap":   limit_cycles = 120000;
      "credits":    limit_cycles = 20000;
      "ring":       limit_cycles = 30000;
      "errors":     limit_cycles = 20000;
      "resets":     limit_cycles = 150000;
      "random":     limit_cycles = 80000;
      default: begin
        $display("ERROR unknown test %s", test_name);
        limit_cycles = 0;
      end
    endcase
    cycle_limit = limit_cycles;
    $display("INFO test %s seed %0d clock %.3f ns", test_name, seed, period_ns);

    reset_core_and_ring(60);
    wait_sweep();

    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "fill":       test_fill();
      "few_flows":  test_few_flows();
      "deep_flows": test_deep_flows();
      "refill":     test_refill();
      "tag_wrap":   test_tag_wrap();
      "credits":    test_credits();
      "ring":       test_ring();
      "errors":     test_errors();
      "resets":     test_resets();
      "random":     test_random();
      default:      errors++;
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    wait (cycle_limit > 0);
    wait (cycle >= cycle_limit);
    fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle_limit));
    finish_run();
  end

endmodule
