// ----------------------------------------------------------------------------
// tb_decision.sv
// Decision loop unit testbench against a sorted-set model
// ----------------------------------------------------------------------------

module tb_decision #(
  parameter int N = 128
);
  import wfq_pkg::*;

  localparam int FLOWS = 8 * N;

  // --------------------------------------------------------------------------
  // Clock, reset, slot phase
  // --------------------------------------------------------------------------
  logic       clk = 1'b0;
  logic       core_reset = 1'b1;
  logic [2:0] slot_phase;

  always #5 clk = !clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_phase <= 3'b001;
    end else begin
      slot_phase <= {slot_phase[1:0], slot_phase[2]};
    end
  end

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------
  logic                 decision_enable;
  tag_t                 threshold;
  logic                 win_read_valid;
  logic [FLOW_BITS-1:0] win_read_flow;
  logic                 win_valid;
  logic [FLOW_BITS-1:0] win_flow;
  tag_t                 win_start;
  tag_t                 win_finish;
  logic                 structure_empty;
  logic                 hs_ins_valid;
  logic [FLOW_BITS-1:0] hs_ins_flow;
  tag_t                 hs_ins_start;
  tag_t                 hs_ins_finish;
  logic                 hs_ins_ready;
  logic                 enq_ins_valid;
  logic [FLOW_BITS-1:0] enq_ins_flow;
  tag_t                 enq_ins_start;
  tag_t                 enq_ins_finish;
  logic                 enq_ins_ready;
  logic                 stored_least_valid;
  tag_t                 stored_least;
  logic                 pending_least_valid;
  tag_t                 pending_least;
  logic [25:0]          vtime;
  logic                 age_tick;
  logic [31:0]          grant_rdata_low;

  wfq_row #(
    .SUMMARY_ENTRIES (N)
  ) u_row (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (1'b0),
    .slot_phase          (slot_phase),
    .decision_enable     (decision_enable),
    .threshold           (threshold),
    .win_read_valid      (win_read_valid),
    .win_read_flow       (win_read_flow),
    .win_valid           (win_valid),
    .win_flow            (win_flow),
    .win_start           (win_start),
    .win_finish          (win_finish),
    .structure_empty     (structure_empty),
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
    .stored_least_valid  (stored_least_valid),
    .stored_least        (stored_least),
    .pending_least_valid (pending_least_valid),
    .pending_least       (pending_least)
  );

  wfq_vtime u_vtime (
    .clk                 (clk),
    .core_reset          (core_reset),
    .slot_phase          (slot_phase),
    .win_valid           (win_valid),
    .win_finish          (win_finish),
    .grant_rdata_low     (grant_rdata_low),
    .stored_least_valid  (stored_least_valid),
    .stored_least        (stored_least),
    .pending_least_valid (pending_least_valid),
    .pending_least       (pending_least),
    .inflight_min_valid  (1'b0),
    .inflight_min_finish ('0),
    .vtime               (vtime),
    .threshold           (threshold),
    .age_tick            (age_tick)
  );

  // --------------------------------------------------------------------------
  // Model state
  // --------------------------------------------------------------------------
  typedef struct {
    logic [FLOW_BITS-1:0] flow;
    tag_t                 start;
    tag_t                 finish;
    longint               order;
    longint               visible_slot;
    longint               request_cycle;
  } flow_t;

  flow_t  stored [int];
  bit     idle [FLOWS];
  longint cycle;
  longint slot;
  longint order_count;
  int     errors;
  string  mode;
  int     slots_to_run;
  int     hs_probability;
  int     enq_probability;
  int     enable_probability;
  int     finish_span;
  int     tie_mode;
  int     flow_limit;
  int     fill_level;
  longint grants;
  longint enqueues;
  longint hs_inserts;
  longint decision_slots;
  longint missed_decisions;
  longint max_latency;
  longint count_merge;
  longint count_split;
  longint count_move;
  longint count_double;
  longint count_late;
  longint count_held;
  longint min_latency = 1000;
  int     max_entries;
  longint measure_start_slot;
  longint measure_end_slot;
  longint measure_grants;
  longint measure_enqueues;
  longint request_cycle_hs;
  longint request_cycle_enq;

  // Flows waiting for reinsertion
  flow_t hs_waiting [$];
  // Flows taken by the row unit, order of taking
  longint enq_request_cycles [$];

  function automatic bit tag_less(input tag_t a, input tag_t b);
    return tag_le(a, b) && (a != b);
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d slot %0d: %s", cycle, slot, text);
    end
  endtask

  // --------------------------------------------------------------------------
  // Shadow store from the write port
  // --------------------------------------------------------------------------
  logic [ROW_BITS-1:0] shadow [ROWS];

  always_ff @(posedge clk) begin
    if (u_row.store_write_enable) begin
      shadow[u_row.store_write_address] <= u_row.store_write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Structure check at C0: summary and rows hold exactly the visible flows
  // --------------------------------------------------------------------------
  task automatic check_structure();
    int   seen [int];
    int   entries;
    bit   have_last;
    tag_t last_finish;
    int   used_rows [int];
    entries   = 0;
    have_last = 0;
    for (int e = 0; e < N; e++) begin
      logic [15:0] mask;
      logic [6:0]  pointer;
      int          count;
      bit          have_least;
      tag_t        least;
      tag_t        second;
      bit          have_second;
      bit          first;
      tag_t        head;
      if (!u_row.u_summary.entry_valid[e]) begin
        continue;
      end
      entries++;
      mask    = u_row.u_summary.entry_mask[e];
      pointer = u_row.u_summary.entry_pointer[e];
      count   = 0;
      first   = 1;
      head    = u_row.u_summary.entry_head[e];
      if (have_last && tag_less(head, last_finish)) begin
        fail($sformatf("entry %0d head %0d below the tail %0d before it", e, head, last_finish));
      end
      have_least  = 0;
      have_second = 0;
      if (used_rows.exists(pointer)) begin
        fail($sformatf("row %0d used by two entries", pointer));
      end
      used_rows[pointer] = 1;
      for (int i = 0; i < 16; i++) begin
        logic [FLOW_BITS-1:0] flow;
        tag_t                 start;
        tag_t                 finish;
        if (!mask[i]) begin
          continue;
        end
        count++;
        start  = shadow[pointer][TAG_BITS*i +: TAG_BITS];
        finish = shadow[pointer][16*TAG_BITS + TAG_BITS*i +: TAG_BITS];
        flow   = shadow[pointer][32*TAG_BITS + FLOW_BITS*i +: FLOW_BITS];
        if (!stored.exists(flow) || stored[flow].visible_slot > slot) begin
          fail($sformatf("entry %0d row %0d holds flow %0d that is not visible", e, pointer, flow));
        end else if (stored[flow].start != start || stored[flow].finish != finish) begin
          fail($sformatf("flow %0d tags differ", flow));
        end
        if (seen.exists(flow)) begin
          fail($sformatf("flow %0d stored twice", flow));
        end
        seen[flow] = 1;
        if (first && finish != head) begin
          fail($sformatf("entry %0d head %0d, first finish %0d", e, head, finish));
        end
        first = 0;
        if (have_last && tag_less(finish, last_finish)) begin
          fail($sformatf("finish order broken at entry %0d position %0d", e, i));
        end
        have_last   = 1;
        last_finish = finish;
        if (!have_least || tag_less(start, least)) begin
          if (have_least) begin
            second      = least;
            have_second = 1;
          end
          least      = start;
          have_least = 1;
        end else if (!have_second || tag_less(start, second)) begin
          second      = start;
          have_second = 1;
        end
      end
      if (count != int'(u_row.u_summary.entry_count[e])) begin
        fail($sformatf("entry %0d count %0d mask %0d", e, u_row.u_summary.entry_count[e], count));
      end
      if (have_least && u_row.u_summary.entry_least[e] != least) begin
        fail($sformatf("entry %0d least %0d expected %0d", e, u_row.u_summary.entry_least[e], least));
      end
      if (have_second && u_row.u_summary.entry_second[e] != second) begin
        fail($sformatf("entry %0d second %0d expected %0d", e, u_row.u_summary.entry_second[e], second));
      end
    end
    foreach (stored[flow]) begin
      if (stored[flow].visible_slot <= slot && !seen.exists(flow)) begin
        fail($sformatf("flow %0d visible in the model but not stored", flow));
      end
    end
    if (entries > max_entries) begin
      max_entries = entries;
    end
    if (entries > N) begin
      fail("too many entries");
    end
  endtask

  // --------------------------------------------------------------------------
  // Threshold and winner checks
  // --------------------------------------------------------------------------
  bit     expect_win;
  flow_t  expected;
  tag_t   slot_threshold;

  task automatic check_decision_c0();
    bit   have_min;
    tag_t min_start;
    tag_t expected_threshold;
    bit   found;
    have_min = 0;
    foreach (stored[flow]) begin
      if (stored[flow].visible_slot <= slot) begin
        if (!have_min || tag_less(stored[flow].start, min_start)) begin
          min_start = stored[flow].start;
          have_min  = 1;
        end
      end
    end
    expected_threshold = vtime[25:7];
    if (have_min && tag_less(expected_threshold, min_start)) begin
      expected_threshold = min_start;
    end
    if (threshold != expected_threshold) begin
      fail($sformatf("threshold %0d expected %0d (V %0d)", threshold, expected_threshold, vtime[25:7]));
    end
    slot_threshold = threshold;
    found = 0;
    foreach (stored[flow]) begin
      if (stored[flow].visible_slot <= slot && tag_le(stored[flow].start, threshold)) begin
        if (!found || tag_less(stored[flow].finish, expected.finish) ||
            (stored[flow].finish == expected.finish && stored[flow].order < expected.order)) begin
          expected = stored[flow];
          found    = 1;
        end
      end
    end
    expect_win = found && decision_enable && !u_row.decision_hold;
    if (have_min) begin
      decision_slots++;
    end
    if (have_min && !found) begin
      fail("no eligible flow although the structure is not empty");
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  function automatic tag_t random_finish(input tag_t start);
    if (tie_mode != 0) begin
      return start + tag_t'(($urandom % 4) * 64);
    end
    return start + tag_t'(1 + ($urandom % finish_span));
  endfunction

  function automatic int pick_idle();
    int tries;
    int flow;
    for (tries = 0; tries < 64; tries++) begin
      flow = $urandom % FLOWS;
      if (idle[flow]) begin
        return flow;
      end
    end
    for (flow = 0; flow < FLOWS; flow++) begin
      if (idle[flow]) begin
        return flow;
      end
    end
    return -1;
  endfunction

  int   live_flows;
  int   wraps;
  logic last_top;

  always @(posedge clk) begin
    last_top <= vtime[25];
    if (last_top && !vtime[25]) begin
      wraps++;
    end
  end
  bit   filled;

  always @(posedge clk) begin
    if (live_flows >= fill_level) begin
      filled <= 1'b1;
    end
  end
  tag_t vtime_tag;

  assign vtime_tag = vtime[25:7];

  initial begin
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "random";
    end
    if (!$value$plusargs("slots=%d", slots_to_run)) begin
      slots_to_run = 20000;
    end
    hs_probability     = 50;
    enq_probability    = 50;
    enable_probability = 70;
    finish_span        = 16384;
    tie_mode           = 0;
    flow_limit         = FLOWS;
    if ($value$plusargs("span=%d", finish_span)) begin
      $display("finish span %0d", finish_span);
    end
    if (!$value$plusargs("fill=%d", fill_level)) begin
      fill_level = 200;
    end
    if (mode == "sustained") begin
      enable_probability = 100;
      enq_probability    = 100;
      hs_probability     = 0;
      flow_limit         = FLOWS * 3 / 5;
      if (!$value$plusargs("fill=%d", fill_level)) begin
        fill_level = FLOWS * 3 / 5;
      end
      flow_limit = fill_level;
    end else if (mode == "deep") begin
      enable_probability = 100;
      enq_probability    = 100;
      hs_probability     = 100;
      flow_limit         = 8 * N;
    end else if (mode == "idle") begin
      enable_probability = 100;
      enq_probability    = 3;
      hs_probability     = 30;
    end else if (mode == "ties") begin
      tie_mode = 1;
    end else if (mode == "fill") begin
      enable_probability = 5;
      enq_probability    = 100;
      hs_probability     = 100;
    end
    for (int flow = 0; flow < FLOWS; flow++) begin
      idle[flow] = 1;
    end
    $display("mode %s slots %0d", mode, slots_to_run);
  end

  // Drive inputs on the falling edge
  always @(negedge clk) begin
    if ($test$plusargs("long_frames")) begin
      grant_rdata_low <= {18'd0, 14'(64 + ($urandom % 16300))};
    end else begin
      grant_rdata_low <= {18'd0, 14'(64 + ($urandom % 1500))};
    end
    if (core_reset) begin
      hs_ins_valid    <= 1'b0;
      enq_ins_valid   <= 1'b0;
      decision_enable <= 1'b0;
    end else begin
      // Four in-flight records: a grant needs one, a reinsertion frees it
      decision_enable <= (($urandom % 100) < enable_probability) && (hs_waiting.size() + 32'(hs_ins_valid) < 3);
      if ((mode == "sustained" || mode == "deep") && !filled) begin
        decision_enable <= 1'b0;
      end
      if (mode == "fill" && slot * 3 > longint'(slots_to_run) * 2) begin
        decision_enable <= 1'b1;
      end
      if (!hs_ins_valid && hs_waiting.size() > 0) begin
        flow_t next;
        next = hs_waiting.pop_front();
        hs_ins_valid     <= 1'b1;
        hs_ins_flow      <= next.flow;
        hs_ins_start     <= next.start;
        hs_ins_finish    <= next.finish;
        request_cycle_hs  = cycle;
      end
      if (!enq_ins_valid && live_flows < flow_limit && ($urandom % 100) < enq_probability &&
          !(mode == "fill" && slot * 3 > longint'(slots_to_run) * 2)) begin
        int flow;
        flow = pick_idle();
        if (flow >= 0) begin
          tag_t start;
          idle[flow] = 0;
          live_flows++;
          start = vtime_tag + tag_t'((tie_mode != 0) ? 0 : ($urandom % 4096));
          enq_ins_valid     <= 1'b1;
          enq_ins_flow      <= FLOW_BITS'(flow);
          enq_ins_start     <= start;
          enq_ins_finish    <= random_finish(start);
          request_cycle_enq  = cycle;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Monitor on the rising edge
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle++;
    if (!core_reset) begin
      // Handshakes
      if (hs_ins_valid && hs_ins_ready) begin
        hs_ins_valid <= 1'b0;
      end
      if (enq_ins_valid && enq_ins_ready) begin
        enq_ins_valid <= 1'b0;
        enq_request_cycles.push_back(request_cycle_enq);
        enqueues++;
        if (slot >= measure_start_slot && slot < measure_end_slot) begin
          measure_enqueues++;
        end
      end

      // Insertions taken by the row unit at C1 become visible two slots on
      if (slot_phase[1] && u_row.front_kind == 2'd1) begin
        flow_t taken;
        taken.flow          = u_row.front_x.flow;
        taken.start         = u_row.front_x.flow_start;
        taken.finish        = u_row.front_x.flow_finish;
        taken.order         = order_count++;
        taken.visible_slot  = slot + 2;
        if (u_row.front_x_from_hs) begin
          taken.request_cycle = request_cycle_hs;
          hs_inserts++;
        end else begin
          taken.request_cycle = enq_request_cycles.pop_front();
        end
        if (stored.exists(int'(taken.flow))) begin
          fail($sformatf("flow %0d inserted twice", taken.flow));
        end
        stored[int'(taken.flow)] = taken;
        if (u_row.secondary_ok) begin
          taken.flow          = u_row.secondary.flow;
          taken.start         = u_row.secondary.flow_start;
          taken.finish        = u_row.secondary.flow_finish;
          taken.order         = order_count++;
          taken.request_cycle = enq_request_cycles.pop_front();
          if (stored.exists(int'(taken.flow))) begin
            fail($sformatf("flow %0d inserted twice", taken.flow));
          end
          stored[int'(taken.flow)] = taken;
        end
      end

      // Operation coverage
      if (slot_phase[2] && u_row.back_kind != 2'd0) begin
        if (u_row.back_kind == 2'd2) count_merge++;
        if (u_row.land_split) count_split++;
        if (u_row.back_kind == 2'd1 && u_row.image2_used && !u_row.landing_split && u_row.back_spill != 2'd0) count_move++;
        if (u_row.back_y.valid) count_double++;
        if (u_row.late_delete) count_late++;
      end
      if (slot_phase[1] && u_row.front_kind == 2'd0 && hs_ins_valid) begin
        count_held++;
      end

      // Decision slot
      if (slot_phase[0]) begin
        slot++;
        if ($test$plusargs("trace")) begin
          $display("slot %0d stored %0d count0 %0d valid1 %0d hs %0d q %0d%0d kind %0d plan_ok %0d tcount %0d spill %0d fso %0d back %0d/%0d",
                   slot, stored.size(), u_row.u_summary.entry_count[0], u_row.u_summary.entry_valid[1], hs_ins_valid,
                   u_row.queue[0].valid, u_row.queue[1].valid, u_row.merge_ok ? 2 : u_row.plan_ok, u_row.plan_ok,
                   u_row.target_count, u_row.plan_spill, u_row.full_spill_ok, u_row.back_kind, u_row.back_spill);
        end
        foreach (stored[flow]) begin
          if (stored[flow].visible_slot == slot) begin
            if (cycle - stored[flow].request_cycle > max_latency) begin
              max_latency = cycle - stored[flow].request_cycle;
            end
            if (cycle - stored[flow].request_cycle < min_latency) begin
              min_latency = cycle - stored[flow].request_cycle;
            end
          end
        end
        check_structure();
        check_decision_c0();
      end

      if (slot_phase[2]) begin
        if (win_valid != expect_win) begin
          fail($sformatf("win_valid %0d expected %0d", win_valid, expect_win));
        end
        if (win_valid) begin
          if (!stored.exists(int'(win_flow))) begin
            fail($sformatf("winner %0d is not stored", win_flow));
          end else begin
            flow_t winner;
            winner = stored[int'(win_flow)];
            if (winner.finish != expected.finish || winner.order != expected.order) begin
              fail($sformatf("winner %0d finish %0d order %0d, expected %0d finish %0d order %0d",
                             win_flow, winner.finish, winner.order, expected.flow, expected.finish, expected.order));
            end
            if (win_start != winner.start || win_finish != winner.finish) begin
              fail("winner tags differ");
            end
            stored.delete(int'(win_flow));
            grants++;
            if (slot >= measure_start_slot && slot < measure_end_slot) begin
              measure_grants++;
            end
            if (($urandom % 100) < hs_probability) begin
              flow_t again;
              tag_t  start;
              start         = tag_max(vtime_tag, winner.finish);
              again.flow    = winner.flow;
              again.start   = start;
              again.finish  = random_finish(start);
              hs_waiting.push_back(again);
            end else begin
              idle[win_flow] = 1;
              live_flows--;
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------
  initial begin
    cycle = 0;
    slot  = 0;
    repeat (5) @(posedge clk);
    core_reset = 1'b0;
    if (mode == "sustained") begin
      measure_start_slot = slots_to_run / 4;
      measure_end_slot   = slots_to_run;
    end else if (mode == "deep") begin
      measure_start_slot = fill_level + 100;
      measure_end_slot   = fill_level + 700;
    end else begin
      measure_start_slot = 1 << 30;
    end
    if ($test$plusargs("midreset")) begin
      wait (slot >= slots_to_run / 2);
      @(negedge clk);
      core_reset = 1'b1;
      repeat (4) @(negedge clk);
      stored.delete();
      hs_waiting.delete();
      enq_request_cycles.delete();
      for (int flow = 0; flow < FLOWS; flow++) begin
        idle[flow] = 1;
      end
      live_flows = 0;
      @(negedge clk);
      core_reset = 1'b0;
      $display("core reset in mid-traffic at slot %0d", slot);
    end
    wait (slot >= slots_to_run);
    $display("V %0d, wraps of the tag space %0d", vtime, wraps);
    $display("slots %0d grants %0d enqueues %0d reinsertions %0d stored %0d max entries %0d",
             slot, grants, enqueues, hs_inserts, stored.size(), max_entries);
    $display("operations: merges %0d splits %0d moves %0d two-insertion %0d late deletes %0d reinsertions held %0d slots",
             count_merge, count_split, count_move, count_double, count_late, count_held);
    $display("insertion latency, request to first eligible C0, min %0d max %0d cycles", min_latency, max_latency);
    if (mode == "sustained" || mode == "deep") begin
      longint measured;
      measured = measure_end_slot - measure_start_slot;
      $display("FIGURE grants_per_kcycle %0d", measure_grants * 1000 / (measured * 3));
      $display("FIGURE enqueues_per_kcycle %0d", measure_enqueues * 1000 / (measured * 3));
      if (measure_grants < measured) begin
        fail($sformatf("grants %0d in %0d slots", measure_grants, measured));
      end
      if (mode == "sustained" && measure_enqueues < measured - 8) begin
        fail($sformatf("enqueues %0d in %0d slots", measure_enqueues, measured));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd200000000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
