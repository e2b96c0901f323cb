// ----------------------------------------------------------------------------
// wfq_model.sv
// Transaction-level WF2Q+ reference model and scoreboard
// ----------------------------------------------------------------------------

class wfq_model;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int FLOWS       = 1024;
  localparam int RECORDS     = 4;
  localparam int RESET_RECIP = 4095;
  localparam int TAG_LAG     = 12;
  localparam int RECORD_HOLD = 12;
  localparam int DECISION_LAG = 4;

  typedef struct packed {
    logic [9:0]  flow;
    logic [18:0] start;
    logic [18:0] finish;
    logic [18:0] finish_high;
    logic [11:0] recip;
    logic [13:0] length;
    logic        known;
  } record_t;

  // ---------------------------------------------------------------------------
  // Flow context
  // ---------------------------------------------------------------------------
  bit [11:0] recip       [FLOWS];
  bit [18:0] last_finish [FLOWS];
  bit [18:0] last_finish_high [FLOWS];
  bit        last_finish_known [FLOWS];
  bit [1:0]  age         [FLOWS];
  bit        age_known   [FLOWS];
  longint    idle_mark   [FLOWS];
  bit        active      [FLOWS];
  bit [13:0] head_length [FLOWS];

  // Structure contents
  bit        stored       [FLOWS];
  bit [18:0] start_tag    [FLOWS];
  bit [18:0] finish_tag   [FLOWS];
  longint    order        [FLOWS];
  longint    stored_cycle [FLOWS];
  bit        by_enqueue   [FLOWS];
  bit        tag_known    [FLOWS];
  // New flow whose enqueue has not yet taken V, so it holds no floor
  bit        tag_pending  [FLOWS];

  // In-flight record of the last reinsertion of each flow
  bit [18:0] reinsert_finish      [FLOWS];
  bit [18:0] reinsert_finish_high [FLOWS];
  bit [11:0] reinsert_recip       [FLOWS];
  bit        reinsert_known       [FLOWS];

  // Upper bounds of the tags: the scheduler takes V a few cycles after the
  // port, so a start tag lies between max(V, base) at the port and at
  // TAG_LAG cycles later.
  bit [18:0] start_high   [FLOWS];
  bit [18:0] finish_high  [FLOWS];
  bit [18:0] base_high    [FLOWS];
  bit        base_none    [FLOWS];
  bit [18:0] step         [FLOWS];
  int        bound_flow[$];
  longint    bound_cycle[$];
  longint    history_cycle[$];
  bit [25:0] history_vtime[$];
  longint    order_next;
  int        stored_count;

  // Scheduler state
  bit [25:0] vtime;
  bit        vtime_known;
  longint    now_cycle;
  int        settle_window;
  record_t   records[$];
  bit [18:0] released_finish[$];
  longint    released_cycle[$];
  int        flow_count;
  longint    grant_count;
  int        floor_inflight_events;
  int        floor_stored_events;
  int        restarts_at_v;
  int        age_ticks;
  longint    crossing_count;
  int        unchecked;
  int        early_grants;
  longint    v_advance;

  // Largest spans met by the compares, in tag units
  int        span_behind;
  int        span_ahead;
  int        span_floor;
  int        span_insert;

  function new();
    reset();
  endfunction

  // ---------------------------------------------------------------------------
  // Modular tag arithmetic
  // ---------------------------------------------------------------------------
  static function bit tag_le(bit [18:0] a, bit [18:0] b);
    bit [18:0] difference;
    difference = b - a;
    return !difference[18];
  endfunction

  static function bit tag_lt(bit [18:0] a, bit [18:0] b);
    return (a != b) && tag_le(a, b);
  endfunction

  static function bit [18:0] tag_max(bit [18:0] a, bit [18:0] b);
    return tag_le(a, b) ? b : a;
  endfunction

  static function bit [18:0] increment(bit [13:0] length, bit [11:0] r);
    int unsigned product;
    product = length * r;
    return 19'((product + 511) >> 9);
  endfunction

  function bit [18:0] vtag();
    return vtime[25:7];
  endfunction

  // Signed distance of a tag from V
  function int distance(bit [18:0] tag);
    bit [18:0] difference;
    int        result;
    difference = tag - vtag();
    result = int'(difference);
    if (difference[18])
      result = result - (1 << 19);
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset and sweep
  // ---------------------------------------------------------------------------
  function void reset();
    for (int f = 0; f < FLOWS; f++) begin
      recip[f]        = 12'(RESET_RECIP);
      last_finish[f]  = '0;
      last_finish_high[f] = '0;
      last_finish_known[f] = 1'b1;
      age[f]          = '0;
      age_known[f]    = 1'b1;
      idle_mark[f]    = 0;
      active[f]       = 1'b0;
      head_length[f]  = '0;
      stored[f]       = 1'b0;
      start_tag[f]    = '0;
      finish_tag[f]   = '0;
      order[f]        = 0;
      stored_cycle[f] = 0;
      tag_pending[f]  = 1'b0;
    end
    order_next            = 0;
    stored_count          = 0;
    vtime                 = '0;
    vtime_known           = 1'b1;
    now_cycle             = 0;
    settle_window         = 40;
    records.delete();
    released_finish.delete();
    released_cycle.delete();
    bound_flow.delete();
    bound_cycle.delete();
    history_cycle.delete();
    history_vtime.delete();
    history_cycle.push_back(0);
    history_vtime.push_back('0);
    flow_count            = 0;
    grant_count           = 0;
    floor_inflight_events = 0;
    floor_stored_events   = 0;
    restarts_at_v         = 0;
    age_ticks             = 0;
    crossing_count        = 0;
    unchecked             = 0;
    early_grants          = 0;
    v_advance             = 0;
    span_behind           = 0;
    span_ahead            = 0;
    span_floor            = 0;
    span_insert           = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Age ticks
  // ---------------------------------------------------------------------------
  // Multiples of 2^16 units passed
  static function int crossings(bit [25:0] from, bit [25:0] to);
    bit [2:0] count;
    count = to[25:23] - from[25:23];
    return int'(count);
  endfunction

  // Ages are kept as the crossing count since each flow went idle, so that a
  // correction of V at a resync can also take crossings back.
  function void count_crossings(int count);
    longint since;
    if (count == 0)
      return;
    if (count > 0)
      age_ticks += count;
    crossing_count += count;
    for (int f = 0; f < FLOWS; f++) begin
      since  = crossing_count - idle_mark[f];
      age[f] = (since >= 3) ? 2'd3 : (since <= 0) ? 2'd0 : 2'(since);
    end
  endfunction

  // Forward move of V
  function void advance_vtime(bit [25:0] value);
    count_crossings(crossings(vtime, value));
    vtime = value;
  endfunction

  // V taken from the register. While V was unknown the model counted its own
  // crossings, so the crossings between its V and the register are added, or
  // taken back when the register is behind. A flow that went idle while V was
  // unknown keeps an unknown age. The V history restarts from the register,
  // so that the tag bounds of later insertions do not take the old V.
  function void resync(bit [25:0] value);
    bit [25:0] step;
    step = value - vtime;
    if (!step[25])
      count_crossings(crossings(vtime, value));
    else
      count_crossings(-crossings(value, vtime));
    vtime       = value;
    vtime_known = 1'b1;
    history_cycle.delete();
    history_vtime.delete();
    history_cycle.push_back(now_cycle);
    history_vtime.push_back(value);
  endfunction

  // ---------------------------------------------------------------------------
  // Insertions
  // ---------------------------------------------------------------------------
  function void insert(int flow, bit [18:0] start, bit [13:0] length, bit [11:0] r, longint cycle,
                       bit [18:0] high_base, bit no_base, bit base_known, bit measure = 1'b1);
    head_length[flow]  = length;
    place_tags(flow, start, r, high_base, no_base, base_known, measure);
    bound_flow.push_back(flow);
    bound_cycle.push_back(cycle);
    stored[flow]       = 1'b1;
    order[flow]        = order_next;
    stored_cycle[flow] = cycle;
    order_next++;
    stored_count++;
  endfunction

  // Tags and their bounds from a start tag and the head length
  function void place_tags(int flow, bit [18:0] start, bit [11:0] r, bit [18:0] high_base, bit no_base,
                           bit base_known, bit measure);
    int place;
    int gap;
    start_tag[flow]    = start;
    finish_tag[flow]   = start + increment(head_length[flow], r);

    // Finish tags that the insertion is ordered against
    if (measure) begin
      place = finish_place(finish_tag[flow]);
      for (int f = 0; f < FLOWS; f++)
        if (stored[f] && !tag_pending[f] && f != flow) begin
          gap = place - finish_place(finish_tag[f]);
          if (gap < 0)
            gap = -gap;
          if (gap > span_insert)
            span_insert = gap;
        end
    end

    step[flow]         = increment(head_length[flow], r);
    base_high[flow]    = high_base;
    base_none[flow]    = no_base;
    start_high[flow]   = no_base ? vtag() : tag_max(vtag(), high_base);
    finish_high[flow]  = start_high[flow] + step[flow];
    tag_known[flow]    = vtime_known && (no_base || base_known);
  endfunction

  function bit [18:0] enqueue_start(int flow);
    if (age[flow] == 2'd3)
      return vtag();
    return tag_max(vtag(), last_finish[flow]);
  endfunction

  // Enqueue start known
  function bit enqueue_known(int flow);
    if (!last_finish_known[flow])
      return 1'b0;
    return age_known[flow] || tag_le(last_finish[flow], vtag());
  endfunction

  // New-flow enqueue: idle flow becomes backlogged. When the bench knows the
  // slot phase it stores the flow at the transfer and takes V later, in
  // enqueue_take_v, so the tags given here are replaced.
  function void enqueue_new(int flow, bit [13:0] length, longint cycle, bit final_tags = 1'b1);
    insert(flow, enqueue_start(flow), length, recip[flow], cycle, last_finish_high[flow], age[flow] == 2'd3,
           enqueue_known(flow), final_tags);
    by_enqueue[flow]  = 1'b1;
    tag_pending[flow] = !final_tags;
    active[flow] = 1'b1;
    flow_count++;
  endfunction

  // An enqueue takes V and the age in the C0 in which its context read
  // returns, after the V update of the C2 before it. The bench calls this at
  // the edge that ends that C0, once the grant transferred there is applied.
  function void enqueue_take_v(int flow);
    tag_pending[flow] = 1'b0;
    place_tags(flow, enqueue_start(flow), recip[flow], last_finish_high[flow], age[flow] == 2'd3,
               enqueue_known(flow), 1'b1);
  endfunction

  // A reinsertion takes V in the cycle after its status transfer, which sees
  // the V update of that edge. The bench calls this an edge later, once the
  // grant of that update is applied.
  function void reinsertion_take_v(int flow);
    place_tags(flow, tag_max(vtag(), reinsert_finish[flow]), reinsert_recip[flow], reinsert_finish_high[flow], 1'b0,
               reinsert_known[flow], 1'b1);
  endfunction

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------
  function bit least_start(output bit [18:0] smin);
    bit found;
    found = 1'b0;
    smin  = '0;
    for (int f = 0; f < FLOWS; f++)
      if (stored[f] && !tag_pending[f] && (!found || distance(start_tag[f]) < distance(smin))) begin
        smin  = start_tag[f];
        found = 1'b1;
      end
    return found;
  endfunction

  function bit [18:0] threshold();
    bit [18:0] smin;
    if (least_start(smin))
      return tag_max(vtag(), smin);
    return vtag();
  endfunction

  // Place of a finish tag counted from 2^17 units behind V. Every finish tag
  // of an eligible flow lies in this window, so the order does not rest on
  // the modular compare of two finish tags.
  function int finish_place(bit [18:0] tag);
    bit [18:0] offset;
    offset = tag - (vtag() - 19'(1 << 17));
    return int'(offset);
  endfunction

  // Least finish tag among eligible flows, ties to the earlier insertion
  function int predict();
    bit [18:0] t;
    int        best;
    t    = threshold();
    best = -1;
    for (int f = 0; f < FLOWS; f++)
      if (stored[f] && !tag_pending[f] && tag_le(start_tag[f], t))
        if (best < 0 || finish_place(finish_tag[f]) < finish_place(finish_tag[best]) ||
            (finish_tag[f] == finish_tag[best] && order[f] < order[best]))
          best = f;
    return best;
  endfunction

  // Stored start tags against V before the delete, then the floor candidates
  // after it: stored start tags and in-flight finish tags, the winner's included
  function void measure_spans(bit after_delete);
    int low;
    int high;
    int d;
    bit any;
    any  = 1'b0;
    low  = 0;
    high = 0;
    for (int f = 0; f < FLOWS; f++)
      if (stored[f] && !tag_pending[f]) begin
        d = distance(start_tag[f]);
        if (!after_delete && -d > span_behind)
          span_behind = -d;
        if (!any || d < low)
          low = d;
        if (!any || d > high)
          high = d;
        any = 1'b1;
      end
    if (!after_delete)
      return;
    foreach (records[i]) begin
      d = distance(records[i].finish);
      if (d > span_ahead)
        span_ahead = d;
      if (!any || d < low)
        low = d;
      if (!any || d > high)
        high = d;
      any = 1'b1;
    end
    if (any && high - low > span_floor)
      span_floor = high - low;
  endfunction

  // V held after the last grant at or before a cycle
  function bit [18:0] vtag_at(longint at);
    for (int i = history_cycle.size() - 1; i >= 0; i--)
      if (history_cycle[i] <= at)
        return history_vtime[i][25:7];
    return history_vtime.size() > 0 ? history_vtime[0][25:7] : vtag();
  endfunction

  function void settle_bound(int flow, bit [18:0] v);
    bit [18:0] candidate;
    candidate = base_none[flow] ? v : tag_max(v, base_high[flow]);
    if (tag_lt(start_high[flow], candidate)) begin
      start_high[flow]  = candidate;
      finish_high[flow] = candidate + step[flow];
    end
  endfunction

  // Raise the bounds of insertions whose tag arithmetic is surely done
  function void settle_bounds(longint now);
    while (bound_flow.size() > 0 && bound_cycle[0] + TAG_LAG <= now) begin
      if (stored[bound_flow[0]] && stored_cycle[bound_flow[0]] == bound_cycle[0])
        settle_bound(bound_flow[0], vtag_at(bound_cycle[0] + TAG_LAG));
      void'(bound_flow.pop_front());
      void'(bound_cycle.pop_front());
    end
  endfunction

  // V' = max(V + L, floor), modular
  function bit [25:0] raise(bit [25:0] advanced, bit have_floor, bit [18:0] floor_tag);
    bit [25:0] candidate;
    bit [25:0] difference;
    if (!have_floor)
      return advanced;
    candidate  = {floor_tag, 7'd0};
    difference = candidate - advanced;
    if (difference != 0 && !difference[25])
      return candidate;
    return advanced;
  endfunction

  // ---------------------------------------------------------------------------
  // Grant: delete, in-flight record, V update
  // ---------------------------------------------------------------------------
  function void grant(int flow);
    record_t   record;
    bit [18:0] floor_tag;
    bit [18:0] stored_floor;
    bit        have_floor;
    bit        have_stored;
    bit [25:0] advanced;
    bit [25:0] candidate;
    bit [25:0] previous;

    measure_spans(1'b0);
    record.flow   = 10'(flow);
    record.start  = start_tag[flow];
    record.finish = finish_tag[flow];

    // Early grant above V: the record is charged from V, so it holds
    // min(S, V) + increment
    if (!tag_le(start_tag[flow], vtag())) begin
      record.finish = finish_tag[flow] - (start_tag[flow] - vtag());
      early_grants++;
    end
    // The tag was made from V at most TAG_LAG cycles after the port
    settle_bound(flow, vtag_at(stored_cycle[flow] + TAG_LAG));
    record.finish_high = tag_le(start_high[flow], vtag()) ? finish_high[flow] : vtag() + step[flow];
    record.recip  = recip[flow];
    record.length = head_length[flow];
    record.known  = tag_known[flow];
    records.push_back(record);
    stored[flow] = 1'b0;
    stored_count--;
    grant_count++;
    measure_spans(1'b1);

    // Floor over stored starts and in-flight finishes (the winner included)
    previous = vtime;
    advanced = vtime + 26'(record.length);
    have_stored = least_start(stored_floor);
    have_floor  = have_stored;
    floor_tag   = stored_floor;
    foreach (records[i])
      if (!have_floor || distance(records[i].finish) < distance(floor_tag)) begin
        floor_tag  = records[i].finish;
        have_floor = 1'b1;
      end
    // The floor takes the records as they stood in the C0 of the decision,
    // three edges before this grant's transfer, so a record answered since
    // then still counts
    foreach (released_finish[i])
      if (released_cycle[i] + DECISION_LAG > now_cycle &&
          (!have_floor || distance(released_finish[i]) < distance(floor_tag))) begin
        floor_tag  = released_finish[i];
        have_floor = 1'b1;
      end
    advance_vtime(raise(advanced, have_floor, floor_tag));

    // A record answered in the last few cycles may still be held by the
    // scheduler until its status is written, and then also takes part
    while (released_cycle.size() > 0 && released_cycle[0] + RECORD_HOLD < now_cycle) begin
      void'(released_cycle.pop_front());
      void'(released_finish.pop_front());
    end
    have_floor = have_stored;
    floor_tag  = stored_floor;
    foreach (records[i])
      if (!have_floor || distance(records[i].finish) < distance(floor_tag)) begin
        floor_tag  = records[i].finish;
        have_floor = 1'b1;
      end
    foreach (released_finish[i])
      if (!have_floor || distance(released_finish[i]) < distance(floor_tag)) begin
        floor_tag  = released_finish[i];
        have_floor = 1'b1;
      end
    if (raise(advanced, have_floor, floor_tag) != vtime)
      vtime_known = 1'b0;

    // Count the grants where a record other than the winner's held V back
    have_floor = have_stored;
    floor_tag  = stored_floor;
    for (int i = 0; i + 1 < records.size(); i++)
      if (!have_floor || distance(records[i].finish) < distance(floor_tag)) begin
        floor_tag  = records[i].finish;
        have_floor = 1'b1;
      end
    candidate = raise(advanced, have_floor, floor_tag);
    if (candidate != raise(advanced, have_stored, stored_floor))
      floor_inflight_events++;
    if (vtime != advanced)
      floor_stored_events++;

    v_advance += longint'(26'(vtime - previous));
    history_cycle.push_back(now_cycle);
    history_vtime.push_back(vtime);
    if (history_cycle.size() > 1024) begin
      void'(history_cycle.pop_front());
      void'(history_vtime.pop_front());
    end

    // V is known only while the enqueue insertions still on their way into
    // the structure cannot change the floor
    have_floor = 1'b0;
    floor_tag  = '0;
    for (int f = 0; f < FLOWS; f++)
      if (stored[f] && (!by_enqueue[f] || stored_cycle[f] + settle_window <= now_cycle) &&
          (!have_floor || distance(start_tag[f]) < distance(floor_tag))) begin
        floor_tag  = start_tag[f];
        have_floor = 1'b1;
      end
    foreach (records[i])
      if (!have_floor || distance(records[i].finish) < distance(floor_tag)) begin
        floor_tag  = records[i].finish;
        have_floor = 1'b1;
      end
    if (raise(advanced, have_floor, floor_tag) != vtime)
      vtime_known = 1'b0;

    // The same with the upper tag bounds: a floor term whose tag is not exact
    // leaves V unknown
    have_floor = 1'b0;
    floor_tag  = '0;
    for (int f = 0; f < FLOWS; f++)
      if (stored[f] && !tag_pending[f] && (!have_floor || distance(start_high[f]) < distance(floor_tag))) begin
        floor_tag  = start_high[f];
        have_floor = 1'b1;
      end
    foreach (records[i])
      if (!have_floor || distance(records[i].finish_high) < distance(floor_tag)) begin
        floor_tag  = records[i].finish_high;
        have_floor = 1'b1;
      end
    if (raise(advanced, have_floor, floor_tag) != vtime)
      vtime_known = 1'b0;

    // A floor term with an unknown tag leaves V unknown
    for (int f = 0; f < FLOWS; f++)
      if (stored[f] && !tag_known[f])
        vtime_known = 1'b0;
    foreach (records[i])
      if (!records[i].known)
        vtime_known = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Head status: returns 0 when matched, 1 when it matches no record
  // ---------------------------------------------------------------------------
  function int head_status(int flow, bit empty, bit [13:0] length, longint cycle, bit final_tags = 1'b1);
    record_t record;
    if (records.size() == 0 || records[0].flow != 10'(flow))
      return 1;
    record = records.pop_front();
    released_finish.push_back(record.finish);
    released_cycle.push_back(cycle);
    if (empty) begin
      last_finish[flow] = record.finish;
      last_finish_high[flow] = record.finish_high;
      last_finish_known[flow] = record.known;
      recip[flow]       = record.recip;
      active[flow]      = 1'b0;
      head_length[flow] = '0;
      age[flow]         = '0;
      age_known[flow]   = vtime_known;
      idle_mark[flow]   = crossing_count;
      flow_count--;
    end
    else begin
      if (tag_lt(record.finish, vtag()))
        restarts_at_v++;
      reinsert_finish[flow]      = record.finish;
      reinsert_finish_high[flow] = record.finish_high;
      reinsert_recip[flow]       = record.recip;
      reinsert_known[flow]       = record.known;
      insert(flow, tag_max(vtag(), record.finish), length, record.recip, cycle, record.finish_high, 1'b0,
             record.known, final_tags);
      by_enqueue[flow] = 1'b0;
    end
    return 0;
  endfunction

  function bit in_flight(int flow);
    foreach (records[i])
      if (records[i].flow == 10'(flow))
        return 1'b1;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Ring writes
  // ---------------------------------------------------------------------------
  function void weight_write(int flow, bit [11:0] r);
    recip[flow] = r;
    foreach (records[i])
      if (records[i].flow == 10'(flow))
        records[i].recip = r;
  endfunction

  function void raw_high_write(int flow, bit [31:0] word);
    last_finish[flow] = word[30:12];
    last_finish_high[flow] = word[30:12];
    last_finish_known[flow] = 1'b1;
    recip[flow]       = word[11:0];
  endfunction

  function bit [31:0] high_word(int flow);
    bit [30:0] body;
    body = {last_finish[flow], recip[flow]};
    return {^body, body};
  endfunction

  // ---------------------------------------------------------------------------
  // Full-rate check: the grant is backlogged, eligible within the tolerance,
  // and no settled eligible flow has a finish tag below it by more than the
  // tolerance. Returns the number of the offending flow, or -1.
  // ---------------------------------------------------------------------------
  function int relaxed_check(int flow, longint cycle, int settle_cycles, int tolerance,
                             output string reason);
    bit [18:0] settled_min;
    bit        have_settled;
    reason = "";
    if (!stored[flow]) begin
      reason = "granted flow is not backlogged or is in flight";
      return flow;
    end
    if (!vtime_known || !tag_known[flow]) begin
      unchecked++;
      return -1;
    end
    settle_bounds(cycle);

    // The threshold is at most max(V, least upper start bound of the settled
    // flows), which are surely in the structure; the tolerance covers a
    // decision the scheduler made before the model saw its grant.
    have_settled = 1'b0;
    settled_min  = '0;
    for (int f = 0; f < FLOWS; f++)
      if (stored[f] && tag_known[f] && stored_cycle[f] + settle_cycles <= cycle &&
          (!have_settled || tag_lt(start_high[f], settled_min))) begin
        settled_min  = start_high[f];
        have_settled = 1'b1;
      end
    if (have_settled && !tag_le(start_tag[flow], tag_max(vtag(), settled_min) + 19'(tolerance))) begin
      $sformat(reason, "granted flow start %0d not eligible, V %0d, least settled start at most %0d",
               start_tag[flow], vtag(), settled_min);
      return flow;
    end

    // A settled flow surely eligible (upper start bound at or below V) with an
    // upper finish bound below the granted flow's lower bound must go first
    for (int f = 0; f < FLOWS; f++)
      if (stored[f] && f != flow && tag_known[f] && stored_cycle[f] + settle_cycles <= cycle &&
          tag_le(start_high[f], vtag()) && tag_lt(finish_high[f], finish_tag[flow])) begin
        $sformat(reason, "flow %0d (start %0d..%0d finish %0d..%0d) passed over for finish %0d..%0d, V %0d",
                 f, start_tag[f], start_high[f], finish_tag[f], finish_high[f], finish_tag[flow],
                 finish_high[flow], vtag());
        return f;
      end
    return -1;
  endfunction

endclass
