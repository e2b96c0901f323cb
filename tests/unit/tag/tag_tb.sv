// ----------------------------------------------------------------------------
// tag_tb.sv
// Unit testbench of the tag, flow-context and grant units
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tag_tb;
  import wfq_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam int SUMMARY_ENTRIES = 48;
  localparam int FLOW_LIMIT      = 8 * SUMMARY_ENTRIES;
  localparam int FLOWS           = 1024;
  localparam int HISTORY         = 1 << 16;
  localparam int STORE_SIZE      = 1024;

  // --------------------------------------------------------------------------
  // Clock, reset, slot phase
  // --------------------------------------------------------------------------
  logic       clk = 1'b0;
  logic       core_reset;
  logic [2:0] slot_phase;
  int         cycle;

  always #1 clk = !clk;

  always @(posedge clk) begin
    if (core_reset) begin
      slot_phase <= 3'b001;
    end else begin
      slot_phase <= {slot_phase[1:0], slot_phase[2]};
    end
  end

  // --------------------------------------------------------------------------
  // Unit connections
  // --------------------------------------------------------------------------
  logic                   qm_enq_valid;
  logic                   qm_enq_ready;
  logic [9:0]             qm_enq_flow;
  logic [13:0]            qm_enq_length;
  logic                   qm_enq_new_flow;
  logic                   qm_hs_valid;
  logic [9:0]             qm_hs_flow;
  logic [13:0]            qm_hs_length;
  logic                   qm_hs_empty;
  logic                   qm_gnt_valid;
  logic                   qm_gnt_ready;
  logic [9:0]             qm_gnt_flow;
  logic                   mac_credit_valid;
  logic [7:0]             mac_credit_count;

  logic                   win_read_valid;
  logic [9:0]             win_read_flow;
  logic                   win_valid;
  logic [9:0]             win_flow;
  logic [18:0]            win_start;
  logic [18:0]            win_finish;
  logic [18:0]            win_charged_finish;
  logic [31:0]            grant_rdata_high;
  logic [31:0]            grant_rdata_low;
  logic                   records_free;
  logic                   structure_empty;
  logic                   decision_enable;

  logic                   hs_ins_valid;
  logic [9:0]             hs_ins_flow;
  logic [18:0]            hs_ins_start;
  logic [18:0]            hs_ins_finish;
  logic                   hs_ins_ready;
  logic                   enq_ins_valid;
  logic [9:0]             enq_ins_flow;
  logic [18:0]            enq_ins_start;
  logic [18:0]            enq_ins_finish;
  logic                   enq_ins_ready;

  logic [25:0]            vtime;
  logic                   age_tick;
  logic                   inflight_min_valid;
  logic [18:0]            inflight_min_finish;

  logic                   pending_write_valid;
  logic [9:0]             pending_write_flow;
  logic [30:0]            pending_write_data;
  logic                   high_access_valid;
  logic                   high_access_write;
  logic                   high_access_raw;
  logic [9:0]             high_access_flow;
  logic [31:0]            high_access_data;
  logic [31:0]            context_high_rdata;
  logic [1:0]             enqueue_age;
  logic                   low_access_valid;
  logic                   low_access_write;
  logic                   low_access_raw;
  logic [9:0]             low_access_flow;
  logic [31:0]            low_access_data;
  logic [31:0]            context_low_rdata;
  logic                   head_write_valid;
  logic [9:0]             head_write_flow;
  logic [30:0]            head_write_data;
  logic                   age_restart_valid;
  logic [9:0]             age_restart_flow;
  logic [1:0]             age_restart_value;
  logic                   sweep_done;
  logic                   parity_error;

  logic                   ring_ctx_valid;
  logic                   ring_ctx_write;
  logic [1:0]             ring_ctx_select;
  logic [9:0]             ring_ctx_flow;
  logic [31:0]            ring_ctx_wdata;
  logic                   ring_ctx_done;
  logic [31:0]            ring_ctx_rdata;

  logic [11:0]            status_flow_count;
  logic                   head_status_error;
  logic [11:0]            status_credits;
  logic [31:0]            status_grant_count;
  logic                   credit_overflow;

  wfq_tag #(
    .SUMMARY_ENTRIES (SUMMARY_ENTRIES)
  ) u_tag (
    .clk                 (clk),
    .core_reset          (core_reset),
    .slot_phase          (slot_phase),
    .sweep_done          (sweep_done),
    .qm_enq_valid        (qm_enq_valid),
    .qm_enq_ready        (qm_enq_ready),
    .qm_enq_flow         (qm_enq_flow),
    .qm_enq_length       (qm_enq_length),
    .qm_enq_new_flow     (qm_enq_new_flow),
    .qm_hs_valid         (qm_hs_valid),
    .qm_hs_flow          (qm_hs_flow),
    .qm_hs_length        (qm_hs_length),
    .qm_hs_empty         (qm_hs_empty),
    .win_valid           (win_valid),
    .win_flow            (win_flow),
    .win_start           (win_start),
    .win_finish          (win_finish),
    .grant_rdata_high    (grant_rdata_high),
    .records_free        (records_free),
    .win_charged_finish  (win_charged_finish),
    .hs_ins_valid        (hs_ins_valid),
    .hs_ins_flow         (hs_ins_flow),
    .hs_ins_start        (hs_ins_start),
    .hs_ins_finish       (hs_ins_finish),
    .hs_ins_ready        (hs_ins_ready),
    .enq_ins_valid       (enq_ins_valid),
    .enq_ins_flow        (enq_ins_flow),
    .enq_ins_start       (enq_ins_start),
    .enq_ins_finish      (enq_ins_finish),
    .enq_ins_ready       (enq_ins_ready),
    .vtime               (vtime),
    .inflight_min_valid  (inflight_min_valid),
    .inflight_min_finish (inflight_min_finish),
    .pending_write_valid (pending_write_valid),
    .pending_write_flow  (pending_write_flow),
    .pending_write_data  (pending_write_data),
    .high_access_valid   (high_access_valid),
    .high_access_write   (high_access_write),
    .high_access_raw     (high_access_raw),
    .high_access_flow    (high_access_flow),
    .high_access_data    (high_access_data),
    .context_high_rdata  (context_high_rdata),
    .enqueue_age         (enqueue_age),
    .low_access_valid    (low_access_valid),
    .low_access_write    (low_access_write),
    .low_access_raw      (low_access_raw),
    .low_access_flow     (low_access_flow),
    .low_access_data     (low_access_data),
    .context_low_rdata   (context_low_rdata),
    .head_write_valid    (head_write_valid),
    .head_write_flow     (head_write_flow),
    .head_write_data     (head_write_data),
    .age_tick            (age_tick),
    .age_restart_valid   (age_restart_valid),
    .age_restart_flow    (age_restart_flow),
    .age_restart_value   (age_restart_value),
    .ring_ctx_valid      (ring_ctx_valid),
    .ring_ctx_write      (ring_ctx_write),
    .ring_ctx_select     (ring_ctx_select),
    .ring_ctx_flow       (ring_ctx_flow),
    .ring_ctx_wdata      (ring_ctx_wdata),
    .ring_ctx_done       (ring_ctx_done),
    .ring_ctx_rdata      (ring_ctx_rdata),
    .status_flow_count   (status_flow_count),
    .head_status_error   (head_status_error)
  );

  wfq_flow_ctx u_flow_ctx (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (1'b0),
    .slot_phase          (slot_phase),
    .sweep_done          (sweep_done),
    .win_read_valid      (win_read_valid),
    .win_read_flow       (win_read_flow),
    .grant_rdata_high    (grant_rdata_high),
    .grant_rdata_low     (grant_rdata_low),
    .pending_write_valid (pending_write_valid),
    .pending_write_flow  (pending_write_flow),
    .pending_write_data  (pending_write_data),
    .high_access_valid   (high_access_valid),
    .high_access_write   (high_access_write),
    .high_access_raw     (high_access_raw),
    .high_access_flow    (high_access_flow),
    .high_access_data    (high_access_data),
    .context_high_rdata  (context_high_rdata),
    .enqueue_age         (enqueue_age),
    .low_access_valid    (low_access_valid),
    .low_access_write    (low_access_write),
    .low_access_raw      (low_access_raw),
    .low_access_flow     (low_access_flow),
    .low_access_data     (low_access_data),
    .context_low_rdata   (context_low_rdata),
    .head_write_valid    (head_write_valid),
    .head_write_flow     (head_write_flow),
    .head_write_data     (head_write_data),
    .age_tick            (age_tick),
    .age_restart_valid   (age_restart_valid),
    .age_restart_flow    (age_restart_flow),
    .age_restart_value   (age_restart_value),
    .parity_error        (parity_error)
  );

  wfq_grant u_grant (
    .clk                (clk),
    .core_reset         (core_reset),
    .mac_credit_valid   (mac_credit_valid),
    .mac_credit_count   (mac_credit_count),
    .win_valid          (win_valid),
    .win_flow           (win_flow),
    .records_free       (records_free),
    .structure_empty    (structure_empty),
    .decision_enable    (decision_enable),
    .qm_gnt_valid       (qm_gnt_valid),
    .qm_gnt_flow        (qm_gnt_flow),
    .qm_gnt_ready       (qm_gnt_ready),
    .status_credits     (status_credits),
    .status_grant_count (status_grant_count),
    .credit_overflow    (credit_overflow)
  );

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  function automatic logic chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Knobs set by the test sequence
  // --------------------------------------------------------------------------
  int          enq_rate;
  int          enq_other_rate;
  int          enq_length_max;
  int          pool_base;
  int          pool_size;
  int          hs_delay_max;
  int          hs_delay_fixed;
  int          hs_delay_fixed_next = 0;
  int          outstanding;
  int          empty_rate;
  int          gnt_ready_rate;
  int          enq_ins_ready_rate;
  int          hs_ins_ready_rate;
  logic        credit_auto;
  logic        hs_auto;

  // One scripted enqueue and head status, taken before the random ones
  logic        script_enq_valid;
  logic [9:0]  script_enq_flow;
  logic [13:0] script_enq_length;
  logic        script_enq_new;
  logic        script_hs_valid;
  logic [9:0]  script_hs_flow;
  logic [13:0] script_hs_length;
  logic        script_hs_empty;
  int          force_empty [FLOWS];
  logic        refill_on_empty [FLOWS];
  int          script_credit;
  logic [25:0] vtime_jump;

  // --------------------------------------------------------------------------
  // Reference state
  // --------------------------------------------------------------------------
  logic [18:0] model_last    [FLOWS];
  logic [11:0] model_recip   [FLOWS];
  logic [11:0] model_old_recip [FLOWS];
  int          model_recip_done [FLOWS];
  logic [13:0] model_length  [FLOWS];
  logic [1:0]  model_age     [FLOWS];
  int          qm_state      [FLOWS];
  logic        expect_enq    [FLOWS];
  int          expect_enq_cycle [FLOWS];
  logic [13:0] expect_enq_length [FLOWS];
  logic [18:0] expect_enq_last [FLOWS];
  logic        expect_enq_fresh [FLOWS];
  logic        expect_hs     [FLOWS];
  int          expect_hs_cycle [FLOWS];
  logic [13:0] expect_hs_length [FLOWS];
  logic [18:0] expect_hs_winner [FLOWS];
  logic [11:0] expect_hs_recip [FLOWS];
  int          grant_cycle   [FLOWS];
  logic [18:0] grant_finish  [FLOWS];
  logic [25:0] vtime_history [HISTORY];

  // Flows granted and not yet reinserted or answered empty
  logic        inflight_flag [FLOWS];
  int          inflight_clear_due [FLOWS];
  int          age_clear_due [FLOWS];
  logic        reference_valid [8];
  logic [18:0] reference_min [8];
  int          reference_index;

  // Behavioural store of the row unit
  logic        store_valid   [STORE_SIZE];
  logic [18:0] store_start   [STORE_SIZE];
  logic [18:0] store_finish  [STORE_SIZE];
  int          store_order   [STORE_SIZE];
  int          store_count;
  int          store_sequence;

  // Grant and head-status queues
  logic [9:0]  win_queue     [64];
  int          win_queue_head;
  int          win_queue_tail;
  logic [9:0]  hs_queue_flow [64];
  int          hs_queue_due  [64];
  int          hs_queue_head;
  int          hs_queue_tail;
  int          credit_return_due [256];
  int          credit_return_head;
  int          credit_return_tail;

  // Counters
  int          errors;
  int          enq_accepted;
  int          last_tick_cycle = -100;
  int          enq_latency_min = 1000;
  int          enq_latency_max = 0;
  int          hs_latency_min = 1000;
  int          hs_latency_max = 0;
  int          enq_inserted;
  int          hs_inserted;
  int          grants;
  int          early_grants;
  int          parity_pulses;
  int          protocol_pulses;
  int          overflow_pulses;
  int          ring_done_count;
  logic [31:0] ring_last_rdata;
  logic        win_pending;
  logic [9:0]  win_pending_flow;
  logic [18:0] win_pending_start;
  logic [18:0] win_pending_finish;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Tag checks
  // --------------------------------------------------------------------------
  function automatic logic [18:0] ceil_increment(input logic [13:0] length, input logic [11:0] recip);
    logic [25:0] product;
    product = length * recip;
    return {2'b00, product[25:9]} + {18'd0, |product[8:0]};
  endfunction

  // Start must match V of some cycle in the window
  function automatic logic start_match(input int first_cycle, input logic [18:0] last, input logic fresh,
                                       input logic [18:0] start);
    logic found;
    found = 1'b0;
    for (int c = first_cycle; c <= cycle; c++) begin
      logic [18:0] v;
      logic [18:0] expected;
      v = vtime_history[c % HISTORY][25:7];
      expected = fresh ? v : tag_max(v, last);
      if (expected == start) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  function automatic logic recip_match(input int flow, input int first_cycle, input logic [13:0] length,
                                       input logic [18:0] start, input logic [18:0] finish);
    if (finish == start + ceil_increment(length, model_recip[flow])) begin
      return 1'b1;
    end
    if (first_cycle <= model_recip_done[flow]) begin
      return finish == start + ceil_increment(length, model_old_recip[flow]);
    end
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Reference reset: context as the sweep leaves it
  // --------------------------------------------------------------------------
  task automatic model_reset();
    for (int flow = 0; flow < FLOWS; flow++) begin
      model_last[flow]       = '0;
      model_recip[flow]      = 12'd4095;
      model_old_recip[flow]  = 12'd4095;
      model_recip_done[flow] = -1;
      model_length[flow]     = '0;
      model_age[flow]        = '0;
      qm_state[flow]         = 0;
      expect_enq[flow]       = 1'b0;
      expect_hs[flow]        = 1'b0;
      force_empty[flow]      = 0;
      refill_on_empty[flow]  = 1'b0;
      store_valid[flow]      = 1'b0;
      inflight_flag[flow]    = 1'b0;
      inflight_clear_due[flow] = 0;
      age_clear_due[flow]      = 0;
    end
    for (int index = 0; index < 8; index++) begin
      reference_valid[index] = 1'b0;
      reference_min[index]   = '0;
    end
    store_count        = 0;
    win_queue_head     = 0;
    win_queue_tail     = 0;
    hs_queue_head      = 0;
    hs_queue_tail      = 0;
    credit_return_head = 0;
    credit_return_tail = 0;
    win_pending        = 1'b0;
    outstanding        = 0;
  endtask

  // --------------------------------------------------------------------------
  // Cycle behaviour: QM, MAC, row responder, virtual time
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    logic [25:0] vtime_next;

    cycle = cycle + 1;
    vtime_history[cycle % HISTORY] = vtime;

    if (core_reset) begin
      qm_enq_valid     <= 1'b0;
      qm_hs_valid      <= 1'b0;
      mac_credit_valid <= 1'b0;
      win_read_valid   <= 1'b0;
      win_valid        <= 1'b0;
      age_tick         <= 1'b0;
      vtime            <= '0;
    end else begin
      // Least finish tag in flight, which lags the bench by one to five cycles
      begin
        logic matched;
        matched = 1'b0;
        for (int lag = 1; lag <= 5; lag++) begin
          int index;
          index = (reference_index - lag + 64) % 8;
          if (reference_valid[index] == inflight_min_valid && (!inflight_min_valid || reference_min[index] == inflight_min_finish)) begin
            matched = 1'b1;
          end
        end
        if (!matched) begin
          fail($sformatf("least finish in flight %0d valid %0d, bench %0d/%0d %0d/%0d %0d/%0d %0d/%0d", inflight_min_finish, inflight_min_valid,
                         reference_min[(reference_index + 63) % 8], reference_valid[(reference_index + 63) % 8],
                         reference_min[(reference_index + 62) % 8], reference_valid[(reference_index + 62) % 8],
                         reference_min[(reference_index + 61) % 8], reference_valid[(reference_index + 61) % 8],
                         reference_min[(reference_index + 60) % 8], reference_valid[(reference_index + 60) % 8]));
        end
      end

      // Error pulses
      if (parity_error) begin
        parity_pulses = parity_pulses + 1;
      end
      if (head_status_error) begin
        protocol_pulses = protocol_pulses + 1;
      end
      if (credit_overflow) begin
        overflow_pulses = overflow_pulses + 1;
      end

      // Enqueue transfer
      if (qm_enq_valid && qm_enq_ready) begin
        enq_accepted = enq_accepted + 1;
        if (qm_enq_new_flow) begin
          qm_state[qm_enq_flow]          = 1;
          model_length[qm_enq_flow]      = qm_enq_length;
          expect_enq[qm_enq_flow]        = 1'b1;
          expect_enq_cycle[qm_enq_flow]  = cycle;
          expect_enq_length[qm_enq_flow] = qm_enq_length;
          expect_enq_last[qm_enq_flow]   = model_last[qm_enq_flow];
          expect_enq_fresh[qm_enq_flow]  = model_age[qm_enq_flow] == 2'd3;
        end
      end

      // Insertions from the tag unit
      if (enq_ins_valid && enq_ins_ready) begin
        enq_inserted = enq_inserted + 1;
        if (expect_enq[enq_ins_flow] && enq_ins_ready_rate == 100) begin
          enq_latency_min = cycle - expect_enq_cycle[enq_ins_flow] < enq_latency_min ? cycle - expect_enq_cycle[enq_ins_flow] : enq_latency_min;
          enq_latency_max = cycle - expect_enq_cycle[enq_ins_flow] > enq_latency_max ? cycle - expect_enq_cycle[enq_ins_flow] : enq_latency_max;
        end
        if (!expect_enq[enq_ins_flow]) begin
          fail($sformatf("unexpected enqueue insertion of flow %0d", enq_ins_flow));
        end else begin
          // An age tick between the transfer and the context read leaves the age open
          if (!(start_match(expect_enq_cycle[enq_ins_flow], expect_enq_last[enq_ins_flow], expect_enq_fresh[enq_ins_flow], enq_ins_start)
                || (last_tick_cycle >= expect_enq_cycle[enq_ins_flow] - 2
                    && start_match(expect_enq_cycle[enq_ins_flow], expect_enq_last[enq_ins_flow], !expect_enq_fresh[enq_ins_flow], enq_ins_start)))
              || !recip_match(enq_ins_flow, expect_enq_cycle[enq_ins_flow], expect_enq_length[enq_ins_flow], enq_ins_start, enq_ins_finish)) begin
            fail($sformatf("enqueue tags of flow %0d: start %0d finish %0d, last %0d fresh %0d length %0d recip %0d v %0d",
                           enq_ins_flow, enq_ins_start, enq_ins_finish, expect_enq_last[enq_ins_flow],
                           expect_enq_fresh[enq_ins_flow], expect_enq_length[enq_ins_flow], model_recip[enq_ins_flow], vtime[25:7]));
          end
          expect_enq[enq_ins_flow] = 1'b0;
        end
        if (store_valid[enq_ins_flow]) begin
          fail($sformatf("flow %0d inserted twice", enq_ins_flow));
        end
        store_valid[enq_ins_flow]  = 1'b1;
        store_start[enq_ins_flow]  = enq_ins_start;
        store_finish[enq_ins_flow] = enq_ins_finish;
        store_order[enq_ins_flow]  = store_sequence;
        store_sequence = store_sequence + 1;
        store_count = store_count + 1;
      end

      if (hs_ins_valid && hs_ins_ready) begin
        hs_inserted = hs_inserted + 1;
        if (expect_hs[hs_ins_flow] && hs_ins_ready_rate == 100) begin
          hs_latency_min = cycle - expect_hs_cycle[hs_ins_flow] < hs_latency_min ? cycle - expect_hs_cycle[hs_ins_flow] : hs_latency_min;
          hs_latency_max = cycle - expect_hs_cycle[hs_ins_flow] > hs_latency_max ? cycle - expect_hs_cycle[hs_ins_flow] : hs_latency_max;
        end
        inflight_flag[hs_ins_flow] = 1'b0;
        if (!expect_hs[hs_ins_flow]) begin
          fail($sformatf("unexpected reinsertion of flow %0d", hs_ins_flow));
        end else begin
          // A weight write that completes after the status was sent may
          // land after the product was formed
          if (!(start_match(expect_hs_cycle[hs_ins_flow], expect_hs_winner[hs_ins_flow], 1'b0, hs_ins_start)
                && (recip_match(hs_ins_flow, grant_cycle[hs_ins_flow], expect_hs_length[hs_ins_flow], hs_ins_start, hs_ins_finish)
                    || hs_ins_finish == hs_ins_start + ceil_increment(expect_hs_length[hs_ins_flow], expect_hs_recip[hs_ins_flow])))) begin
            fail($sformatf("reinsertion tags of flow %0d: start %0d finish %0d, winner %0d length %0d recip %0d",
                           hs_ins_flow, hs_ins_start, hs_ins_finish, expect_hs_winner[hs_ins_flow],
                           expect_hs_length[hs_ins_flow], model_recip[hs_ins_flow]));
          end
          expect_hs[hs_ins_flow] = 1'b0;
        end
        if (store_valid[hs_ins_flow]) begin
          fail($sformatf("flow %0d reinserted twice", hs_ins_flow));
        end
        store_valid[hs_ins_flow]  = 1'b1;
        store_start[hs_ins_flow]  = hs_ins_start;
        store_finish[hs_ins_flow] = hs_ins_finish;
        store_order[hs_ins_flow]  = store_sequence;
        store_sequence = store_sequence + 1;
        store_count = store_count + 1;
      end

      // Grant port
      if (qm_gnt_valid && qm_gnt_ready) begin
        if (win_queue_head == win_queue_tail) begin
          fail("grant with no decision");
        end else begin
          if (win_queue[win_queue_head % 64] != qm_gnt_flow) begin
            fail($sformatf("grant order: flow %0d, expected %0d", qm_gnt_flow, win_queue[win_queue_head % 64]));
          end
          win_queue_head = win_queue_head + 1;
        end
        hs_queue_flow[hs_queue_tail % 64] = qm_gnt_flow;
        hs_queue_due[hs_queue_tail % 64]  = cycle + (hs_delay_fixed > 0 ? hs_delay_fixed - 1 : random_below(hs_delay_max));
        if (hs_queue_tail != hs_queue_head && hs_queue_due[hs_queue_tail % 64] <= hs_queue_due[(hs_queue_tail - 1) % 64]) begin
          hs_queue_due[hs_queue_tail % 64] = hs_queue_due[(hs_queue_tail - 1) % 64] + 1;
        end
        hs_queue_tail = hs_queue_tail + 1;
        if (credit_auto) begin
          credit_return_due[credit_return_tail % 256] = cycle + 2 + random_below(12);
          credit_return_tail = credit_return_tail + 1;
        end
      end

      // Row responder: decision in C0, read in C1, grant in C2
      vtime_next = vtime + vtime_jump;
      win_valid  <= 1'b0;
      if (slot_phase[0]) begin
        win_read_valid <= 1'b0;
        if (decision_enable) begin
          int          best;
          logic [18:0] least_start;
          logic [18:0] threshold;
          best = -1;
          least_start = '0;
          for (int flow = 0; flow < STORE_SIZE; flow++) begin
            if (store_valid[flow] && (best < 0 || tag_le(store_start[flow], least_start))) begin
              least_start = store_start[flow];
              best = flow;
            end
          end
          threshold = tag_max(vtime[25:7], least_start);
          best = -1;
          for (int flow = 0; flow < STORE_SIZE; flow++) begin
            if (store_valid[flow] && tag_le(store_start[flow], threshold)) begin
              if (best < 0) begin
                best = flow;
              end else if (store_finish[flow] != store_finish[best] && tag_le(store_finish[flow], store_finish[best])) begin
                best = flow;
              end else if (store_finish[flow] == store_finish[best] && store_order[flow] < store_order[best]) begin
                best = flow;
              end
            end
          end
          if (best < 0) begin
            fail("decision with nothing eligible");
          end else begin
            win_read_valid     <= 1'b1;
            win_read_flow      <= best[9:0];
            win_pending        = 1'b1;
            win_pending_flow   = best[9:0];
            win_pending_start  = store_start[best];
            win_pending_finish = store_finish[best];
            store_valid[best]  = 1'b0;
            store_count        = store_count - 1;
          end
        end
      end
      if (slot_phase[1]) begin
        win_read_valid <= 1'b0;
        if (win_pending) begin
          win_valid   <= 1'b1;
          win_flow    <= win_pending_flow;
          win_start   <= win_pending_start;
          win_finish  <= win_pending_finish;
          win_pending = 1'b0;
        end
      end
      if (slot_phase[2] && win_valid) begin
        grants = grants + 1;
        outstanding = outstanding + 1;
        if (outstanding > 4) begin
          fail($sformatf("%0d grants outstanding", outstanding));
        end
        grant_cycle[win_flow]  = cycle;
        inflight_flag[win_flow] = 1'b1;
        // A winner above V is charged from V
        grant_finish[win_flow] = win_finish;
        if (!tag_le(win_start, vtime[25:7])) begin
          grant_finish[win_flow] = win_finish - (win_start - vtime[25:7]);
          early_grants = early_grants + 1;
        end
        if (win_charged_finish != grant_finish[win_flow]) begin
          fail($sformatf("charged finish of flow %0d: %0d, expected %0d", win_flow, win_charged_finish, grant_finish[win_flow]));
        end
        win_queue[win_queue_tail % 64] = win_flow;
        win_queue_tail = win_queue_tail + 1;
        if (grant_rdata_low[13:0] != model_length[win_flow] || !grant_rdata_low[15]) begin
          fail($sformatf("grant read of flow %0d: low %08x, length %0d", win_flow, grant_rdata_low, model_length[win_flow]));
        end
        if (grant_rdata_high[30:12] != model_last[win_flow]) begin
          fail($sformatf("grant read of flow %0d: high %08x, last finish %0d", win_flow, grant_rdata_high, model_last[win_flow]));
        end
        if (grant_rdata_high[11:0] != model_recip[win_flow] && !(cycle <= model_recip_done[win_flow] + 3 && grant_rdata_high[11:0] == model_old_recip[win_flow])) begin
          fail($sformatf("grant read of flow %0d: high %08x, recip %0d", win_flow, grant_rdata_high, model_recip[win_flow]));
        end
        vtime_next = vtime_next + {12'd0, grant_rdata_low[13:0]};
        // Virtual time never trails the least start tag stored or to come
        begin
          logic        found;
          logic [18:0] floor;
          found = 1'b0;
          floor = '0;
          for (int flow = 0; flow < FLOWS; flow++) begin
            if (store_valid[flow]) begin
              floor = found ? tag_min(floor, store_start[flow]) : store_start[flow];
              found = 1'b1;
            end
            if (inflight_flag[flow]) begin
              floor = found ? tag_min(floor, grant_finish[flow]) : grant_finish[flow];
              found = 1'b1;
            end
          end
          if (found && floor != vtime_next[25:7] && tag_le(vtime_next[25:7], floor)) begin
            vtime_next = {floor, 7'd0};
          end
        end
      end
      vtime    <= vtime_next;
      age_tick <= vtime_next[23] != vtime[23];
      if (vtime_next[23] != vtime[23]) begin
        last_tick_cycle = cycle;
        for (int flow = 0; flow < FLOWS; flow++) begin
          if (model_age[flow] != 2'd3 && !(age_clear_due[flow] != 0 && cycle < age_clear_due[flow])) begin
            model_age[flow] = model_age[flow] + 2'd1;
          end
        end
      end
      structure_empty <= store_count == 0;

      // Head status
      qm_hs_valid <= 1'b0;
      if (script_hs_valid) begin
        qm_hs_valid     <= 1'b1;
        qm_hs_flow      <= script_hs_flow;
        qm_hs_length    <= script_hs_length;
        qm_hs_empty     <= script_hs_empty;
        script_hs_valid = 1'b0;
      end else if (hs_auto && hs_queue_head != hs_queue_tail && cycle >= hs_queue_due[hs_queue_head % 64]) begin
        logic [9:0]  flow;
        logic        empty;
        logic [13:0] length;
        flow   = hs_queue_flow[hs_queue_head % 64];
        hs_queue_head = hs_queue_head + 1;
        empty  = chance(empty_rate);
        if (force_empty[flow] == 1) begin
          empty = 1'b1;
        end
        if (force_empty[flow] == 2) begin
          empty = 1'b0;
        end
        length = 14'(1 + random_below(enq_length_max));
        outstanding = outstanding - 1;
        qm_hs_valid  <= 1'b1;
        qm_hs_flow   <= flow;
        qm_hs_length <= length;
        qm_hs_empty  <= empty;
        if (empty) begin
          inflight_clear_due[flow] = cycle + 2;
          age_clear_due[flow] = cycle + 2;
          qm_state[flow]     = 0;
          model_last[flow]   = grant_finish[flow];
          model_length[flow] = '0;
          model_age[flow]    = '0;
          // Refill offered in the same cycle as the empty status
          if (refill_on_empty[flow] && !script_enq_valid) begin
            refill_on_empty[flow] = 1'b0;
            script_enq_valid  = 1'b1;
            script_enq_flow   = flow;
            script_enq_length = 14'd321;
            script_enq_new    = 1'b1;
            qm_state[flow]    = 2;
          end
        end else begin
          model_length[flow]     = length;
          expect_hs[flow]        = 1'b1;
          expect_hs_cycle[flow]  = cycle;
          expect_hs_length[flow] = length;
          expect_hs_winner[flow] = grant_finish[flow];
          expect_hs_recip[flow]  = model_recip[flow];
        end
      end

      // Enqueue
      if (!qm_enq_valid || qm_enq_ready) begin
        qm_enq_valid <= 1'b0;
        if (script_enq_valid) begin
          qm_enq_valid    <= 1'b1;
          qm_enq_flow     <= script_enq_flow;
          qm_enq_length   <= script_enq_length;
          qm_enq_new_flow <= script_enq_new;
          script_enq_valid = 1'b0;
        end else if (pool_size > 0 && chance(enq_rate)) begin
          int flow;
          int first;
          first = random_below(pool_size);
          flow = pool_base + first;
          if (!chance(enq_other_rate)) begin
            for (int step = 0; step < pool_size; step++) begin
              if (qm_state[pool_base + (first + step) % pool_size] == 0 && qm_state[flow] != 0) begin
                flow = pool_base + (first + step) % pool_size;
              end
            end
          end
          if (qm_state[flow] == 0) begin
            qm_enq_valid    <= 1'b1;
            qm_enq_flow     <= flow[9:0];
            qm_enq_length   <= 14'(1 + random_below(enq_length_max));
            qm_enq_new_flow <= 1'b1;
            qm_state[flow]  = 2;
          end else if (qm_state[flow] == 1) begin
            qm_enq_valid    <= 1'b1;
            qm_enq_flow     <= flow[9:0];
            qm_enq_length   <= 14'(1 + random_below(enq_length_max));
            qm_enq_new_flow <= 1'b0;
          end
        end
      end

      // Credits
      mac_credit_valid <= 1'b0;
      mac_credit_count <= 8'd0;
      if (script_credit > 0) begin
        mac_credit_valid <= 1'b1;
        mac_credit_count <= 8'(script_credit > 255 ? 255 : script_credit);
        script_credit = script_credit > 255 ? script_credit - 255 : 0;
      end else if (credit_return_head != credit_return_tail && cycle >= credit_return_due[credit_return_head % 256]) begin
        mac_credit_valid <= 1'b1;
        mac_credit_count <= 8'd1;
        credit_return_head = credit_return_head + 1;
      end

      // Ready and backpressure
      qm_gnt_ready  <= chance(gnt_ready_rate);
      enq_ins_ready <= chance(enq_ins_ready_rate);
      hs_ins_ready  <= chance(hs_ins_ready_rate);

      // Reference minimum after this edge
      begin
        logic        found;
        logic [18:0] least;
        found = 1'b0;
        least = '0;
        for (int flow = 0; flow < FLOWS; flow++) begin
          // An empty status leaves the records when it is answered
          if (inflight_clear_due[flow] != 0 && cycle >= inflight_clear_due[flow]) begin
            inflight_flag[flow]      = 1'b0;
            inflight_clear_due[flow] = 0;
          end
          if (inflight_flag[flow]) begin
            least = found ? tag_min(least, grant_finish[flow]) : grant_finish[flow];
            found = 1'b1;
          end
        end
        reference_valid[reference_index % 8] = found;
        reference_min[reference_index % 8]   = least;
        reference_index = reference_index + 1;
      end

      // Ring completion
      if (ring_ctx_done) begin
        ring_done_count = ring_done_count + 1;
        ring_last_rdata = ring_ctx_rdata;
        ring_ctx_valid  <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring access from the test sequence
  // --------------------------------------------------------------------------
  task automatic ring_access(input logic write, input logic [1:0] select, input int flow,
                             input logic [31:0] data, output logic [31:0] rdata);
    int done_before;
    int waited;
    @(negedge clk);
    done_before     = ring_done_count;
    ring_ctx_valid  <= 1'b1;
    ring_ctx_write  <= write;
    ring_ctx_select <= select;
    ring_ctx_flow   <= flow[9:0];
    ring_ctx_wdata  <= data;
    waited = 0;
    while (ring_done_count == done_before && waited < 2000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (waited >= 2000) begin
      fail("ring access never completed");
    end
    rdata = ring_last_rdata;
    @(negedge clk);
  endtask

  task automatic weight_write(input int flow, input logic [11:0] recip);
    logic [31:0] unused;
    model_old_recip[flow]  = model_recip[flow];
    model_recip_done[flow] = 1 << 30;
    ring_access(1'b1, 2'd0, flow, {20'd0, recip}, unused);
    model_recip[flow]      = recip;
    model_recip_done[flow] = cycle;
  endtask

  task automatic check_context(input int flow, input logic [31:0] high, input logic [31:0] low);
    logic [31:0] data;
    ring_access(1'b0, 2'd2, flow, 32'd0, data);
    if (data !== high) begin
      fail($sformatf("context high of flow %0d: %08x, expected %08x", flow, data, high));
    end
    ring_access(1'b0, 2'd1, flow, 32'd0, data);
    if (data !== low) begin
      fail($sformatf("context low of flow %0d: %08x, expected %08x", flow, data, low));
    end
  endtask

  function automatic logic [31:0] high_word(input logic [18:0] last, input logic [11:0] recip);
    return {^{last, recip}, last, recip};
  endfunction

  function automatic logic [31:0] low_word(input logic active, input logic [13:0] length);
    return {^{active, length}, 15'd0, active, 1'b0, length};
  endfunction

  // --------------------------------------------------------------------------
  // Sequence helpers
  // --------------------------------------------------------------------------
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apply_reset(input int length);
    @(negedge clk);
    core_reset = 1'b1;
    model_reset();
    wait_cycles(length);
    core_reset = 1'b0;
  endtask

  task automatic wait_sweep();
    int waited;
    waited = 0;
    while (!sweep_done && waited < 400) begin
      @(negedge clk);
      waited = waited + 1;
    end
  endtask

  task automatic quiet();
    enq_rate           = 0;
    pool_size          = 0;
    hs_delay_fixed     = 0;
    hs_auto            = 1'b1;
    credit_auto        = 1'b1;
    gnt_ready_rate     = 100;
    enq_ins_ready_rate = 100;
    hs_ins_ready_rate  = 100;
  endtask

  // Wait until nothing is left in flight in the units or the bench
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    enq_rate = 0;
    while (waited < limit && (qm_enq_valid || win_queue_head != win_queue_tail || hs_queue_head != hs_queue_tail
                              || store_count != 0 || enq_ins_valid || hs_ins_valid || !records_free
                              || status_flow_count != 12'(count_backlogged()))) begin
      @(negedge clk);
      waited = waited + 1;
    end
    wait_cycles(20);
  endtask

  function automatic int count_backlogged();
    int total;
    total = 0;
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (qm_state[flow] == 1) begin
        total = total + 1;
      end
    end
    return total;
  endfunction

  task automatic enqueue_now(input int flow, input int length);
    script_enq_flow   = flow[9:0];
    script_enq_length = length[13:0];
    script_enq_new    = 1'b1;
    script_enq_valid  = 1'b1;
    qm_state[flow]    = 2;
    @(negedge clk);
    while (script_enq_valid || (qm_enq_valid && !qm_enq_ready)) begin
      @(negedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  task automatic test_sweep();
    logic [31:0] data;
    // A ring request during the sweep completes only after it
    wait_cycles(3);
    ring_access(1'b0, 2'd2, 1023, 32'd0, data);
    if (!sweep_done) begin
      fail("ring access served during the sweep");
    end
    if (data !== high_word(19'd0, 12'd4095)) begin
      fail($sformatf("swept high word %08x", data));
    end
    foreach (model_last[flow]) begin
      if (flow % 171 == 0 || flow % 256 == 255 || flow % 256 == 0) begin
        check_context(flow, high_word(19'd0, 12'd4095), 32'd0);
      end
    end
  endtask

  task automatic test_sweep_timing();
    int count;
    apply_reset(45);
    count = 0;
    while (!qm_enq_ready && count < 400) begin
      if (qm_enq_ready || qm_gnt_valid) begin
        fail("port active during the sweep");
      end
      @(negedge clk);
      count = count + 1;
    end
    $display("enqueue ready %0d cycles after reset release", count);
    if (count < 256 || count > 260) begin
      fail($sformatf("sweep took %0d cycles", count));
    end
  endtask

  task automatic test_enqueue();
    int start_cycle;
    int start_count;
    quiet();
    hs_auto        = 1'b0;
    credit_auto    = 1'b0;
    enq_length_max = 16383;
    pool_base      = 0;
    pool_size      = 300;
    enq_rate       = 100;
    enq_other_rate = 0;
    wait_cycles(30);
    start_cycle = cycle;
    start_count = enq_accepted;
    wait_cycles(600);
    $display("FIGURE enqueues_per_kcycle %0d", (enq_accepted - start_count) * 1000 / (cycle - start_cycle));
    if ((enq_accepted - start_count) * 3 < (cycle - start_cycle) - 3) begin
      fail("enqueue rate below one per slot");
    end
    enq_rate = 0;
    wait_cycles(40);
    // Low halves of a few enqueued flows
    for (int flow = 0; flow < 300; flow += 37) begin
      if (qm_state[flow] == 1) begin
        check_context(flow, high_word(19'd0, 12'd4095), low_word(1'b1, model_length[flow]));
      end
    end
    // Backpressure from the insertion queue, joins to backlogged flows
    enq_ins_ready_rate = 20;
    enq_other_rate     = 50;
    pool_base          = 300;
    pool_size          = 200;
    enq_rate           = 100;
    wait_cycles(1500);
    enq_rate           = 0;
    enq_ins_ready_rate = 100;
    wait_cycles(50);
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (expect_enq[flow]) begin
        fail($sformatf("enqueue of flow %0d never inserted", flow));
      end
    end
    if (status_flow_count != 12'(count_backlogged())) begin
      fail($sformatf("flow count %0d, expected %0d", status_flow_count, count_backlogged()));
    end
  endtask

  task automatic test_traffic(input int pool, input int empty_percent, input int backpressure, input int length_max, input int run);
    int start_cycle;
    int start_grants;
    int start_enqueues;
    quiet();
    hs_delay_fixed     = hs_delay_fixed_next;
    hs_delay_fixed_next = 0;
    pool_base          = 512;
    pool_size          = pool;
    enq_length_max     = length_max;
    empty_rate         = empty_percent;
    hs_delay_max       = 8;
    enq_rate           = 100;
    enq_other_rate     = 10;
    gnt_ready_rate     = 100 - backpressure;
    enq_ins_ready_rate = 100 - backpressure;
    hs_ins_ready_rate  = 100 - backpressure / 2;
    script_credit      = 64;
    wait_cycles(100);
    start_cycle    = cycle;
    start_grants   = grants;
    start_enqueues = enq_accepted;
    wait_cycles(run);
    $display("FIGURE grants_per_kcycle %0d", (grants - start_grants) * 1000 / (cycle - start_cycle));
    $display("FIGURE enqueues_per_kcycle %0d", (enq_accepted - start_enqueues) * 1000 / (cycle - start_cycle));
    drain(4000);
  endtask

  task automatic test_forwarding();
    // An empty status of a granted flow, then a new enqueue of it, at each offset
    quiet();
    enq_length_max = 3000;
    empty_rate     = 0;
    hs_delay_max   = 3;
    script_credit  = 32;
    // Refill in the same cycle as the empty status, over many slot alignments
    for (int round = 0; round < 24; round++) begin
      int flow;
      flow = 300 + round;
      force_empty[flow]     = 1;
      refill_on_empty[flow] = 1'b1;
      enqueue_now(flow, 600 + round);
      wait_cycles(30 + round % 3);
      force_empty[flow]     = 1;
    end
    for (int offset = 0; offset < 9; offset++) begin
      for (int phase = 0; phase < 3; phase++) begin
        int flow;
        flow = 100 + offset * 3 + phase;
        force_empty[flow] = 1;
        enqueue_now(flow, 500 + offset);
        // Wait for the grant of this flow to reach the QM, then line up the phase
        while (!(qm_hs_valid && qm_hs_flow == flow[9:0])) begin
          @(negedge clk);
        end
        repeat (phase) @(negedge clk);
        repeat (offset) @(negedge clk);
        enqueue_now(flow, 700 + offset);
        force_empty[flow] = 1;
        wait_cycles(30);
      end
    end
    // Two statuses back to back, the second empty, then the refill of the second
    for (int round = 0; round < 6; round++) begin
      int first;
      int second;
      first  = 200 + 2 * round;
      second = 201 + 2 * round;
      force_empty[first]  = 2;
      force_empty[second] = 1;
      hs_auto = 1'b0;
      enqueue_now(first, 400);
      enqueue_now(second, 800);
      wait_cycles(40);
      hs_auto = 1'b1;
      while (!(qm_hs_valid && qm_hs_flow == second[9:0])) begin
        @(negedge clk);
      end
      repeat (round % 3) @(negedge clk);
      enqueue_now(second, 900);
      wait_cycles(40);
      force_empty[first] = 1;
    end
    drain(3000);
  endtask

  task automatic test_ring();
    logic [31:0] data;
    quiet();
    enq_length_max = 2000;
    empty_rate     = 0;
    hs_delay_max   = 8;

    // Weight of an idle flow
    weight_write(40, 12'd100);
    check_context(40, high_word(19'd0, 12'd100), 32'd0);
    ring_access(1'b0, 2'd0, 40, 32'd0, data);
    if (data !== 32'd100) begin
      fail($sformatf("weight read %08x", data));
    end
    enqueue_now(40, 1000);
    wait_cycles(20);

    // Weight of a backlogged flow, then of flows in flight
    weight_write(40, 12'd200);
    script_credit = 8;
    wait_cycles(40);
    for (int round = 0; round < 8; round++) begin
      weight_write(40, 12'(300 + 111 * round));
      wait_cycles(24 + random_below(16));
    end
    force_empty[40] = 1;
    wait_cycles(60);
    check_context(40, high_word(grant_finish[40], model_recip[40]), 32'd0);

    // Weight writes racing empty statuses, the pending write must keep the tag
    enq_rate       = 100;
    pool_base      = 40;
    pool_size      = 6;
    empty_rate     = 50;
    script_credit  = 64;
    for (int round = 0; round < 60; round++) begin
      weight_write(40 + random_below(6), 12'(4 + random_below(4000)));
    end
    drain(3000);
    for (int flow = 40; flow < 46; flow++) begin
      if (qm_state[flow] == 0) begin
        check_context(flow, high_word(model_last[flow], model_recip[flow]), 32'd0);
      end
    end

    // Raw writes and parity errors
    ring_access(1'b1, 2'd1, 60, 32'h0000_1234, data);
    ring_access(1'b0, 2'd1, 60, 32'd0, data);
    if (data !== 32'h0000_1234) begin
      fail($sformatf("raw low read %08x", data));
    end
    ring_access(1'b1, 2'd2, 60, {1'b0, 19'd77, 12'd64}, data);
    ring_access(1'b0, 2'd2, 60, 32'd0, data);
    if (data !== {1'b0, 19'd77, 12'd64}) begin
      fail($sformatf("raw high read %08x", data));
    end
    wait_cycles(5);
    if (parity_pulses != 2) begin
      fail($sformatf("parity errors %0d after two bad reads", parity_pulses));
    end
    // The enqueue reads the bad high word and uses it as read
    ring_access(1'b1, 2'd1, 60, 32'd0, data);
    model_last[60]  = 19'd77;
    model_recip[60] = 12'd64;
    force_empty[60] = 1;
    enqueue_now(60, 999);
    script_credit   = 8;
    wait_cycles(60);
    if (parity_pulses != 4) begin
      fail($sformatf("parity errors %0d after the enqueue and grant reads", parity_pulses));
    end
    drain(2000);
  endtask

  task automatic test_credits();
    quiet();
    credit_auto    = 1'b0;
    hs_auto        = 1'b1;
    empty_rate     = 0;
    hs_delay_max   = 8;
    enq_length_max = 1000;
    // Without credits nothing is granted
    for (int flow = 0; flow < 10; flow++) begin
      enqueue_now(flow, 100 + flow);
    end
    wait_cycles(30);
    if (grants != 0 || qm_gnt_valid) begin
      fail("grant without credits");
    end
    // Three credits give three grants
    script_credit = 3;
    wait_cycles(30);
    if (grants != 3 || status_credits != 0) begin
      fail($sformatf("grants %0d credits %0d after three credits", grants, status_credits));
    end
    // The grant queue holds the grants while the QM is not ready
    gnt_ready_rate = 0;
    wait_cycles(20);
    script_credit = 20;
    wait_cycles(60);
    if (grants != 7 || !qm_gnt_valid) begin
      fail($sformatf("grants %0d with the port stalled, expected 7", grants));
    end
    if (status_credits != 16) begin
      fail($sformatf("credits %0d, expected 16", status_credits));
    end
    gnt_ready_rate = 30;
    wait_cycles(200);
    if (status_grant_count != 32'(grants - (win_queue_tail - win_queue_head))) begin
      fail($sformatf("grant count %0d", status_grant_count));
    end
    // Saturation and overflow error
    gnt_ready_rate = 0;
    script_credit  = 5000;
    wait_cycles(40);
    if (status_credits != 12'd4095 || overflow_pulses == 0) begin
      fail($sformatf("credits %0d overflow pulses %0d", status_credits, overflow_pulses));
    end
    credit_auto    = 1'b0;
    gnt_ready_rate = 100;
    for (int flow = 0; flow < 10; flow++) begin
      force_empty[flow] = 1;
    end
    drain(3000);
  endtask

  task automatic test_protocol();
    quiet();
    // A status with no grant outstanding
    script_hs_flow   = 10'd5;
    script_hs_length = 14'd100;
    script_hs_empty  = 1'b0;
    script_hs_valid  = 1'b1;
    wait_cycles(5);
    if (protocol_pulses != 1) begin
      fail($sformatf("protocol errors %0d after a stray status", protocol_pulses));
    end
    // A status of the wrong flow while a grant is outstanding
    hs_auto = 1'b0;
    script_credit = 4;
    enqueue_now(7, 100);
    wait_cycles(30);
    script_hs_flow   = 10'd8;
    script_hs_valid  = 1'b1;
    wait_cycles(5);
    if (protocol_pulses != 2) begin
      fail($sformatf("protocol errors %0d after a wrong flow", protocol_pulses));
    end
    if (records_free !== 1'b1) begin
      fail("record count after a dropped status");
    end
    force_empty[7] = 1;
    hs_auto = 1'b1;
    drain(1000);
  endtask

  task automatic test_limit();
    int count;
    quiet();
    credit_auto    = 1'b0;
    hs_auto        = 1'b1;
    empty_rate     = 100;
    enq_length_max = 100;
    pool_base      = 0;
    pool_size      = 1024;
    enq_rate       = 100;
    wait_cycles(3 * FLOW_LIMIT + 100);
    if (status_flow_count != FLOW_LIMIT || qm_enq_ready) begin
      fail($sformatf("flow count %0d at the limit, ready %0d", status_flow_count, qm_enq_ready));
    end
    count = count_backlogged();
    if (count != FLOW_LIMIT) begin
      fail($sformatf("bench counted %0d backlogged flows", count));
    end
    // One grant answered empty frees one place
    script_credit = 1;
    wait_cycles(40);
    if (status_flow_count != FLOW_LIMIT) begin
      fail($sformatf("flow count %0d after one empty status and one refill", status_flow_count));
    end
    enq_rate = 0;
    script_credit = FLOW_LIMIT + 8;
    credit_auto = 1'b0;
    drain(20000);
    if (status_flow_count != 0) begin
      fail($sformatf("flow count %0d after the drain", status_flow_count));
    end
  endtask

  task automatic jump_vtime(input int steps);
    for (int step = 0; step < steps; step++) begin
      @(negedge clk);
      vtime_jump = 26'd1 << 23;
      @(negedge clk);
      vtime_jump = '0;
      wait_cycles(4);
    end
  endtask

  task automatic test_age();
    quiet();
    enq_length_max = 100;
    empty_rate     = 100;
    hs_delay_max   = 2;
    script_credit  = 4;
    // Flows 300 and 302 go idle with a last finish tag near 2^17
    enqueue_now(300, 16383);
    enqueue_now(302, 16383);
    wait_cycles(60);
    // One crossing: the last finish tag is ahead of V and counts
    jump_vtime(1);
    enqueue_now(300, 100);
    wait_cycles(60);
    // Six crossings: the tag would alias as ahead of V, the age makes it start at V
    jump_vtime(5);
    enqueue_now(302, 100);
    enqueue_now(301, 100);
    wait_cycles(60);
    drain(1000);
    // Crossings every 30 cycles or so while flows go idle and return, so
    // that some fall between an empty status and its last finish tag write
    pool_base      = 700;
    pool_size      = 24;
    enq_rate       = 100;
    hs_delay_max   = 8;
    script_credit  = 64;
    for (int round = 0; round < 400; round++) begin
      jump_vtime(1);
      wait_cycles(24 + random_below(16));
    end
    drain(2000);
  endtask

  task automatic test_reset();
    quiet();
    pool_base      = 600;
    pool_size      = 40;
    enq_length_max = 5000;
    empty_rate     = 30;
    hs_delay_max   = 8;
    enq_rate       = 100;
    script_credit  = 64;
    wait_cycles(400);
    // Core reset in mid traffic at the specification's minimum length
    @(negedge clk);
    core_reset = 1'b1;
    wait_cycles(2);
    if (qm_enq_ready || qm_gnt_valid) begin
      fail("port active in reset");
    end
    model_reset();
    script_enq_valid = 1'b0;
    enq_rate = 0;
    wait_cycles(43);
    core_reset = 1'b0;
    wait_cycles(1);
    // Head status and enqueue offered in the first cycles after release
    script_hs_flow   = 10'd3;
    script_hs_length = 14'd10;
    script_hs_empty  = 1'b1;
    script_hs_valid  = 1'b1;
    wait_cycles(260);
    if (status_flow_count != 0 || status_credits != 0 || qm_gnt_valid) begin
      fail("state survived the reset");
    end
    check_context(601, high_word(19'd0, 12'd4095), 32'd0);
    protocol_pulses = 0;
    script_credit = 64;
    enq_rate = 100;
    wait_cycles(600);
    drain(4000);
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------
  initial begin
    string test;
    cycle              = 0;
    errors             = 0;
    enq_accepted       = 0;
    enq_inserted       = 0;
    hs_inserted        = 0;
    grants             = 0;
    early_grants       = 0;
    parity_pulses      = 0;
    protocol_pulses    = 0;
    overflow_pulses    = 0;
    ring_done_count    = 0;
    store_sequence     = 0;
    reference_index    = 0;
    script_enq_valid   = 1'b0;
    script_hs_valid    = 1'b0;
    script_credit      = 0;
    vtime_jump         = '0;
    enq_length_max     = 1000;
    empty_rate         = 30;
    hs_delay_max       = 8;
    enq_other_rate     = 0;
    pool_base          = 0;
    ring_ctx_valid     = 1'b0;
    ring_ctx_write     = 1'b0;
    ring_ctx_select    = 2'd0;
    ring_ctx_flow      = '0;
    ring_ctx_wdata     = '0;
    qm_enq_valid       = 1'b0;
    qm_enq_flow        = '0;
    qm_enq_length      = '0;
    qm_enq_new_flow    = 1'b0;
    qm_hs_valid        = 1'b0;
    qm_hs_flow         = '0;
    qm_hs_length       = '0;
    qm_hs_empty        = 1'b0;
    qm_gnt_ready       = 1'b1;
    mac_credit_valid   = 1'b0;
    mac_credit_count   = '0;
    win_read_valid     = 1'b0;
    win_read_flow      = '0;
    win_valid          = 1'b0;
    win_flow           = '0;
    win_finish         = '0;
    structure_empty    = 1'b1;
    hs_ins_ready       = 1'b1;
    enq_ins_ready      = 1'b1;
    vtime              = '0;
    age_tick           = 1'b0;
    quiet();
    core_reset         = 1'b1;
    model_reset();
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if ($value$plusargs("seed=%d", random_state)) begin
      random_state = random_state | 32'd1;
    end
    wait_cycles(45);
    core_reset = 1'b0;
    wait_sweep();
    wait_cycles(4);

    if (test == "sweep" || test == "all") begin
      test_sweep();
      test_sweep_timing();
      wait_sweep();
      wait_cycles(4);
    end
    if (test == "enqueue" || test == "all") begin
      test_enqueue();
    end
    if (test == "traffic" || test == "all") begin
      apply_reset(45);
      wait_sweep();
      hs_delay_fixed_next = 8;
      test_traffic(48, 0, 0, 4000, 3000);
      test_traffic(48, 30, 0, 4000, 3000);
      test_traffic(12, 50, 30, 16383, 3000);
      test_traffic(6, 80, 10, 1000, 3000);
    end
    if (test == "forwarding" || test == "all") begin
      apply_reset(45);
      wait_sweep();
      test_forwarding();
    end
    if (test == "ring" || test == "all") begin
      apply_reset(45);
      wait_sweep();
      parity_pulses = 0;
      test_ring();
    end
    if (test == "credits" || test == "all") begin
      apply_reset(45);
      wait_sweep();
      grants = 0;
      test_credits();
    end
    if (test == "protocol" || test == "all") begin
      apply_reset(45);
      wait_sweep();
      protocol_pulses = 0;
      test_protocol();
    end
    if (test == "limit" || test == "all") begin
      apply_reset(45);
      wait_sweep();
      test_limit();
    end
    if (test == "age" || test == "all") begin
      apply_reset(45);
      wait_sweep();
      test_age();
    end
    if (test == "reset" || test == "all") begin
      apply_reset(45);
      wait_sweep();
      test_reset();
    end

    if (test != "ring" && test != "all" && parity_pulses != 0) begin
      fail($sformatf("%0d parity errors", parity_pulses));
    end
    $display("enqueues %0d inserted %0d, reinsertions %0d, grants %0d (%0d above V), cycles %0d",
             enq_accepted, enq_inserted, hs_inserted, grants, early_grants, cycle);
    $display("port to insertion, cycles: enqueue %0d..%0d, head status %0d..%0d",
             enq_latency_min, enq_latency_max, hs_latency_min, hs_latency_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Trace of context writes
  logic trace;
  initial trace = $test$plusargs("trace");
  always @(posedge clk) begin
    if (trace && !core_reset) begin
      if (pending_write_valid) $display("%0d pending write flow %0d last %0d recip %0d", cycle, pending_write_flow, pending_write_data[30:12], pending_write_data[11:0]);
      if (high_access_valid) $display("%0d high access flow %0d write %0d data %08x phase %b", cycle, high_access_flow, high_access_write, high_access_data, slot_phase);
      if (head_write_valid) $display("%0d head write flow %0d data %08x", cycle, head_write_flow, head_write_data);
      if (qm_hs_valid) $display("%0d status flow %0d empty %0d", cycle, qm_hs_flow, qm_hs_empty);
      if (win_valid) $display("%0d grant flow %0d finish %0d", cycle, win_flow, win_finish);
      if (ring_ctx_valid) $display("%0d ring valid flow %0d write %0d select %0d", cycle, ring_ctx_flow, ring_ctx_write, ring_ctx_select);
    end
  end

  // Watchdog
  initial begin
    #4000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
