// ----------------------------------------------------------------------------
// wfq_summary.sv
// Summary array: searches, entry shifts, least-start tree
// ----------------------------------------------------------------------------

module wfq_summary
  import wfq_pkg::*;
#(
  parameter int SUMMARY_ENTRIES  = 128,
  parameter int THRESHOLD_COPIES = 17,
  parameter int STAGE_NODES      = 4
) (
  input  logic                        clk,
  input  logic                        core_reset,
  input  logic                        scan_en,
  input  logic [2:0]                  slot_phase,

  // Decision search, C0
  input  logic                        decision_request,
  input  tag_t [THRESHOLD_COPIES-1:0] threshold_copies,
  output logic                        decision_found,
  output logic [ROW_PTR_BITS-1:0]     decision_pointer,
  output logic [ROW_ENTRIES-1:0]      decision_mask,
  output tag_t                        winner_least,
  output tag_t                        winner_second,
  output logic                        winner_taken,
  output logic [6:0]                  winner_index,

  // Insertion-target search, C0 and C1
  input  logic [2:0]                  vtime_top,
  input  tag_t                        search_queue_finish,
  input  tag_t                        search_hs_finish,
  input  logic                        search_pick_hs,
  output logic [6:0]                  search_index,
  output logic [4:0]                  search_count,
  output logic                        search_prev_valid,
  output logic [4:0]                  search_prev_count,
  output logic                        search_next_valid,
  output logic [4:0]                  search_next_count,
  output logic                        entries_full,
  output logic                        entries_nearly_full,
  output logic                        entries_crowded,
  input  logic [6:0]                  landing_index_a,
  input  logic [6:0]                  landing_index_b,
  output logic                        queue_le_a,
  output logic                        queue_le_b,
  output logic                        hs_le_a,
  output logic                        hs_le_b,
  output logic [SUMMARY_ENTRIES-1:0]  entries_valid,
  output logic [SUMMARY_ENTRIES-1:0]  pairs_sparse,
  output logic [SUMMARY_ENTRIES-1:0][ROW_ENTRIES-1:0]  entries_mask,
  output logic [SUMMARY_ENTRIES-1:0][ROW_PTR_BITS-1:0] entries_pointer,

  // Entry fetch, target or by index
  input  logic                        fetch_by_index,
  input  logic [6:0]                  fetch_index,
  output logic [ROW_PTR_BITS-1:0]     fetch_pointer,
  output logic [ROW_ENTRIES-1:0]      fetch_mask,

  // Merge finder, C0
  input  logic                        merge_block_a,
  input  logic                        merge_block_b,
  output logic                        merge_found,
  output logic [6:0]                  merge_index,
  output logic [ROW_PTR_BITS-1:0]     merge_pointer,
  output logic [ROW_ENTRIES-1:0]      merge_mask,
  output logic [4:0]                  merge_count,

  // Least start tags over groups of 16 entries, C2
  output logic [STAGE_NODES-1:0]      tree_valid,
  output tag_t [STAGE_NODES-1:0]      tree_tags,

  // Landing, C2
  input  logic                        land_valid,
  input  logic                        land_split,
  input  logic                        land_merge,
  input  logic [6:0]                  land_index,
  input  logic                        p1_valid,
  input  logic [6:0]                  p1_index,
  input  logic [ROW_PTR_BITS-1:0]     p1_pointer,
  input  logic                        p1_keep_head,
  input  tag_t                        p1_head,
  input  logic [ROW_ENTRIES-1:0]      p1_mask,
  input  logic [4:0]                  p1_count,
  input  tag_t                        p1_least,
  input  tag_t                        p1_second,
  input  logic                        p2_valid,
  input  logic [6:0]                  p2_index,
  input  logic [ROW_PTR_BITS-1:0]     p2_pointer,
  input  tag_t                        p2_head,
  input  logic [ROW_ENTRIES-1:0]      p2_mask,
  input  logic [4:0]                  p2_count,
  input  tag_t                        p2_least,
  input  tag_t                        p2_second,
  input  logic                        delete_valid,
  input  logic [ROW_ENTRIES-1:0]      delete_mask,
  input  logic [4:0]                  delete_count,
  input  tag_t                        delete_least,
  input  tag_t                        delete_second,
  input  tag_t                        delete_head
);

  localparam int N      = SUMMARY_ENTRIES;

  // Below this many free entries a full row moves an entry before it splits
  localparam int SPLIT_MARGIN = 8;
  localparam int LEAVES = 128;

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  logic                    entry_valid   [N];
  tag_t                    entry_least   [N];
  tag_t                    landed_least  [N];
  logic [N-1:0]            start_owed;
  logic [N-1:0]            owed_port1;
  logic [N-1:0]            owed_port2;
  logic [N-1:0]            owed_delete;
  tag_t                    entry_second  [N];
  tag_t                    landed_second [N];
  tag_t                    entry_head    [N];
  logic [ROW_ENTRIES-1:0]  entry_mask    [N];
  logic [4:0]              entry_count   [N];
  logic [ROW_PTR_BITS-1:0] entry_pointer [N];

  logic [N-1:0] stored;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      stored[e] = entry_valid[e] && (entry_count[e] != 5'd0);
    end
  end

  assign entries_full        = entry_valid[N-1];
  assign entries_nearly_full = entry_valid[N-2];
  assign entries_crowded     = entry_valid[N-1-SPLIT_MARGIN];

  // Valid entries, sparse pairs, masks and rows, read by the row unit's checks
  for (genvar e = 0; e < N; e++) begin : g_valid_out
    assign entries_valid[e]   = entry_valid[e];
    assign entries_mask[e]    = entry_mask[e];
    assign entries_pointer[e] = entry_pointer[e];
  end

  // --------------------------------------------------------------------------
  // Tag compare
  // --------------------------------------------------------------------------
  // Same result as tag_le, written as a magnitude tree on the low bits
  // rather than a subtraction. Bit 18 of b - a is the exclusive or of both
  // top bits and the borrow out of the low bits.
  localparam int LOW_BITS  = TAG_BITS - 1;
  localparam int LOW_SPAN  = 32;

  function automatic logic at_or_before(input tag_t a, input tag_t b);
    logic [LOW_SPAN-1:0] greater;
    logic [LOW_SPAN-1:0] equal;
    for (int i = 0; i < LOW_SPAN; i++) begin
      if (i < LOW_BITS) begin
        greater[i] = a[i] && !b[i];
        equal[i]   = a[i] == b[i];
      end else begin
        greater[i] = 1'b0;
        equal[i]   = 1'b1;
      end
    end
    for (int width = LOW_SPAN / 2; width >= 1; width = width / 2) begin
      for (int node = 0; node < width; node++) begin
        greater[node] = greater[2*node+1] || (equal[2*node+1] && greater[2*node]);
        equal[node]   = equal[2*node+1] && equal[2*node];
      end
    end
    return !(a[TAG_BITS-1] ^ b[TAG_BITS-1] ^ greater[0]);
  endfunction

  // --------------------------------------------------------------------------
  // First-one select over the entries
  // --------------------------------------------------------------------------
  function automatic logic [N-1:0] first_one(input logic [N-1:0] request);
    logic [N-1:0] earlier;
    earlier = request;
    for (int step = 1; step < N; step = step * 2) begin
      earlier = earlier | (earlier << step);
    end
    return request & ~(earlier << 1);
  endfunction

  function automatic logic [6:0] encode(input logic [N-1:0] onehot);
    logic [6:0] index;
    index = 7'd0;
    for (int e = 0; e < N; e++) begin
      if (onehot[e]) begin
        index = index | 7'(e);
      end
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Decision search
  // --------------------------------------------------------------------------
  logic [N-1:0] eligible;
  logic [N-1:0] decision_onehot;
  logic [N-1:0] winner_onehot;

  // An entry that landed in the last cycle is compared on the register
  // that still holds its least start tag
  tag_t owed_port1_least;
  tag_t owed_port2_least;
  tag_t owed_delete_least;
  logic port1_eligible;
  logic port2_eligible;
  logic delete_eligible;

  // Each group of eight entries compares against its own copy of T, the
  // landing registers against the last copy
  localparam int THRESHOLD_GROUP = 8;

  tag_t owed_threshold;

  assign owed_threshold  = threshold_copies[THRESHOLD_COPIES-1];
  assign port1_eligible  = at_or_before(owed_port1_least, owed_threshold);
  assign port2_eligible  = at_or_before(owed_port2_least, owed_threshold);
  assign delete_eligible = at_or_before(owed_delete_least, owed_threshold);

  always_comb begin
    for (int e = 0; e < N; e++) begin
      eligible[e] = stored[e] && ((owed_port1[e] && port1_eligible) ||
                                  (owed_port2[e] && port2_eligible) ||
                                  (owed_delete[e] && delete_eligible) ||
                                  (!start_owed[e] && at_or_before(landed_least[e], threshold_copies[e / THRESHOLD_GROUP])));
    end
  end

  assign decision_onehot = first_one(eligible);

  // The pointer and mask reach the store through a tree of 2:1 selects
  // steered by the eligible bits. The one-hot winner only feeds registers.
  logic                    choice_found   [LEAVES];
  logic [ROW_PTR_BITS-1:0] choice_pointer [LEAVES];
  logic [ROW_ENTRIES-1:0]  choice_mask    [LEAVES];

  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (leaf < N) begin
        choice_found[leaf]   = eligible[leaf];
        choice_pointer[leaf] = entry_pointer[leaf];
        choice_mask[leaf]    = entry_mask[leaf];
      end else begin
        choice_found[leaf]   = 1'b0;
        choice_pointer[leaf] = '0;
        choice_mask[leaf]    = '0;
      end
    end
    for (int width = LEAVES / 2; width >= 1; width = width / 2) begin
      for (int node = 0; node < width; node++) begin
        choice_pointer[node] = choice_found[2*node] ? choice_pointer[2*node] : choice_pointer[2*node+1];
        choice_mask[node]    = choice_found[2*node] ? choice_mask[2*node] : choice_mask[2*node+1];
        choice_found[node]   = choice_found[2*node] || choice_found[2*node+1];
      end
    end
  end

  // The pointer is left unqualified, because it is read only with the found
  // bit, and the store address then carries one gate less.
  assign decision_found   = choice_found[0];
  assign decision_pointer = choice_pointer[0];
  assign decision_mask    = {ROW_ENTRIES{choice_found[0]}} & choice_mask[0];

  // The winner's entry stays selected until the next decision search
  always_ff @(posedge clk) begin
    if (core_reset) begin
      winner_taken <= 1'b0;
    end else if (slot_phase[0]) begin
      winner_taken <= decision_request && decision_found;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase[0]) begin
      winner_onehot <= decision_onehot;
    end
  end

  assign winner_index = encode(winner_onehot);

  // The winner's two least start tags are selected in C1 and held for C2,
  // which keeps the entry select out of the virtual-time path. The landed
  // tags are final from C1 to the end of C2, so the C1 select is exact.
  tag_t selected_least;
  tag_t selected_second;

  always_comb begin
    selected_least  = '0;
    selected_second = '0;
    for (int e = 0; e < N; e++) begin
      selected_least  = selected_least | ({TAG_BITS{winner_onehot[e]}} & landed_least[e]);
      selected_second = selected_second | ({TAG_BITS{winner_onehot[e]}} & landed_second[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase[1]) begin
      winner_least  <= selected_least;
      winner_second <= selected_second;
    end
  end

  // --------------------------------------------------------------------------
  // Insertion-target search
  // --------------------------------------------------------------------------
  // Heads are in finish order, so the entries at or below the tag form a
  // prefix and the target is found locally without a priority chain.
  // Both operands are searched, and the pick comes after the compares,
  // because it depends on the plan of C0 and on the tag unit's write index,
  // which arrive too late to steer the operand into 48 compares.
  logic [N-1:0] queue_le;
  logic [N-1:0] hs_le;
  logic [N-1:0] queue_onehot;
  logic [N-1:0] hs_onehot;
  logic [N-1:0] target_onehot;
  logic [N-1:0] fetch_onehot;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      queue_le[e] = entry_valid[e] && finish_le(vtime_top, entry_head[e], search_queue_finish);
      hs_le[e]    = entry_valid[e] && finish_le(vtime_top, entry_head[e], search_hs_finish);
    end
    for (int e = 0; e < N - 1; e++) begin
      queue_onehot[e] = queue_le[e] && !queue_le[e+1];
      hs_onehot[e]    = hs_le[e] && !hs_le[e+1];
    end
    queue_onehot[N-1] = queue_le[N-1];
    hs_onehot[N-1]    = hs_le[N-1];
    queue_onehot[0]   = queue_onehot[0] || !queue_le[0];
    hs_onehot[0]      = hs_onehot[0] || !hs_le[0];
  end

  assign target_onehot = search_pick_hs ? hs_onehot : queue_onehot;

  // Compares at the rows of the operation still landing, for the order check
  always_comb begin
    queue_le_a = 1'b0;
    queue_le_b = 1'b0;
    hs_le_a    = 1'b0;
    hs_le_b    = 1'b0;
    for (int e = 0; e < N; e++) begin
      if (landing_index_a == 7'(e)) begin
        queue_le_a = queue_le[e];
        hs_le_a    = hs_le[e];
      end
      if (landing_index_b == 7'(e)) begin
        queue_le_b = queue_le[e];
        hs_le_b    = hs_le[e];
      end
    end
  end

  assign search_index = encode(target_onehot);

  always_comb begin
    search_count      = '0;
    search_prev_valid = 1'b0;
    search_prev_count = '0;
    search_next_valid = 1'b0;
    search_next_count = '0;
    for (int e = 0; e < N; e++) begin
      search_count = search_count | ({5{target_onehot[e]}} & entry_count[e]);
      if (e > 0) begin
        search_prev_valid = search_prev_valid | (target_onehot[e] & entry_valid[e-1]);
        search_prev_count = search_prev_count | ({5{target_onehot[e]}} & entry_count[e-1]);
      end
      if (e < N - 1) begin
        search_next_valid = search_next_valid | (target_onehot[e] & entry_valid[e+1]);
        search_next_count = search_next_count | ({5{target_onehot[e]}} & entry_count[e+1]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < N; e++) begin
      fetch_onehot[e] = fetch_by_index ? (fetch_index == 7'(e)) : target_onehot[e];
    end
  end

  always_comb begin
    fetch_pointer = '0;
    fetch_mask    = '0;
    for (int e = 0; e < N; e++) begin
      fetch_pointer = fetch_pointer | ({ROW_PTR_BITS{fetch_onehot[e]}} & entry_pointer[e]);
      fetch_mask    = fetch_mask | ({ROW_ENTRIES{fetch_onehot[e]}} & entry_mask[e]);
    end
  end

  // --------------------------------------------------------------------------
  // Merge finder
  // --------------------------------------------------------------------------
  logic [N-1:0] pair_sparse;
  logic [N-1:0] merge_onehot;
  logic [5:0]   pair_sum [N];

  always_comb begin
    for (int e = 0; e < N - 1; e++) begin
      pair_sum[e]    = {1'b0, entry_count[e]} + {1'b0, entry_count[e+1]};
      pair_sparse[e] = entry_valid[e] && entry_valid[e+1] && (pair_sum[e] <= 6'd16);
    end
    pair_sum[N-1]    = '0;
    pair_sparse[N-1] = 1'b0;
  end

  assign pairs_sparse = pair_sparse;

  // Pairs on a row of the operation still landing wait, and the next sparse
  // pair in finish order is merged instead
  logic [N-1:0] pair_clear;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      pair_clear[e] = pair_sparse[e];
      if (merge_block_a && ((7'(e) == landing_index_a) || (7'(e + 1) == landing_index_a))) begin
        pair_clear[e] = 1'b0;
      end
      if (merge_block_b && ((7'(e) == landing_index_b) || (7'(e + 1) == landing_index_b))) begin
        pair_clear[e] = 1'b0;
      end
    end
  end

  assign merge_onehot = first_one(pair_clear);
  assign merge_found  = |pair_clear;
  assign merge_index  = encode(merge_onehot);

  always_comb begin
    merge_pointer = '0;
    merge_mask    = '0;
    merge_count   = '0;
    for (int e = 0; e < N; e++) begin
      merge_pointer = merge_pointer | ({ROW_PTR_BITS{merge_onehot[e]}} & entry_pointer[e]);
      merge_mask    = merge_mask | ({ROW_ENTRIES{merge_onehot[e]}} & entry_mask[e]);
      merge_count   = merge_count | ({5{merge_onehot[e]}} & entry_count[e]);
    end
  end

  // --------------------------------------------------------------------------
  // Least-start tree
  // --------------------------------------------------------------------------
  // Entries go in groups of four. In C0 each group is ordered from the tags
  // that land at its end, and the first two places are registered. In C1 a
  // group whose first is the winner's entry offers its second, and a
  // four-way node over four groups gives one node for each 16 entries.
  // Virtual time takes the nodes in C2. The landed tags hold from C1 to the
  // end of C2, so the result is exact for it. A four-way node orders its
  // tags by their six pairwise compares, which within the tag window equals
  // two levels of minimums.
  localparam int GROUPS = (N + 3) / 4;

  logic [4*GROUPS-1:0]      order_valid;
  tag_t [4*GROUPS-1:0]      order_tag;
  tag_t [4*GROUPS-1:0]      landed_tag;
  logic [4*GROUPS-1:0]      winner_leaf;
  logic [3:0]               group_first  [GROUPS];
  logic [3:0]               group_second [GROUPS];
  logic [4*STAGE_NODES-1:0] group_valid;
  tag_t [4*STAGE_NODES-1:0] group_least;

  always_comb begin
    for (int leaf = 0; leaf < 4 * GROUPS; leaf++) begin
      if (leaf < N) begin
        order_valid[leaf] = stored[leaf];
        order_tag[leaf]   = entry_least[leaf];
        landed_tag[leaf]  = landed_least[leaf];
        winner_leaf[leaf] = winner_taken && winner_onehot[leaf];
      end else begin
        order_valid[leaf] = 1'b0;
        order_tag[leaf]   = '0;
        landed_tag[leaf]  = '0;
        winner_leaf[leaf] = 1'b0;
      end
    end
  end

  order_t entry_order [GROUPS];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      entry_order[group] = order_of_four(order_valid[4*group +: 4], order_tag[4*group +: 4]);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase[0]) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_first[group]  <= entry_order[group].first;
        group_second[group] <= entry_order[group].second;
      end
    end
  end

  always_comb begin
    for (int group = 0; group < 4 * STAGE_NODES; group++) begin
      group_valid[group] = 1'b0;
      group_least[group] = '0;
      if (group < GROUPS) begin
        logic [3:0] pick;
        pick = group_first[group];
        if (|(group_first[group] & winner_leaf[4*group +: 4])) begin
          pick = group_second[group];
        end
        group_valid[group] = |pick;
        group_least[group] = pick_tag(pick, landed_tag[4*group +: 4]);
      end
    end
  end

  logic [3:0] node_first [STAGE_NODES];

  always_comb begin
    for (int node = 0; node < STAGE_NODES; node++) begin
      node_first[node] = order_of_four(group_valid[4*node +: 4], group_least[4*node +: 4]).first;
    end
  end

  always_ff @(posedge clk) begin
    for (int node = 0; node < STAGE_NODES; node++) begin
      tree_valid[node] <= |group_valid[4*node +: 4];
      tree_tags[node]  <= pick_tag(node_first[node], group_least[4*node +: 4]);
    end
  end

  // --------------------------------------------------------------------------
  // Entry update network
  // --------------------------------------------------------------------------
  // A split opens index land_index+1 (written by port 2); a merge removes
  // index land_index+1. The deleted entry follows its shift. Each entry has
  // four clock gates: the link fields (valid, pointer), the head, the
  // content fields (mask, count) and the start tags (least, second). A
  // delete changes the content and, unless it empties the sublist, the head.
  // With every source deselected during reset, the fields of entry 0 clear
  // to an empty sublist on row 0.
  //
  // The least and second-least start tags from a port or a delete land one
  // cycle late, from registers, which keeps the broadcast to every entry
  // out of the landing paths. In C0 the entry's tags are read from those
  // registers. The C1 and C2 readers take the landed tags, which are exact
  // by then.
  logic [N-1:0] from_previous;
  logic [N-1:0] from_next;
  logic [N-1:0] port1_hit;
  logic [N-1:0] port2_hit;
  logic [N-1:0] delete_hit;
  logic [N-1:0] link_enable;
  logic [N-1:0] content_enable;
  logic [N-1:0] head_enable;
  logic [N-1:0] start_enable;
  logic [N-1:0] link_clk;
  logic [N-1:0] head_clk;
  logic [N-1:0] content_clk;
  logic [N-1:0] start_clk;
  tag_t         owed_port1_second;
  tag_t         owed_port2_second;
  tag_t         owed_delete_second;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      from_previous[e] = land_valid && land_split && (7'(e) > land_index);
      from_next[e]     = land_valid && land_merge && (7'(e) > land_index);
      port1_hit[e]     = land_valid && p1_valid && (p1_index == 7'(e));
      port2_hit[e]     = land_valid && p2_valid && (p2_index == 7'(e));
      if (from_previous[e]) begin
        delete_hit[e] = (e > 0) ? winner_onehot[e-1] : 1'b0;
      end else if (from_next[e]) begin
        delete_hit[e] = (e < N - 1) ? winner_onehot[e+1] : 1'b0;
      end else begin
        delete_hit[e] = winner_onehot[e];
      end
      delete_hit[e]     = delete_hit[e] && land_valid && delete_valid;
      link_enable[e]    = core_reset || from_previous[e] || from_next[e] || (port1_hit[e] && !p1_keep_head) || port2_hit[e];
      head_enable[e]    = link_enable[e] || (delete_hit[e] && (delete_count != 5'd0) && !port1_hit[e] && !port2_hit[e]);
      content_enable[e] = core_reset || from_previous[e] || from_next[e] || port1_hit[e] || port2_hit[e] || delete_hit[e];
      start_enable[e]   = core_reset || from_previous[e] || from_next[e] || start_owed[e];
    end
  end

  // Landings are a slot apart, so nothing lands while a tag is owed
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(land_valid && (|start_owed)));
    end
  end

  always_ff @(posedge clk) begin
    if (land_valid) begin
      owed_port1_least   <= p1_least;
      owed_port2_least   <= p2_least;
      owed_delete_least  <= delete_least;
      owed_port1_second  <= p1_second;
      owed_port2_second  <= p2_second;
      owed_delete_second <= delete_second;
    end
  end

  for (genvar e = 0; e < N; e++) begin : g_entry
    logic                    select_port1;
    logic                    select_port2;
    logic                    select_delete;
    logic                    select_previous;
    logic                    select_next;
    logic                    content_previous;
    logic                    content_next;
    logic                    head_delete;
    logic                    head_neighbour;
    logic                    valid_q;
    tag_t                    least_q;
    tag_t                    second_q;
    logic                    from_port1;
    logic                    from_port2;
    logic                    from_delete;
    tag_t                    owed_least;
    tag_t                    owed_second;
    tag_t                    head_q;
    logic [ROW_ENTRIES-1:0]  mask_q;
    logic [4:0]              count_q;
    logic [ROW_PTR_BITS-1:0] pointer_q;
    logic                    neighbour_valid;
    tag_t                    neighbour_least;
    tag_t                    neighbour_second;
    tag_t                    neighbour_head;
    logic [ROW_ENTRIES-1:0]  neighbour_mask;
    logic [4:0]              neighbour_count;
    logic [ROW_PTR_BITS-1:0] neighbour_pointer;

    assign entry_valid[e]   = valid_q;
    assign entry_least[e]   = start_owed[e] ? owed_least : least_q;
    assign entry_second[e]  = start_owed[e] ? owed_second : second_q;
    assign landed_least[e]  = least_q;
    assign landed_second[e] = second_q;
    assign entry_head[e]    = head_q;
    assign entry_mask[e]    = mask_q;
    assign entry_count[e]   = count_q;
    assign entry_pointer[e] = pointer_q;

    wfq_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (link_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (link_clk[e])
    );

    wfq_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (head_clk[e])
    );

    wfq_clock_gate u_content_gate (
      .clk         (clk),
      .enable      (content_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (content_clk[e])
    );

    wfq_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (start_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (start_clk[e])
    );

    // One source per field group
    assign select_port1     = port1_hit[e];
    assign select_port2     = port2_hit[e] && !port1_hit[e];
    assign select_delete    = delete_hit[e] && !port1_hit[e] && !port2_hit[e];
    assign select_previous  = from_previous[e] && !port1_hit[e] && !port2_hit[e];
    assign select_next      = from_next[e] && !port1_hit[e] && !port2_hit[e];
    assign content_previous = select_previous && !delete_hit[e];
    assign content_next     = select_next && !delete_hit[e];

    // Shift neighbours, empty beyond the ends
    always_comb begin
      neighbour_valid   = 1'b0;
      neighbour_least   = '0;
      neighbour_second  = '0;
      neighbour_head    = '0;
      neighbour_mask    = '0;
      neighbour_count   = '0;
      neighbour_pointer = '0;
      if (e > 0) begin
        if (from_previous[e]) begin
          neighbour_valid   = entry_valid[e-1];
          neighbour_least   = landed_least[e-1];
          neighbour_second  = landed_second[e-1];
          neighbour_head    = entry_head[e-1];
          neighbour_mask    = entry_mask[e-1];
          neighbour_count   = entry_count[e-1];
          neighbour_pointer = entry_pointer[e-1];
        end
      end
      if (e < N - 1) begin
        if (from_next[e]) begin
          neighbour_valid   = entry_valid[e+1];
          neighbour_least   = landed_least[e+1];
          neighbour_second  = landed_second[e+1];
          neighbour_head    = entry_head[e+1];
          neighbour_mask    = entry_mask[e+1];
          neighbour_count   = entry_count[e+1];
          neighbour_pointer = entry_pointer[e+1];
        end
      end
    end

    // Link fields
    always_ff @(posedge link_clk[e]) begin
      if (core_reset) begin
        valid_q <= (e == 0);
      end else begin
        valid_q <= select_port1 || select_port2 || ((select_previous || select_next) && neighbour_valid);
      end
    end

    // The head follows a delete of the first flow, so that it stays the
    // sublist's least finish tag and never falls behind V out of the
    // modular window.
    assign head_delete    = select_delete && (delete_count != 5'd0);
    assign head_neighbour = (select_previous || select_next) && !head_delete;

    always_ff @(posedge head_clk[e]) begin
      head_q <= ({TAG_BITS{select_port1}} & p1_head) |
                ({TAG_BITS{select_port2}} & p2_head) |
                ({TAG_BITS{head_delete}} & delete_head) |
                ({TAG_BITS{head_neighbour}} & neighbour_head);
    end

    always_ff @(posedge link_clk[e]) begin
      pointer_q <= ({ROW_PTR_BITS{select_port1}} & p1_pointer) |
                   ({ROW_PTR_BITS{select_port2}} & p2_pointer) |
                   ({ROW_PTR_BITS{select_previous || select_next}} & neighbour_pointer);
    end

    // Content fields
    always_ff @(posedge content_clk[e]) begin
      mask_q   <= ({ROW_ENTRIES{select_port1}} & p1_mask) |
                  ({ROW_ENTRIES{select_port2}} & p2_mask) |
                  ({ROW_ENTRIES{select_delete}} & delete_mask) |
                  ({ROW_ENTRIES{content_previous || content_next}} & neighbour_mask);
      count_q  <= ({5{select_port1}} & p1_count) |
                  ({5{select_port2}} & p2_count) |
                  ({5{select_delete}} & delete_count) |
                  ({5{content_previous || content_next}} & neighbour_count);
    end

    // Start tags
    always_ff @(posedge clk) begin
      if (core_reset) begin
        from_port1  <= 1'b0;
        from_port2  <= 1'b0;
        from_delete <= 1'b0;
      end else begin
        from_port1  <= select_port1;
        from_port2  <= select_port2;
        from_delete <= select_delete;
      end
    end

    assign owed_port1[e]  = from_port1;
    assign owed_port2[e]  = from_port2;
    assign owed_delete[e] = from_delete;
    assign start_owed[e]  = from_port1 || from_port2 || from_delete;
    assign owed_least     = ({TAG_BITS{from_port1}} & owed_port1_least) |
                            ({TAG_BITS{from_port2}} & owed_port2_least) |
                            ({TAG_BITS{from_delete}} & owed_delete_least);
    assign owed_second    = ({TAG_BITS{from_port1}} & owed_port1_second) |
                            ({TAG_BITS{from_port2}} & owed_port2_second) |
                            ({TAG_BITS{from_delete}} & owed_delete_second);

    always_ff @(posedge start_clk[e]) begin
      least_q  <= ({TAG_BITS{content_previous || content_next}} & neighbour_least) |
                  ({TAG_BITS{start_owed[e] && !core_reset}} & owed_least);
      second_q <= ({TAG_BITS{content_previous || content_next}} & neighbour_second) |
                  ({TAG_BITS{start_owed[e] && !core_reset}} & owed_second);
    end
  end

  // --------------------------------------------------------------------------
  // Sublist bound checks
  // --------------------------------------------------------------------------
  // A rise past 2m + 2 sublists, with m = 8N / 17 rounded down, needs at
  // least 17m + 13 flows, more than the 8N stored at N = 48. The slot model
  // reaches 46 sublists there.
  localparam int FLOW_LIMIT    = 8 * N;
  localparam int PAIR_FLOWS    = ROW_ENTRIES + 1;
  localparam int MOST_SUBLISTS = 2 * (FLOW_LIMIT / PAIR_FLOWS) + 2;

  function automatic int sublist_count(input logic merging);
    int total;
    total = 0;
    for (int e = 0; e < N; e++) begin
      total = total + int'(entry_valid[e]);
    end
    return total - int'(merging);
  endfunction

  // Pairs of 16 flows or fewer after a landing that no merge is owed for. A
  // pair is owed when it was so before the landing, mapped through its
  // split or merge, when the landing's delete reached one of its entries, or
  // when it holds a half of a split that landed with at most N - SPLIT_MARGIN
  // sublists, which the split-first rule allows. A split planned with fewer
  // sublists lands with at most one more. A pair that shares an entry with an owed pair is covered too,
  // because that merge takes the shared entry with it.
  function automatic logic [N-1:0] uncaused_pairs(input logic [N-1:0] earlier, input logic split, input logic merge,
                                                  input logic [6:0] at, input logic [N-1:0] deleted,
                                                  input logic split_first);
    logic [N-1:0] carried;
    logic [N-1:0] touched;
    logic [N-1:0] owed;
    for (int e = 0; e < N; e++) begin
      carried[e] = earlier[e];
      if (split && (7'(e) == at)) begin
        carried[e] = 1'b0;
      end else if (split && (7'(e) > at)) begin
        carried[e] = (e > 0) ? earlier[e-1] : 1'b0;
      end else if (merge && (7'(e) >= at)) begin
        carried[e] = (e < N - 1) ? earlier[e+1] : 1'b0;
      end
      touched[e] = deleted[e] || ((e < N - 1) ? deleted[e+1] : 1'b0) ||
                   (split && split_first && (7'(e + 1) >= at) && (7'(e) <= at + 7'd1));
    end
    owed = pair_sparse & (carried | touched);
    return pair_sparse & ~owed & ~(owed << 1) & ~(owed >> 1);
  endfunction

  // Merges that would clear every pair of 16 flows or fewer, each merged
  // sublist checked again against the one before it
  localparam int MOST_OWED = 8;

  function automatic int owed_merges();
    int stack [N];
    int depth;
    int needed;
    depth  = 0;
    needed = 0;
    for (int e = 0; e < N; e++) begin
      if (entry_valid[e]) begin
        stack[depth] = int'(entry_count[e]);
        depth        = depth + 1;
        while ((depth >= 2) && (stack[depth-2] + stack[depth-1] <= ROW_ENTRIES)) begin
          stack[depth-2] = stack[depth-2] + stack[depth-1];
          depth          = depth - 1;
          needed         = needed + 1;
        end
      end
    end
    return needed;
  endfunction

  function automatic int lowest_index(input logic [N-1:0] bits);
    for (int e = 0; e < N; e++) begin
      if (bits[e]) begin
        return e;
      end
    end
    return -1;
  endfunction

  // The bound is sampled in C2, before the landing edge, with the merge
  // that lands at this edge counted as made. A split landing at this edge
  // must find a free entry. Each pair of 16 flows or fewer is checked in the
  // next C0, against the pairs before the landing and the entries that its
  // delete reached, in the summary or folded into a landing row.
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      if (slot_phase[2]) begin
        sublist_bound: assert ((sublist_count(land_merge) <= MOST_SUBLISTS) &&
                               (sublist_count(1'b0) + int'(land_split) <= N))
          else $error("sublist_bound: %0d sublists against a bound of %0d, %0d entries of %0d after the landing",
                      sublist_count(land_merge), MOST_SUBLISTS, sublist_count(1'b0) + int'(land_split), N);
      end
      if (slot_phase[0] && !$past(core_reset)) begin
        owed_merges_bound: assert (owed_merges() <= MOST_OWED)
          else $error("owed_merges: %0d merges owed against a bound of %0d", owed_merges(), MOST_OWED);
        sparse_pairs: assert (uncaused_pairs($past(pair_sparse), $past(land_split), $past(land_merge), $past(land_index),
                                             $past(delete_hit | ({N{winner_taken && !delete_valid}} & (port1_hit | port2_hit))),
                                             $past(!entry_valid[N-SPLIT_MARGIN])) == '0)
          else $error("sparse_pairs: entries %0d and %0d hold 16 flows or fewer with no merge owed",
                      lowest_index(uncaused_pairs($past(pair_sparse), $past(land_split), $past(land_merge), $past(land_index),
                                                 $past(delete_hit | ({N{winner_taken && !delete_valid}} & (port1_hit | port2_hit))),
                                             $past(!entry_valid[N-SPLIT_MARGIN]))),
                      lowest_index(uncaused_pairs($past(pair_sparse), $past(land_split), $past(land_merge), $past(land_index),
                                                 $past(delete_hit | ({N{winner_taken && !delete_valid}} & (port1_hit | port2_hit))),
                                             $past(!entry_valid[N-SPLIT_MARGIN]))) + 1);
      end
    end
  end

endmodule
