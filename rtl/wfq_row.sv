// ----------------------------------------------------------------------------
// wfq_row.sv
// Row unit: winner select, insert, move, split, merge
// ----------------------------------------------------------------------------

module wfq_row
  import wfq_pkg::*;
#(
  parameter int SUMMARY_ENTRIES  = 128,
  parameter int THRESHOLD_COPIES = 17,
  parameter int STAGE_NODES      = 4,
  parameter int STORED_TAGS      = 6
) (
  input  logic                        clk,
  input  logic                        core_reset,
  input  logic                        scan_en,
  input  logic [2:0]                  slot_phase,

  // Decision
  input  logic                        decision_enable,
  input  tag_t                        vtime_tag,
  input  tag_t                        threshold,
  input  tag_t [THRESHOLD_COPIES-1:0] threshold_copies,
  output logic                        win_read_valid,
  output logic [FLOW_BITS-1:0]        win_read_flow,
  output logic                        win_valid,
  output logic [FLOW_BITS-1:0]        win_flow,
  output tag_t                        win_start,
  output tag_t                        win_finish,
  output logic                        structure_empty,

  // Insertions
  input  logic                        hs_ins_valid,
  input  logic [FLOW_BITS-1:0]        hs_ins_flow,
  input  tag_t                        hs_ins_start,
  input  tag_t                        hs_ins_finish,
  output logic                        hs_ins_ready,
  input  logic                        hs_second_valid,
  input  logic [FLOW_BITS-1:0]        hs_second_flow,
  input  tag_t                        hs_second_start,
  input  tag_t                        hs_second_finish,
  input  logic                        enq_ins_valid,
  input  logic [FLOW_BITS-1:0]        enq_ins_flow,
  input  tag_t                        enq_ins_start,
  input  tag_t                        enq_ins_finish,
  output logic                        enq_ins_ready,
  input  logic                        enq_tag_valid,
  input  tag_t                        enq_tag_start,
  input  logic                        enq_skid_valid,
  input  tag_t                        enq_skid_start,

  // Least start tags for virtual time, C2
  output logic [STORED_TAGS-1:0]      stored_valid,
  output tag_t [STORED_TAGS-1:0]      stored_tags,
  output logic                        pending_least_valid,
  output tag_t                        pending_least
);

  // --------------------------------------------------------------------------
  // Row slots
  // --------------------------------------------------------------------------
  localparam logic [1:0] FROM_NONE = 2'd0;
  localparam logic [1:0] FROM_A    = 2'd1;
  localparam logic [1:0] FROM_B    = 2'd2;

  typedef struct packed {
    logic                 valid;
    logic [1:0]           source;
    logic [3:0]           origin;
    tag_t                 start;
    tag_t                 finish;
    logic [FLOW_BITS-1:0] flow;
  } slot_t;

  typedef slot_t [ROW_ENTRIES-1:0] row_t;

  typedef struct packed {
    logic valid;
    tag_t flow_start;
    tag_t flow_finish;
    logic [FLOW_BITS-1:0] flow;
  } insertion_t;

  typedef struct packed {
    logic least_valid;
    tag_t least;
    logic second_valid;
    tag_t second;
  } least_pair_t;

  localparam int START_BASE  = 0;
  localparam int FINISH_BASE = ROW_ENTRIES * TAG_BITS;
  localparam int FLOW_BASE   = 2 * ROW_ENTRIES * TAG_BITS;

  function automatic row_t unpack_row(input logic [ROW_BITS-1:0] data, input logic [ROW_ENTRIES-1:0] mask,
                                      input logic [1:0] source);
    row_t row;
    for (int i = 0; i < ROW_ENTRIES; i++) begin
      row[i].valid  = mask[i];
      row[i].source = source;
      row[i].origin = 4'(i);
      row[i].start  = data[START_BASE + TAG_BITS*i +: TAG_BITS];
      row[i].finish = data[FINISH_BASE + TAG_BITS*i +: TAG_BITS];
      row[i].flow   = data[FLOW_BASE + FLOW_BITS*i +: FLOW_BITS];
    end
    return row;
  endfunction

  function automatic logic [ROW_BITS-1:0] pack_row(input row_t row);
    logic [ROW_BITS-1:0] data;
    for (int i = 0; i < ROW_ENTRIES; i++) begin
      data[START_BASE + TAG_BITS*i +: TAG_BITS]   = row[i].start;
      data[FINISH_BASE + TAG_BITS*i +: TAG_BITS]  = row[i].finish;
      data[FLOW_BASE + FLOW_BITS*i +: FLOW_BITS]  = row[i].flow;
    end
    return data;
  endfunction

  function automatic logic [ROW_ENTRIES-1:0] first_of(input logic [ROW_ENTRIES-1:0] bits);
    logic [ROW_ENTRIES-1:0] earlier;
    earlier = bits;
    for (int step = 1; step < ROW_ENTRIES; step = step * 2) begin
      earlier = earlier | (earlier << step);
    end
    return bits & ~(earlier << 1);
  endfunction

  function automatic logic [4:0] popcount(input logic [ROW_ENTRIES-1:0] bits);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < ROW_ENTRIES; i++) begin
      total = total + {4'd0, bits[i]};
    end
    return total;
  endfunction

  function automatic logic [ROW_ENTRIES-1:0] low_mask(input logic [4:0] count);
    logic [ROW_ENTRIES-1:0] mask;
    for (int i = 0; i < ROW_ENTRIES; i++) begin
      mask[i] = 5'(i) < count;
    end
    return mask;
  endfunction

  function automatic row_t retag(input row_t image, input logic [ROW_ENTRIES-1:0] mask, input logic [1:0] source);
    row_t row;
    row = image;
    for (int i = 0; i < ROW_ENTRIES; i++) begin
      row[i].valid  = mask[i];
      row[i].source = source;
      row[i].origin = 4'(i);
    end
    return row;
  endfunction

  function automatic slot_t empty_slot();
    slot_t slot;
    slot = '0;
    return slot;
  endfunction

  function automatic slot_t insertion_slot(input insertion_t insertion);
    slot_t slot;
    slot.valid  = insertion.valid;
    slot.source = FROM_NONE;
    slot.origin = '0;
    slot.start  = insertion.flow_start;
    slot.finish = insertion.flow_finish;
    slot.flow   = insertion.flow;
    return slot;
  endfunction

  // Valid slots move to the front in order, each down by the holes below it
  function automatic row_t compact(input row_t row);
    row_t       stage;
    row_t       shifted;
    logic [3:0] holes       [ROW_ENTRIES];
    logic [3:0] holes_moved [ROW_ENTRIES];
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < ROW_ENTRIES; i++) begin
      holes[i] = count;
      count    = count + {3'd0, !row[i].valid};
    end
    stage = row;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      for (int j = 0; j < ROW_ENTRIES; j++) begin
        shifted[j]     = empty_slot();
        holes_moved[j] = '0;
        if (stage[j].valid && !holes[j][bit_index]) begin
          shifted[j]     = stage[j];
          holes_moved[j] = holes[j];
        end
        if (j + (1 << bit_index) < ROW_ENTRIES) begin
          if (stage[j + (1 << bit_index)].valid && holes[j + (1 << bit_index)][bit_index]) begin
            shifted[j]     = stage[j + (1 << bit_index)];
            holes_moved[j] = holes[j + (1 << bit_index)];
          end
        end
      end
      stage = shifted;
      holes = holes_moved;
    end
    return stage;
  endfunction

  // Least and second-least start tags of a row from the first two places of
  // each group of four: the order of the four group leasts, and the second
  // is the lesser of the second group least and the second of the leading
  // group. Within the tag window this equals a tree of pairwise minimums.
  function automatic least_pair_t least_of_groups(input logic [3:0] group_valid, input tag_t [3:0] group_least,
                                                  input logic [3:0] group_second_valid, input tag_t [3:0] group_second);
    order_t      top;
    logic        other_valid;
    tag_t        other;
    logic        inner_valid;
    tag_t        inner;
    least_pair_t result;
    top                 = order_of_four(group_valid, group_least);
    result.least_valid  = |group_valid;
    result.least        = pick_tag(top.first, group_least);
    other_valid         = |top.second;
    other               = pick_tag(top.second, group_least);
    inner_valid         = |(top.first & group_second_valid);
    inner               = pick_tag(top.first, group_second);
    result.second_valid = other_valid || inner_valid;
    result.second       = inner;
    if (other_valid && !(inner_valid && tag_le(inner, other))) begin
      result.second = other;
    end
    return result;
  endfunction

  function automatic least_pair_t least_two(input logic [ROW_ENTRIES*TAG_BITS-1:0] starts,
                                            input logic [ROW_ENTRIES-1:0] mask);
    order_t     group_order;
    logic [3:0] group_valid;
    logic [3:0] group_second_valid;
    tag_t [3:0] group_least;
    tag_t [3:0] group_second;
    for (int group = 0; group < 4; group++) begin
      tag_t [3:0] tags;
      for (int i = 0; i < 4; i++) begin
        tags[i] = starts[TAG_BITS*(4*group+i) +: TAG_BITS];
      end
      group_order               = order_of_four(mask[4*group +: 4], tags);
      group_valid[group]        = |group_order.first;
      group_second_valid[group] = |group_order.second;
      group_least[group]        = pick_tag(group_order.first, tags);
      group_second[group]       = pick_tag(group_order.second, tags);
    end
    return least_of_groups(group_valid, group_least, group_second_valid, group_second);
  endfunction

  function automatic logic [ROW_ENTRIES*TAG_BITS-1:0] row_starts(input row_t row);
    logic [ROW_ENTRIES*TAG_BITS-1:0] starts;
    for (int i = 0; i < ROW_ENTRIES; i++) begin
      starts[TAG_BITS*i +: TAG_BITS] = row[i].start;
    end
    return starts;
  endfunction

  function automatic logic [4:0] count_le(input row_t row, input logic [2:0] top, input tag_t finish);
    logic [ROW_ENTRIES-1:0] below;
    for (int i = 0; i < ROW_ENTRIES; i++) begin
      below[i] = row[i].valid && finish_le(top, row[i].finish, finish);
    end
    return popcount(below);
  endfunction

  // Index distance test, |x - t| <= d
  function automatic logic near(input logic [6:0] x, input logic [6:0] t, input logic [2:0] d);
    return ({1'b0, x} + {5'd0, d} >= {1'b0, t}) && ({1'b0, x} <= {1'b0, t} + {5'd0, d});
  endfunction

  // --------------------------------------------------------------------------
  // Slot phases
  // --------------------------------------------------------------------------
  logic phase_c0;
  logic phase_c1;
  logic phase_c2;

  assign phase_c0 = slot_phase[0];
  assign phase_c1 = slot_phase[1];
  assign phase_c2 = slot_phase[2];

  logic [2:0] vtime_top;

  assign vtime_top = vtime_tag[TAG_BITS-1:TAG_BITS-3];

  // Operation kinds and the operation still landing
  localparam logic [1:0] KIND_NONE   = 2'd0;
  localparam logic [1:0] KIND_INSERT = 2'd1;
  localparam logic [1:0] KIND_MERGE  = 2'd2;

  localparam logic [1:0] SPILL_NONE  = 2'd0;
  localparam logic [1:0] SPILL_NEXT  = 2'd1;
  localparam logic [1:0] SPILL_PREV  = 2'd2;
  localparam logic [1:0] SPILL_SPLIT = 2'd3;

  logic [1:0]              back_kind;
  logic [1:0]              back_spill;
  logic [6:0]              back_index_a;
  logic [6:0]              back_index_b;
  logic                    back_has_b;
  logic [ROW_PTR_BITS-1:0] back_pointer_a;
  logic [ROW_PTR_BITS-1:0] back_pointer_b;
  logic [ROW_ENTRIES-1:0]  back_mask_b;
  insertion_t              back_x;
  insertion_t              back_y;
  logic                    back_y_same;
  logic                    back_y_from_hs;
  logic                    back_insert_a;
  row_t                    back_compact_a;
  logic [4:0]              back_count_a;
  logic [4:0]              back_position_x;
  logic [4:0]              back_position_y;
  row_t                    image1;
  logic [4:0]              image1_count;
  row_t                    image2;
  logic [4:0]              image2_count;
  logic                    image2_used;
  logic [ROW_ENTRIES-1:0]  mask1;
  logic [ROW_ENTRIES-1:0]  mask2;
  logic                    landed1_valid;
  logic [ROW_PTR_BITS-1:0] landed1_pointer;
  logic [ROW_ENTRIES-1:0]  landed1_mask;
  logic                    landed2_valid;
  logic [ROW_PTR_BITS-1:0] landed2_pointer;
  logic [ROW_ENTRIES-1:0]  landed2_mask;

  // --------------------------------------------------------------------------
  // Summary and store
  // --------------------------------------------------------------------------
  logic                    decision_found;
  logic [ROW_PTR_BITS-1:0] decision_pointer;
  logic [ROW_ENTRIES-1:0]  decision_mask;
  tag_t                    winner_least;
  tag_t                    winner_second;
  logic                    winner_taken;
  logic [6:0]              winner_index;
  tag_t                    search_queue_finish;
  tag_t                    search_hs_finish;
  logic [SUMMARY_ENTRIES-1:0] summary_valid;
  logic [SUMMARY_ENTRIES-1:0] summary_sparse;
  logic [SUMMARY_ENTRIES-1:0][ROW_ENTRIES-1:0]  summary_mask;
  logic [SUMMARY_ENTRIES-1:0][ROW_PTR_BITS-1:0] summary_pointer;
  logic                    search_pick_hs;
  logic [6:0]              search_index;
  logic [4:0]              search_count;
  logic                    search_prev_valid;
  logic [4:0]              search_prev_count;
  logic                    search_next_valid;
  logic [4:0]              search_next_count;
  logic                    entries_full;
  logic                    entries_nearly_full;
  logic                    entries_crowded;
  logic                    queue_le_a;
  logic                    queue_le_b;
  logic                    hs_le_a;
  logic                    hs_le_b;
  logic                    fetch_by_index;
  logic [6:0]              fetch_index;
  logic [ROW_PTR_BITS-1:0] fetch_pointer;
  logic [ROW_ENTRIES-1:0]  fetch_mask;
  logic                    merge_found;
  logic [6:0]              merge_index;
  logic [ROW_PTR_BITS-1:0] merge_pointer;
  logic [ROW_ENTRIES-1:0]  merge_mask;
  logic [4:0]              merge_count;
  logic [STAGE_NODES-1:0]  tree_valid;
  tag_t [STAGE_NODES-1:0]  tree_tags;
  logic                    land_valid;
  logic                    land_split;
  logic                    land_merge;
  logic [6:0]              land_index;
  logic                    p1_valid;
  logic [6:0]              p1_index;
  logic [ROW_PTR_BITS-1:0] p1_pointer;
  logic                    p1_keep_head;
  tag_t                    p1_head;
  logic [ROW_ENTRIES-1:0]  p1_mask;
  logic [4:0]              p1_count;
  tag_t                    p1_least;
  tag_t                    p1_second;
  logic                    p2_valid;
  logic [6:0]              p2_index;
  logic [ROW_PTR_BITS-1:0] p2_pointer;
  tag_t                    p2_head;
  logic [ROW_ENTRIES-1:0]  p2_mask;
  logic [4:0]              p2_count;
  tag_t                    p2_least;
  tag_t                    p2_second;
  logic                    delete_valid;
  logic                    decision_hold;
  logic [ROW_ENTRIES-1:0]  delete_mask;
  logic [4:0]              delete_count;
  tag_t                    delete_least;
  tag_t                    delete_second;
  tag_t                    delete_head;

  localparam int STORE_MACROS = ROW_BITS / 64;

  logic [STORE_MACROS-1:0]                   store_read_enable;
  logic [STORE_MACROS-1:0][ROW_PTR_BITS-1:0] store_read_address;
  logic [ROW_BITS-1:0]     store_read_data;
  logic                    store_write_enable;
  logic [ROW_PTR_BITS-1:0] store_write_address;
  logic [ROW_BITS-1:0]     store_write_data;

  wfq_summary #(
    .SUMMARY_ENTRIES  (SUMMARY_ENTRIES),
    .THRESHOLD_COPIES (THRESHOLD_COPIES),
    .STAGE_NODES      (STAGE_NODES)
  ) u_summary (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .slot_phase          (slot_phase),
    .decision_request    (phase_c0 && decision_enable && !decision_hold),
    .threshold_copies    (threshold_copies),
    .decision_found      (decision_found),
    .decision_pointer    (decision_pointer),
    .decision_mask       (decision_mask),
    .winner_least        (winner_least),
    .winner_second       (winner_second),
    .winner_taken        (winner_taken),
    .winner_index        (winner_index),
    .vtime_top           (vtime_top),
    .search_queue_finish (search_queue_finish),
    .search_hs_finish    (search_hs_finish),
    .search_pick_hs      (search_pick_hs),
    .search_index        (search_index),
    .search_count        (search_count),
    .search_prev_valid   (search_prev_valid),
    .search_prev_count   (search_prev_count),
    .search_next_valid   (search_next_valid),
    .search_next_count   (search_next_count),
    .entries_full        (entries_full),
    .entries_nearly_full (entries_nearly_full),
    .entries_crowded     (entries_crowded),
    .landing_index_a     (back_index_a),
    .landing_index_b     (back_index_b),
    .queue_le_a          (queue_le_a),
    .queue_le_b          (queue_le_b),
    .hs_le_a             (hs_le_a),
    .hs_le_b             (hs_le_b),
    .entries_valid       (summary_valid),
    .pairs_sparse        (summary_sparse),
    .entries_mask        (summary_mask),
    .entries_pointer     (summary_pointer),
    .fetch_by_index      (fetch_by_index),
    .fetch_index         (fetch_index),
    .fetch_pointer       (fetch_pointer),
    .fetch_mask          (fetch_mask),
    .merge_block_a       (back_kind != KIND_NONE),
    .merge_block_b       ((back_kind != KIND_NONE) && back_has_b),
    .merge_found         (merge_found),
    .merge_index         (merge_index),
    .merge_pointer       (merge_pointer),
    .merge_mask          (merge_mask),
    .merge_count         (merge_count),
    .tree_valid          (tree_valid),
    .tree_tags           (tree_tags),
    .land_valid          (land_valid),
    .land_split          (land_split),
    .land_merge          (land_merge),
    .land_index          (land_index),
    .p1_valid            (p1_valid),
    .p1_index            (p1_index),
    .p1_pointer          (p1_pointer),
    .p1_keep_head        (p1_keep_head),
    .p1_head             (p1_head),
    .p1_mask             (p1_mask),
    .p1_count            (p1_count),
    .p1_least            (p1_least),
    .p1_second           (p1_second),
    .p2_valid            (p2_valid),
    .p2_index            (p2_index),
    .p2_pointer          (p2_pointer),
    .p2_head             (p2_head),
    .p2_mask             (p2_mask),
    .p2_count            (p2_count),
    .p2_least            (p2_least),
    .p2_second           (p2_second),
    .delete_valid        (delete_valid),
    .delete_mask         (delete_mask),
    .delete_count        (delete_count),
    .delete_least        (delete_least),
    .delete_second       (delete_second),
    .delete_head         (delete_head)
  );

  wfq_sublist_store u_store (
    .clk           (clk),
    .read_enable   (store_read_enable),
    .read_address  (store_read_address),
    .read_data     (store_read_data),
    .write_enable  (store_write_enable),
    .write_address (store_write_address),
    .write_data    (store_write_data)
  );

  // ==========================================================================
  // Decision
  // ==========================================================================
  logic                    decision_take;
  logic                    dec1_valid;
  logic [ROW_ENTRIES-1:0]  dec1_mask;
  logic [ROW_PTR_BITS-1:0] dec1_pointer;

  assign decision_take = phase_c0 && decision_enable && !decision_hold && decision_found;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dec1_valid <= 1'b0;
    end else if (phase_c0) begin
      dec1_valid <= decision_take;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_c0) begin
      dec1_mask    <= decision_mask;
      dec1_pointer <= decision_pointer;
    end
  end

  // Row select, C1
  row_t                   decision_row;
  logic [ROW_ENTRIES-1:0] row_eligible;
  logic [ROW_ENTRIES-1:0] row_before;
  logic [ROW_ENTRIES-1:0] row_onehot;
  logic [3:0]             row_position;
  slot_t                  row_winner;

  assign decision_row = unpack_row(store_read_data, dec1_mask, FROM_NONE);

  always_comb begin
    for (int i = 0; i < ROW_ENTRIES; i++) begin
      row_eligible[i] = decision_row[i].valid && tag_le(decision_row[i].start, threshold);
    end
    row_before = row_eligible;
    for (int step = 1; step < ROW_ENTRIES; step = step * 2) begin
      row_before = row_before | (row_before << step);
    end
    row_onehot   = row_eligible & ~(row_before << 1);
    row_position = '0;
    row_winner   = empty_slot();
    for (int i = 0; i < ROW_ENTRIES; i++) begin
      if (row_onehot[i]) begin
        row_position = row_position | 4'(i);
      end
      row_winner = row_winner | ({$bits(slot_t){row_onehot[i]}} & decision_row[i]);
    end
  end

  // The context read address takes the winner's flow through a tree of 2:1
  // selects steered by the eligible bits, beside the one-hot select that
  // feeds only registers.
  logic                 pick_found [ROW_ENTRIES];
  logic [FLOW_BITS-1:0] pick_flow  [ROW_ENTRIES];

  always_comb begin
    for (int i = 0; i < ROW_ENTRIES; i++) begin
      pick_found[i] = row_eligible[i];
      pick_flow[i]  = decision_row[i].flow;
    end
    for (int width = ROW_ENTRIES / 2; width >= 1; width = width / 2) begin
      for (int node = 0; node < width; node++) begin
        pick_flow[node]  = pick_found[2*node] ? pick_flow[2*node] : pick_flow[2*node+1];
        pick_found[node] = pick_found[2*node] || pick_found[2*node+1];
      end
    end
  end

  assign win_read_valid = phase_c1 && dec1_valid && pick_found[0];
  assign win_read_flow  = pick_flow[0];

  // Finish tags of the first two flows of the row, for the entry's head after
  // the delete. They depend on the mask alone, not on the winner select.
  logic [ROW_ENTRIES-1:0] head_first;
  logic [ROW_ENTRIES-1:0] head_next;
  logic [3:0]             head_first_position;
  tag_t                   head_first_finish;
  tag_t                   head_next_finish;

  always_comb begin
    head_first = first_of(dec1_mask);
    head_next  = first_of(dec1_mask & ~head_first);
    head_first_position = '0;
    head_first_finish   = '0;
    head_next_finish    = '0;
    for (int i = 0; i < ROW_ENTRIES; i++) begin
      if (head_first[i]) begin
        head_first_position = head_first_position | 4'(i);
      end
      head_first_finish = head_first_finish | ({TAG_BITS{head_first[i]}} & decision_row[i].finish);
      head_next_finish  = head_next_finish | ({TAG_BITS{head_next[i]}} & decision_row[i].finish);
    end
  end

  // Order of each group of four flows of the row, for the delete in C2
  order_t row_order [4];

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      tag_t [3:0] tags;
      for (int i = 0; i < 4; i++) begin
        tags[i] = decision_row[4*group+i].start;
      end
      row_order[group] = order_of_four(dec1_mask[4*group +: 4], tags);
    end
  end

  // Winner registers, held from C2 until the next C1
  logic                            dec2_valid;
  logic [3:0]                      dec2_position;
  logic [ROW_PTR_BITS-1:0]         dec2_pointer;
  logic [ROW_ENTRIES-1:0]          dec2_mask;
  logic [ROW_ENTRIES*TAG_BITS-1:0] dec2_starts;
  logic [3:0]                      dec2_first;
  tag_t                            dec2_head;
  tag_t                            dec2_next;
  order_t                          dec2_order [4];
  logic [ROW_ENTRIES-1:0]          dec2_taken;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dec2_valid <= 1'b0;
    end else if (phase_c1) begin
      dec2_valid <= win_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_c1) begin
      win_flow      <= row_winner.flow;
      win_start     <= row_winner.start;
      win_finish    <= row_winner.finish;
      dec2_position <= row_position;
      dec2_pointer  <= dec1_pointer;
      dec2_mask     <= dec1_mask & ~row_onehot;
      dec2_starts   <= row_starts(decision_row);
      dec2_first    <= head_first_position;
      dec2_head     <= head_first_finish;
      dec2_next     <= head_next_finish;
      dec2_order    <= row_order;
      dec2_taken    <= row_onehot;
    end
  end

  assign win_valid = phase_c2 && dec2_valid;

  // Delete, C2
  least_pair_t decision_pair;
  logic [4:0]  decision_count;
  logic        new_least_valid;
  tag_t        new_least;

  // The order of each group was found in C1 with the winner still in, so a
  // group that held the winner moves up its later places.
  logic [3:0] delete_valid_first;
  logic [3:0] delete_valid_second;
  tag_t [3:0] delete_group_least;
  tag_t [3:0] delete_group_second;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      logic [3:0] first;
      logic [3:0] second;
      logic [3:0] taken;
      tag_t [3:0] tags;
      for (int i = 0; i < 4; i++) begin
        tags[i] = dec2_starts[TAG_BITS*(4*group+i) +: TAG_BITS];
      end
      taken  = dec2_taken[4*group +: 4];
      first  = dec2_order[group].first;
      second = dec2_order[group].second;
      if (|(taken & dec2_order[group].first)) begin
        first  = dec2_order[group].second;
        second = dec2_order[group].third;
      end else if (|(taken & dec2_order[group].second)) begin
        second = dec2_order[group].third;
      end
      delete_valid_first[group]  = |first;
      delete_valid_second[group] = |second;
      delete_group_least[group]  = pick_tag(first, tags);
      delete_group_second[group] = pick_tag(second, tags);
    end
  end

  assign decision_pair  = least_of_groups(delete_valid_first, delete_group_least, delete_valid_second, delete_group_second);
  assign decision_count = popcount(dec2_mask);

  // The entry's new least start tag for virtual time is a 2:1 select
  assign new_least_valid = win_valid && (decision_count != 5'd0);
  assign new_least       = (win_start == winner_least) ? winner_second : winner_least;

  // ==========================================================================
  // Maintenance front: plan (C0), read A (C1), read B and compact A (C2)
  // ==========================================================================

  // Front operation state
  logic [1:0]              front_kind;
  logic [1:0]              front_spill;
  logic                    front_x_from_hs;
  logic                    front_x_waited;
  insertion_t              front_x;
  insertion_t              front_y;
  logic                    front_y_same;
  logic                    front_y_from_hs;
  logic [6:0]              front_index_a;
  logic [6:0]              front_index_b;
  logic [ROW_PTR_BITS-1:0] front_pointer_a;
  logic [ROW_PTR_BITS-1:0] front_pointer_b;
  logic [ROW_ENTRIES-1:0]  front_mask_a;
  logic [ROW_ENTRIES-1:0]  front_mask_b;
  logic [4:0]              front_count_a;
  logic                    front_has_b;
  logic [1:0]              front_full_spill;
  logic                    front_full_spill_ok;

  // A plain insertion still landing is forwarded to the front, so only a
  // merge of its entries must wait. Any other operation keeps the front off
  // its entries and their neighbours, whose heads and counts are stale.
  logic back_plain;

  logic back_overflow;
  logic overflow;

  // An insertion without a primary leaves row A untouched
  assign back_insert_a = (back_kind == KIND_INSERT) && back_x.valid;

  assign back_plain = (back_kind == KIND_INSERT) && ((back_spill == SPILL_NONE) || !(phase_c0 ? overflow : back_overflow));

  // Distance of an index to the rows of the operation still landing
  logic back_blocks;

  assign back_blocks = (back_kind != KIND_NONE) && !back_plain;

  function automatic logic back_conflict(input logic blocks, input logic [6:0] index, input logic [2:0] reach,
                                         input logic [6:0] index_a, input logic has_b, input logic [6:0] index_b);
    return blocks && (near(index, index_a, reach) || (has_b && near(index, index_b, reach)));
  endfunction

  function automatic logic back_overlap(input logic busy, input logic [6:0] index, input logic [6:0] index_a,
                                        input logic has_b, input logic [6:0] index_b);
    return busy && ((index == index_a) || (has_b && (index == index_b)));
  endfunction

  // Entry counts once the landing operation is in
  logic [4:0] landing_count_a;
  logic [4:0] landing_count_b;
  logic       landing_adds_b;

  function automatic logic [4:0] projected(input logic [6:0] index, input logic [4:0] count, input logic plain,
                                           input logic [6:0] index_a, input logic [4:0] count_a, input logic adds_b,
                                           input logic [6:0] index_b, input logic [4:0] count_b);
    logic [4:0] result;
    result = count;
    if (plain && (index == index_a)) begin
      result = count_a;
    end else if (plain && adds_b && (index == index_b)) begin
      result = count_b;
    end
    return result;
  endfunction

  // Enqueue insertion queue
  // Six places absorb the slots lost to maintenance, and a queue holding
  // FULL_QUEUE of them goes ahead of a second reinsertion
  localparam int QUEUE_DEPTH = 6;
  localparam int FULL_QUEUE  = 4;
  localparam int HOLD_AFTER  = 4;

  logic       head_seen;
  logic       head_lost;
  logic [1:0] head_refusals;
  logic [2:0] lost_refusals;
  logic       head_waited;

  insertion_t queue      [QUEUE_DEPTH];
  insertion_t queue_next [QUEUE_DEPTH];
  logic [1:0] queue_pops;
  logic       queue_push;
  insertion_t enq_insertion;

  // A full queue takes a new insertion in the cycle its head is taken
  assign enq_ins_ready = !queue[QUEUE_DEPTH-1].valid || (phase_c1 && (front_kind == KIND_INSERT) && !front_x_from_hs);
  assign queue_push    = enq_ins_valid && enq_ins_ready;

  assign enq_insertion.valid       = 1'b1;
  assign enq_insertion.flow_start  = enq_ins_start;
  assign enq_insertion.flow_finish = enq_ins_finish;
  assign enq_insertion.flow        = enq_ins_flow;

  // The queue is a prefix of valid places, so a new insertion goes to the
  // first free place. Each place is formed for every pop count from flops,
  // and the pop count, which the plan gives late in C1, picks one.
  insertion_t queue_shifted [QUEUE_DEPTH][3];

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      for (int pops = 0; pops < 3; pops++) begin
        logic first_free;
        queue_shifted[i][pops]       = queue[0];
        queue_shifted[i][pops].valid = 1'b0;
        if (i + pops < QUEUE_DEPTH) begin
          queue_shifted[i][pops] = queue[i+pops];
        end
        // The place past the last one is free only behind a full queue
        if (i + pops == 0) begin
          first_free = !queue[0].valid;
        end else if (i + pops < QUEUE_DEPTH) begin
          first_free = queue[i+pops-1].valid && !queue[i+pops].valid;
        end else if (i + pops == QUEUE_DEPTH) begin
          first_free = queue[QUEUE_DEPTH-1].valid;
        end else begin
          first_free = 1'b0;
        end
        if (queue_push && first_free) begin
          queue_shifted[i][pops] = enq_insertion;
        end
      end
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_next[i] = queue_shifted[i][queue_pops];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (core_reset) begin
        queue[i].valid <= 1'b0;
      end else begin
        queue[i] <= queue_next[i];
      end
    end
  end

  // Plan, C0
  insertion_t hs_insertion;
  insertion_t primary;
  logic       primary_from_hs;
  logic       merge_ok;
  logic [1:0] plan_spill;
  logic       plan_ok;
  logic       split_ok;
  logic [4:0] target_count;
  logic [4:0] prev_count;
  logic [4:0] next_count;

  assign hs_insertion.valid       = hs_ins_valid;
  assign hs_insertion.flow_start  = hs_ins_start;
  assign hs_insertion.flow_finish = hs_ins_finish;
  assign hs_insertion.flow        = hs_ins_flow;

  assign primary_from_hs = hs_ins_valid && !head_waited;

  always_comb begin
    primary = queue[0];
    if (primary_from_hs) begin
      primary       = hs_insertion;
      primary.valid = 1'b1;
    end
  end

  // Two splits in a row may not overfill the summary
  assign split_ok = !entries_full && !((back_spill == SPILL_SPLIT) && (back_kind == KIND_INSERT) && entries_nearly_full);

  // A merge waits only for its own rows, because the landing operation's
  // index shift is applied to it as it moves back
  assign merge_ok = merge_found &&
                    !back_overlap(back_kind != KIND_NONE, merge_index, back_index_a, back_has_b, back_index_b) &&
                    !back_overlap(back_kind != KIND_NONE, merge_index + 7'd1, back_index_a, back_has_b, back_index_b);

  assign target_count = projected(search_index, search_count, back_plain, back_index_a, landing_count_a,
                                  landing_adds_b, back_index_b, landing_count_b);
  assign prev_count   = projected(search_index - 7'd1, search_prev_count, back_plain, back_index_a, landing_count_a,
                                  landing_adds_b, back_index_b, landing_count_b);
  assign next_count   = projected(search_index + 7'd1, search_next_count, back_plain, back_index_a, landing_count_a,
                                  landing_adds_b, back_index_b, landing_count_b);

  // Spill of the target row if it were full, also used when the secondary
  // insertion fills a row of 15. While more than SPLIT_MARGIN summary entries
  // are free the row splits, because a split reads no other row and leaves
  // both halves with room. Past that a move comes first, and it needs its
  // neighbour clear of the operation still landing. When the neighbour with
  // room is not clear, the row splits instead if both halves still pair to 17
  // or more with their neighbours, else it waits.
  logic [1:0] full_spill;
  logic       full_spill_ok;
  logic       next_room;
  logic       prev_room;
  logic       next_clear;
  logic       prev_clear;
  logic       split_pairs;

  assign next_room   = search_next_valid && (next_count != 5'd16);
  assign prev_room   = search_prev_valid && (prev_count != 5'd16);
  assign next_clear  = !back_conflict(back_blocks, search_index + 7'd1, 3'd0, back_index_a, back_has_b, back_index_b);
  assign prev_clear  = !back_conflict(back_blocks, search_index - 7'd1, 3'd0, back_index_a, back_has_b, back_index_b);
  assign split_pairs = (!search_prev_valid || (prev_count >= 5'd9)) && (!search_next_valid || (next_count >= 5'd8));

  always_comb begin
    full_spill    = SPILL_SPLIT;
    full_spill_ok = split_ok;
    if (!entries_crowded) begin
      full_spill_ok = 1'b1;
    end else if (next_room && next_clear) begin
      full_spill    = SPILL_NEXT;
      full_spill_ok = 1'b1;
    end else if (prev_room && prev_clear) begin
      full_spill    = SPILL_PREV;
      full_spill_ok = 1'b1;
    end else if (next_room || prev_room) begin
      full_spill_ok = split_ok && split_pairs;
    end
    full_spill_ok = full_spill_ok && !back_conflict(back_blocks, search_index, 3'd0, back_index_a, back_has_b, back_index_b);
  end

  // Order against the operation still landing
  // Its insertion was placed by the head its row had then, and this slot's
  // delete may have moved that head past it. A later insertion at or after it
  // whose search ends before that row would go ahead of it, so it waits.
  logic x_le_queue;
  logic x_le_hs;
  logic y_le_queue;
  logic y_le_hs;
  logic row_a_le;
  logic row_y_le;
  logic order_hazard;

  // In C1 after a primary reinsertion, the secondary's reinsertion is the
  // next one, from the tag unit's second insertion register
  assign search_hs_finish = (phase_c1 && front_x_from_hs) ? hs_second_finish : hs_ins_finish;

  assign x_le_queue = finish_le(vtime_top, back_x.flow_finish, search_queue_finish);
  assign x_le_hs    = finish_le(vtime_top, back_x.flow_finish, search_hs_finish);
  assign y_le_queue = finish_le(vtime_top, back_y.flow_finish, search_queue_finish);
  assign y_le_hs    = finish_le(vtime_top, back_y.flow_finish, search_hs_finish);
  // The search never ends before entry 0, so a row there needs no check
  assign row_a_le   = (back_index_a == 7'd0) || (search_pick_hs ? hs_le_a : queue_le_a);
  assign row_y_le   = back_y_same ? row_a_le : ((back_index_b == 7'd0) || (search_pick_hs ? hs_le_b : queue_le_b));

  assign order_hazard = (back_insert_a && (search_pick_hs ? x_le_hs : x_le_queue) && !row_a_le) ||
                        ((back_kind == KIND_INSERT) && back_y.valid && (search_pick_hs ? y_le_hs : y_le_queue) &&
                         !row_y_le);

  always_comb begin
    plan_spill = SPILL_NONE;
    plan_ok    = primary.valid && !order_hazard &&
                 !back_conflict(back_blocks, search_index, 3'd0, back_index_a, back_has_b, back_index_b);
    if (target_count == 5'd16) begin
      plan_spill = full_spill;
      plan_ok    = primary.valid && !order_hazard && full_spill_ok;
    end
  end

  // Refusals of the queue head, counted in the slots that saw it at C0 and
  // cleared when it is served. A head refused in two slots goes before the
  // reinsertion. One that lost three slots to merges holds the decisions until
  // it is served, because deletes owe the merges. Refusals by a row still
  // landing do not hold, since holding a decision would not clear them.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_seen       <= 1'b0;
      head_lost       <= 1'b0;
      head_refusals   <= '0;
      lost_refusals   <= '0;
    end else if (phase_c0) begin
      head_seen   <= queue[0].valid;
      head_lost   <= queue[0].valid && merge_ok;
    end else if (phase_c1) begin
      if (queue_pops != 2'd0) begin
        head_refusals  <= '0;
        lost_refusals  <= '0;
      end else begin
        if (head_seen && (head_refusals != 2'd3)) begin
          head_refusals <= head_refusals + 2'd1;
        end
        if (head_lost && (lost_refusals != 3'(HOLD_AFTER))) begin
          lost_refusals <= lost_refusals + 3'd1;
        end
      end
    end
  end

  assign head_waited   = queue[0].valid && (head_refusals >= 2'd2);
  assign decision_hold = queue[0].valid && (lost_refusals == 3'(HOLD_AFTER));

  // Secondary search, C1
  // A reinsertion that arrives in C1 is the secondary insertion, into row B,
  // unless a second enqueue insertion waits. In a slot without a primary
  // operation it goes alone, with row A unused. It stays behind the enqueue
  // insertions while a refused one is served.
  insertion_t secondary;
  logic       secondary_ok;
  logic       secondary_from_hs;
  logic       secondary_from_second;
  logic       secondary_alone;

  assign secondary_from_hs = hs_ins_valid && !front_x_from_hs && !front_x_waited && ((front_kind == KIND_NONE) || !queue[1].valid);
  assign secondary_alone   = (front_kind == KIND_NONE) && secondary_from_hs;

  // Two reinsertions in one slot keep up with the head statuses after a slot
  // lost to a merge or a refusal, when every status reinserts its flow
  assign secondary_from_second = hs_second_valid && front_x_from_hs && (front_kind == KIND_INSERT) &&
                                 !queue[FULL_QUEUE-1].valid;

  always_comb begin
    secondary = front_x_from_hs ? queue[0] : queue[1];
    if (secondary_from_second) begin
      secondary.valid       = 1'b1;
      secondary.flow_start  = hs_second_start;
      secondary.flow_finish = hs_second_finish;
      secondary.flow        = hs_second_flow;
    end
    if (secondary_from_hs) begin
      secondary = hs_insertion;
    end
  end

  // This slot's decision takes one flow out of row A before the front reads
  // it, which can make room for the planned spill or the secondary insertion.
  logic       secondary_same;
  logic       secondary_spills;
  logic [4:0] count_a_now;
  logic [1:0] base_spill;

  assign secondary_same = (front_kind == KIND_INSERT) && (search_index == front_index_a);
  assign count_a_now    = front_count_a - {4'd0, winner_taken && (winner_index == front_index_a)};
  assign base_spill     = ((front_kind == KIND_INSERT) && (count_a_now == 5'd16)) ? front_spill : SPILL_NONE;

  always_comb begin
    secondary_ok     = ((front_kind == KIND_INSERT) || secondary_alone) && (base_spill == SPILL_NONE) && secondary.valid &&
                       !order_hazard;
    secondary_spills = 1'b0;
    if (secondary_same) begin
      if (count_a_now == 5'd15) begin
        secondary_ok     = secondary_ok && front_full_spill_ok;
        secondary_spills = 1'b1;
      end else begin
        secondary_ok = secondary_ok && (count_a_now <= 5'd14);
      end
    end else begin
      secondary_ok = secondary_ok && (target_count <= 5'd15) &&
                     !back_conflict(back_blocks, search_index, 3'd0, back_index_a, back_has_b, back_index_b);
    end
  end

  // Search operands
  // C0 searches for the primary and C1 for the secondary insertion. The
  // queue's candidate comes from flops, and whether the reinsertion is taken
  // instead is picked after the compares.
  assign search_queue_finish = (phase_c0 || front_x_from_hs) ? queue[0].flow_finish : queue[1].flow_finish;
  assign search_pick_hs      = phase_c0 ? primary_from_hs : (secondary_from_hs || secondary_from_second);

  // Search and fetch selects. In C1 the fetch reads the merge partner or the
  // spill neighbour by index, else the secondary insertion's target.
  logic [1:0] fetch_spill;

  assign fetch_spill = (secondary_same && (count_a_now == 5'd15)) ? front_full_spill : base_spill;

  always_comb begin
    fetch_by_index = 1'b0;
    fetch_index    = front_index_a + 7'd1;
    if (phase_c1) begin
      if (front_kind == KIND_MERGE) begin
        fetch_by_index = 1'b1;
      end else if (fetch_spill == SPILL_NEXT) begin
        fetch_by_index = 1'b1;
      end else if (fetch_spill == SPILL_PREV) begin
        fetch_by_index = 1'b1;
        fetch_index    = front_index_a - 7'd1;
      end
    end
  end

  // Acceptance
  // A reinsertion taken as the secondary in C1 is acknowledged in C2, so that
  // the ready comes from a flop. The tag unit holds it meanwhile.
  logic hs_taken_secondary;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hs_taken_secondary <= 1'b0;
    end else begin
      hs_taken_secondary <= phase_c1 && secondary_ok && (secondary_from_hs || secondary_from_second);
    end
  end

  assign hs_ins_ready = (phase_c1 && (front_kind == KIND_INSERT) && front_x_from_hs) || (phase_c2 && hs_taken_secondary);

  always_comb begin
    queue_pops = 2'd0;
    if (phase_c1 && (front_kind == KIND_INSERT)) begin
      queue_pops = {1'b0, !front_x_from_hs} + {1'b0, secondary_ok && !secondary_from_hs && !secondary_from_second};
    end
  end

  // Front registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      front_kind <= KIND_NONE;
    end else if (phase_c0) begin
      if (merge_ok) begin
        front_kind <= KIND_MERGE;
      end else if (plan_ok) begin
        front_kind <= KIND_INSERT;
      end else begin
        front_kind <= KIND_NONE;
      end
    end else if (phase_c1 && secondary_alone && secondary_ok) begin
      front_kind <= KIND_INSERT;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_c0) begin
      front_x_from_hs      <= primary_from_hs;
      front_x_waited       <= head_waited;
      front_x              <= primary;
      front_full_spill     <= full_spill;
      front_full_spill_ok  <= full_spill_ok;
      if (merge_ok) begin
        front_index_a   <= merge_index;
        front_pointer_a <= merge_pointer;
        front_mask_a    <= merge_mask;
        front_count_a   <= merge_count;
      end else begin
        front_index_a   <= search_index;
        front_pointer_a <= fetch_pointer;
        front_mask_a    <= fetch_mask;
        front_count_a   <= target_count;
      end
    end else if (phase_c1 && secondary_alone && secondary_ok) begin
      front_x.valid   <= 1'b0;
      front_index_a   <= search_index;
      front_pointer_a <= fetch_pointer;
    end
  end

  logic [1:0] spill_now;

  assign spill_now = (secondary_ok && secondary_spills) ? front_full_spill : base_spill;

  // Spill planned in C0, revised in C1 by the secondary insertion
  always_ff @(posedge clk) begin
    if (phase_c0) begin
      front_spill <= merge_ok ? SPILL_NONE : plan_spill;
    end else if (phase_c1) begin
      front_spill <= spill_now;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_c1) begin
      front_y.valid       <= secondary_ok;
      front_y.flow_start  <= secondary.flow_start;
      front_y.flow_finish <= secondary.flow_finish;
      front_y.flow        <= secondary.flow;
      front_y_same        <= secondary_same;
      front_y_from_hs     <= secondary_from_hs;
      front_pointer_b     <= fetch_pointer;
      front_mask_b        <= fetch_mask;
      front_index_b       <= search_index;
      front_has_b         <= (front_kind == KIND_MERGE) || (secondary_ok && !secondary_same);
      if (front_kind == KIND_MERGE) begin
        front_index_b <= front_index_a + 7'd1;
      end else if (front_kind == KIND_INSERT && spill_now == SPILL_NEXT) begin
        front_has_b     <= 1'b1;
        front_index_b   <= front_index_a + 7'd1;
      end else if (front_kind == KIND_INSERT && spill_now == SPILL_PREV) begin
        front_has_b     <= 1'b1;
        front_index_b   <= front_index_a - 7'd1;
      end
    end
  end

  // Incoming rows: A in C2, B in the next C0. Both fold in the delete of the
  // slot whose decision is held in the winner registers, and both share one
  // compaction network.
  logic [ROW_ENTRIES-1:0] incoming_mask;
  logic [ROW_PTR_BITS-1:0] incoming_pointer;
  logic [1:0]             incoming_source;
  logic                   forward1;
  logic                   forward2;
  logic [ROW_ENTRIES-1:0] forward1_mask;
  logic [ROW_ENTRIES-1:0] forward2_mask;
  row_t                   incoming_raw;
  row_t                   incoming_compact;
  logic [4:0]             incoming_count;
  tag_t                   incoming_finish_y;
  logic [4:0]             position_x;
  logic [4:0]             position_y;

  // Row A is forwarded from an image landing in this cycle, row B from an
  // image landed in the previous cycle
  always_comb begin
    if (phase_c2) begin
      incoming_mask     = front_mask_a;
      incoming_pointer  = front_pointer_a;
      incoming_source   = FROM_A;
      incoming_finish_y = front_y.flow_finish;
      forward1          = back_insert_a && (front_pointer_a == back_pointer_a);
      forward1_mask     = mask1;
      forward2          = image2_used && (front_pointer_a == p2_pointer);
      forward2_mask     = mask2;
    end else begin
      incoming_mask     = back_mask_b;
      incoming_pointer  = back_pointer_b;
      incoming_source   = FROM_B;
      incoming_finish_y = back_y.flow_finish;
      forward1          = landed1_valid && (back_pointer_b == landed1_pointer);
      forward1_mask     = landed1_mask;
      forward2          = landed2_valid && (back_pointer_b == landed2_pointer);
      forward2_mask     = landed2_mask;
    end
    if (dec2_valid && (dec2_pointer == incoming_pointer)) begin
      incoming_mask[dec2_position] = 1'b0;
    end
    incoming_raw = unpack_row(store_read_data, incoming_mask, incoming_source);
    if (forward1) begin
      incoming_mask = forward1_mask;
      incoming_raw  = retag(image1, forward1_mask, incoming_source);
    end else if (forward2) begin
      incoming_mask = forward2_mask;
      incoming_raw  = retag(image2, forward2_mask, incoming_source);
    end
  end

  assign incoming_compact = compact(incoming_raw);
  assign incoming_count   = popcount(incoming_mask);
  assign position_x       = count_le(incoming_raw, vtime_top, front_x.flow_finish);
  assign position_y       = count_le(incoming_raw, vtime_top, incoming_finish_y);

  // ==========================================================================
  // Maintenance back: images (C0, C1), landing (C2)
  // ==========================================================================

  // Index shift of the landing operation, applied to the front as it moves back
  function automatic logic [6:0] adjust(input logic [6:0] index, input logic split, input logic merge,
                                        input logic [6:0] at);
    logic [6:0] result;
    result = index;
    if (split && (index > at)) begin
      result = index + 7'd1;
    end
    if (merge && (index > at)) begin
      result = index - 7'd1;
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (core_reset) begin
      back_kind <= KIND_NONE;
    end else if (phase_c2) begin
      back_kind <= front_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_c2) begin
      back_spill      <= front_spill;
      back_index_a    <= adjust(front_index_a, land_split, land_merge, land_index);
      back_index_b    <= adjust(front_index_b, land_split, land_merge, land_index);
      back_has_b      <= front_has_b;
      back_pointer_a  <= front_pointer_a;
      back_pointer_b  <= front_pointer_b;
      back_mask_b     <= front_mask_b;
      back_x          <= front_x;
      back_y          <= front_y;
      back_y_same     <= front_y_same;
      back_y_from_hs  <= front_y_from_hs;
      back_compact_a  <= incoming_compact;
      back_count_a    <= incoming_count;
      back_position_x <= position_x;
      back_position_y <= position_y;
    end
  end

  // Insert sequence, C0: up to 17 slots in finish order
  slot_t      sequence_slots [ROW_ENTRIES+1];
  logic [4:0] sequence_count;
  logic [4:0] index_x;
  logic [4:0] index_y;
  logic       x_first;
  logic       y_here;

  // A reinsertion goes before an enqueue insertion of equal finish tag
  assign y_here  = back_y.valid && back_y_same;
  assign x_first = back_y_from_hs ? !finish_le(vtime_top, back_y.flow_finish, back_x.flow_finish)
                                   : finish_le(vtime_top, back_x.flow_finish, back_y.flow_finish);

  always_comb begin
    index_x        = back_position_x + {4'd0, y_here && !x_first};
    index_y        = back_position_y + {4'd0, x_first};
    sequence_count = back_count_a + {4'd0, back_x.valid} + {4'd0, y_here};
    // Each slot comes from the compacted row at its own place or one or two
    // places lower, by the insertions before it
    for (int j = 0; j <= ROW_ENTRIES; j++) begin
      logic below_x;
      logic below_y;
      below_x           = back_x.valid && (5'(j) > index_x);
      below_y           = y_here && (5'(j) > index_y);
      sequence_slots[j] = empty_slot();
      if (!below_x && !below_y) begin
        if (j < ROW_ENTRIES) begin
          sequence_slots[j] = back_compact_a[j];
        end
      end else if (below_x && below_y) begin
        if (j >= 2) begin
          sequence_slots[j] = back_compact_a[j-2];
        end
      end else if (j >= 1) begin
        sequence_slots[j] = back_compact_a[j-1];
      end
      if (back_x.valid && (5'(j) == index_x)) begin
        sequence_slots[j] = insertion_slot(back_x);
      end
      if (y_here && (5'(j) == index_y)) begin
        sequence_slots[j] = insertion_slot(back_y);
      end
      if (5'(j) >= sequence_count) begin
        sequence_slots[j].valid = 1'b0;
      end
    end
  end

  // Overflow, C0
  row_t       first_image;
  logic [4:0] first_count;
  slot_t      moved;
  row_t       split_image;

  assign overflow = sequence_count == 5'd17;

  always_comb begin
    moved       = empty_slot();
    split_image = '0;
    first_count = overflow ? 5'd16 : sequence_count;
    for (int j = 0; j < ROW_ENTRIES; j++) begin
      first_image[j] = sequence_slots[j];
    end
    if (overflow) begin
      if (back_spill == SPILL_NEXT) begin
        moved = sequence_slots[ROW_ENTRIES];
      end else if (back_spill == SPILL_PREV) begin
        moved = sequence_slots[0];
        for (int j = 0; j < ROW_ENTRIES; j++) begin
          first_image[j] = sequence_slots[j+1];
        end
      end else begin
        first_count = 5'd8;
        for (int j = 0; j < ROW_ENTRIES; j++) begin
          if (j >= 8) begin
            first_image[j].valid = 1'b0;
          end
          if (j < 9) begin
            split_image[j] = sequence_slots[j+8];
          end
        end
      end
    end
  end

  // Image registers
  row_t       merge_image;
  row_t       second_image;
  logic [4:0] second_count;
  slot_t      second_new;
  logic [4:0] second_position;
  logic       second_insert;
  logic       landing_split;
  slot_t      back_moved;
  row_t       back_compact_b;
  logic [4:0] back_count_b;
  logic [4:0] back_position_b;

  always_ff @(posedge clk) begin
    if (phase_c0) begin
      back_moved      <= moved;
      back_compact_b  <= incoming_compact;
      back_count_b    <= incoming_count;
      back_position_b <= position_y;
      landing_split   <= overflow && (back_spill == SPILL_SPLIT) && (back_kind == KIND_INSERT);
      back_overflow   <= overflow;
      if (back_kind == KIND_INSERT) begin
        image1       <= first_image;
        image1_count <= first_count;
      end
      image2       <= split_image;
      image2_count <= 5'd9;
    end else if (phase_c1) begin
      if (back_kind == KIND_MERGE) begin
        image1       <= merge_image;
        image1_count <= back_count_a + back_count_b;
      end
      if (!landing_split) begin
        image2       <= second_image;
        image2_count <= second_count;
      end
    end
  end

  // Second image, C1: moved slot or secondary insertion into B, or A and B merged

  // B's slots shifted up by A's count, then A's slots below that count
  row_t merge_shifted;

  always_comb begin
    merge_shifted = back_compact_b;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (back_count_a[bit_index]) begin
        for (int j = ROW_ENTRIES - 1; j >= 0; j--) begin
          if (j >= (1 << bit_index)) begin
            merge_shifted[j] = merge_shifted[j - (1 << bit_index)];
          end else begin
            merge_shifted[j] = empty_slot();
          end
        end
      end
    end
    for (int j = 0; j < ROW_ENTRIES; j++) begin
      merge_image[j] = (5'(j) < back_count_a) ? back_compact_a[j] : merge_shifted[j];
    end
  end

  always_comb begin
    second_insert   = 1'b0;
    second_new      = back_moved;
    second_position = '0;
    if (back_moved.valid) begin
      second_insert   = 1'b1;
      second_position = (back_spill == SPILL_PREV) ? back_count_b : 5'd0;
    end else if (back_y.valid && !back_y_same) begin
      second_insert   = 1'b1;
      second_new      = insertion_slot(back_y);
      second_position = back_position_b;
    end
    second_count = back_count_b + {4'd0, second_insert};
    for (int j = 0; j < ROW_ENTRIES; j++) begin
      second_image[j] = back_compact_b[j];
      if (second_insert && (5'(j) > second_position) && (j > 0)) begin
        second_image[j] = back_compact_b[j-1];
      end
      if (second_insert && (5'(j) == second_position)) begin
        second_image[j] = second_new;
      end
      if (5'(j) >= second_count) begin
        second_image[j].valid = 1'b0;
      end
    end
  end

  // Counts after the landing operation, for the front's plan
  always_comb begin
    landing_adds_b  = back_y.valid && !back_y_same;
    landing_count_b = phase_c0 ? incoming_count + 5'd1 : second_count;
    landing_count_a = phase_c0 ? first_count : image1_count;
    if (!back_x.valid) begin
      landing_count_a = landing_count_b;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_c1) begin
      image2_used <= (back_kind == KIND_INSERT) && (landing_split || second_insert);
    end
  end

  // Decision of this slot against the rows being rewritten, C1
  logic decision_in_a;
  logic decision_in_b;

  always_ff @(posedge clk) begin
    if (phase_c1) begin
      decision_in_a <= ((back_kind == KIND_MERGE) || back_insert_a) && (dec1_pointer == back_pointer_a);
      decision_in_b <= (back_kind != KIND_NONE) && back_has_b && (dec1_pointer == back_pointer_b);
    end
  end

  // Free rows
  // The pool changes only when an operation lands at the end of C2, and the
  // next landing takes its first free row in C2 of the next slot. The search
  // runs in two registered steps, groups of eight in C0 and the first group
  // in C1, so that the row is ready for C2.
  localparam int FREE_GROUPS = ROWS / 8;

  logic [ROWS-1:0]         free_rows;
  logic [FREE_GROUPS-1:0]  group_free;
  logic [2:0]              group_first [FREE_GROUPS];
  logic [FREE_GROUPS-1:0]  groups_before;
  logic [FREE_GROUPS-1:0]  group_onehot;
  logic [ROW_PTR_BITS-1:0] free_first;
  logic [ROW_PTR_BITS-1:0] free_pointer;

  always_ff @(posedge clk) begin
    for (int group = 0; group < FREE_GROUPS; group++) begin
      group_free[group]  <= |free_rows[8*group +: 8];
      group_first[group] <= '0;
      for (int r = 7; r >= 0; r--) begin
        if (free_rows[8*group + r]) begin
          group_first[group] <= 3'(r);
        end
      end
    end
  end

  always_comb begin
    groups_before = group_free;
    for (int step = 1; step < FREE_GROUPS; step = step * 2) begin
      groups_before = groups_before | (groups_before << step);
    end
    group_onehot = group_free & ~(groups_before << 1);
    free_first   = '0;
    for (int group = 0; group < FREE_GROUPS; group++) begin
      if (group_onehot[group]) begin
        free_first = free_first | {4'(group), group_first[group]};
      end
    end
  end

  always_ff @(posedge clk) begin
    free_pointer <= free_first;
  end

  // Landing, C2: late delete, least start tags, summary ports
  logic [ROW_ENTRIES-1:0] hit1;
  logic [ROW_ENTRIES-1:0] hit2;
  logic                   late_delete;
  least_pair_t            pair1;
  least_pair_t            pair2;
  logic                   back_lands;

  assign back_lands = phase_c2 && (back_kind != KIND_NONE);

  function automatic logic slot_hit(input slot_t slot, input logic [3:0] position, input logic in_a, input logic in_b);
    return slot.valid && (slot.origin == position) && (((slot.source == FROM_A) && in_a) || ((slot.source == FROM_B) && in_b));
  endfunction

  always_comb begin
    for (int j = 0; j < ROW_ENTRIES; j++) begin
      hit1[j] = dec2_valid && slot_hit(image1[j], dec2_position, decision_in_a, decision_in_b) && (5'(j) < image1_count);
      hit2[j] = dec2_valid && slot_hit(image2[j], dec2_position, decision_in_a, decision_in_b) && (5'(j) < image2_count) && image2_used;
    end
    mask1       = low_mask(image1_count) & ~hit1;
    mask2       = low_mask(image2_count) & ~hit2;
    late_delete = back_lands && ((|hit1) || (|hit2));
  end

  assign pair1 = least_two(row_starts(image1), mask1);
  assign pair2 = least_two(row_starts(image2), mask2);

  assign land_valid = phase_c2;
  assign land_split = back_lands && landing_split;
  assign land_merge = back_lands && (back_kind == KIND_MERGE);
  assign land_index = back_index_a;

  assign p1_valid     = back_lands && ((back_kind == KIND_MERGE) || back_x.valid);
  assign p1_index     = back_index_a;
  assign p1_pointer   = back_pointer_a;
  assign p1_keep_head = image1_count == 5'd0;
  assign p1_head      = (hit1[0] && (image1_count >= 5'd2)) ? image1[1].finish : image1[0].finish;
  assign p1_mask      = mask1;
  assign p1_count     = image1_count - {4'd0, |hit1};
  assign p1_least     = pair1.least;
  assign p1_second    = pair1.second;

  always_comb begin
    p2_index   = back_index_b;
    p2_pointer = back_pointer_b;
    if (landing_split) begin
      p2_index   = back_index_a + 7'd1;
      p2_pointer = free_pointer;
    end
  end

  assign p2_valid  = back_lands && image2_used;
  assign p2_head   = (hit2[0] && (image2_count >= 5'd2)) ? image2[1].finish : image2[0].finish;
  assign p2_mask   = mask2;
  assign p2_count  = image2_count - {4'd0, |hit2};
  assign p2_least  = pair2.least;
  assign p2_second = pair2.second;

  assign delete_valid  = win_valid && !late_delete;
  assign delete_mask   = dec2_mask;
  assign delete_count  = decision_count;
  assign delete_least  = decision_pair.least;
  assign delete_second = decision_pair.second;
  assign delete_head   = (dec2_position == dec2_first) ? dec2_next : dec2_head;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      free_rows    <= '1;
      free_rows[0] <= 1'b0;
    end else if (back_lands) begin
      if (landing_split) begin
        free_rows[free_pointer] <= 1'b0;
      end
      if (back_kind == KIND_MERGE) begin
        free_rows[back_pointer_b] <= 1'b1;
      end
    end
  end

  // Images just landed, kept for forwarding into the next C0
  always_ff @(posedge clk) begin
    if (core_reset) begin
      landed1_valid <= 1'b0;
      landed2_valid <= 1'b0;
    end else if (phase_c2) begin
      landed1_valid <= back_insert_a;
      landed2_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_c2) begin
      landed1_pointer <= back_pointer_a;
      landed1_mask    <= mask1;
      landed2_pointer <= p2_pointer;
      landed2_mask    <= mask2;
    end
  end

  // ==========================================================================
  // Store ports
  // ==========================================================================
  // C0 decision read, C1 row A read and first image write, C2 row B read and
  // second image write. The decision never reads a row still being written.
  // The next operation's reads of rows still landing are replaced by the
  // image registers, so the macro's old word is never used.

  // The decision's address and enable arrive last in C0. Each column of three
  // macros gets its own select, steered by its own copy of the C0 flag, so no
  // one gate drives all twelve macros.
  localparam int READ_GROUPS = 4;

  logic [READ_GROUPS-1:0]  read_slot_c0;
  logic                    maintenance_read_enable;
  logic [ROW_PTR_BITS-1:0] maintenance_read_address;
  logic                    decision_read_enable;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_slot_c0 <= '1;
    end else begin
      read_slot_c0 <= {READ_GROUPS{phase_c2}};
    end
  end

  assign decision_read_enable = decision_enable && !decision_hold && decision_found;

  always_comb begin
    maintenance_read_enable  = front_has_b && (front_kind != KIND_NONE) && phase_c2;
    maintenance_read_address = front_pointer_b;
    if (phase_c1) begin
      maintenance_read_enable  = front_kind != KIND_NONE;
      maintenance_read_address = front_pointer_a;
    end
  end

  // Macros 0, 2, 4 and 1, 3, 5 form the inner columns, 6, 8, 10 and 7, 9, 11
  // the outer ones
  always_comb begin
    for (int macro = 0; macro < STORE_MACROS; macro++) begin
      int group;
      group = (macro % 2) + ((macro >= 6) ? 2 : 0);
      store_read_enable[macro]  = maintenance_read_enable;
      store_read_address[macro] = maintenance_read_address;
      if (read_slot_c0[group]) begin
        store_read_enable[macro]  = decision_read_enable;
        store_read_address[macro] = decision_pointer;
      end
    end
  end

  always_comb begin
    store_write_enable  = 1'b0;
    store_write_address = back_pointer_a;
    store_write_data    = pack_row(image1);
    if (phase_c1) begin
      store_write_enable = back_insert_a;
    end
    if (phase_c2) begin
      if (back_kind == KIND_MERGE) begin
        store_write_enable = 1'b1;
      end else if (back_kind == KIND_INSERT && image2_used) begin
        store_write_enable  = 1'b1;
        store_write_address = p2_pointer;
        store_write_data    = pack_row(image2);
      end
    end
  end

  // ==========================================================================
  // Least start tags for virtual time
  // ==========================================================================
  logic landing_least_valid;
  tag_t landing_least;

  function automatic logic [TAG_BITS:0] least_of(input logic a_valid, input tag_t a, input logic b_valid, input tag_t b);
    if (!a_valid) begin
      return {b_valid, b};
    end
    if (!b_valid) begin
      return {1'b1, a};
    end
    return {1'b1, tag_min(a, b)};
  endfunction

  logic [TAG_BITS:0] queue_pair;
  logic [TAG_BITS:0] landing_pair;
  logic [TAG_BITS:0] held_pair;
  logic [TAG_BITS:0] pending_pair;

  // The queue's first four start tags are ordered at once, and the last two
  // meet them after one compare
  logic [3:0]        queue_valid;
  tag_t [3:0]        queue_starts;
  order_t            queue_order;
  logic [TAG_BITS:0] queue_front_pair;
  logic [TAG_BITS:0] queue_back_pair;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      queue_valid[i]  = queue[i].valid;
      queue_starts[i] = queue[i].flow_start;
    end
    queue_order      = order_of_four(queue_valid, queue_starts);
    queue_front_pair = {|queue_valid, pick_tag(queue_order.first, queue_starts)};
    queue_back_pair  = least_of(queue[4].valid, queue[4].flow_start, queue[5].valid, queue[5].flow_start);
    queue_pair       = least_of(queue_front_pair[TAG_BITS], queue_front_pair[TAG_BITS-1:0],
                                queue_back_pair[TAG_BITS], queue_back_pair[TAG_BITS-1:0]);
  end

  assign landing_pair = least_of(back_x.valid && (back_kind == KIND_INSERT), back_x.flow_start,
                                 back_y.valid && (back_kind == KIND_INSERT), back_y.flow_start);

  // Pending insertions: the planned one and the enqueues that have taken V
  // in the tag unit are ordered like the queue, and the two orders meet last
  logic [3:0] held_valid;
  tag_t [3:0] held_starts;
  order_t     held_order;

  assign held_valid  = {enq_skid_valid, enq_ins_valid, enq_tag_valid, front_x.valid && (front_kind == KIND_INSERT)};
  assign held_starts = {enq_skid_start, enq_ins_start, enq_tag_start, front_x.flow_start};
  assign held_order  = order_of_four(held_valid, held_starts);

  assign held_pair    = {|held_valid, pick_tag(held_order.first, held_starts)};
  assign pending_pair = least_of(held_pair[TAG_BITS], held_pair[TAG_BITS-1:0],
                                 queue_pair[TAG_BITS], queue_pair[TAG_BITS-1:0]);

  always_ff @(posedge clk) begin
    if (phase_c1) begin
      {landing_least_valid, landing_least} <= landing_pair;
      {pending_least_valid, pending_least} <= pending_pair;
    end
  end

  // Entries other than the winner's, the winner's remaining flows, and the
  // insertions landing in this slot. Virtual time takes their minimum.
  assign stored_valid = {landing_least_valid, new_least_valid, tree_valid};
  assign stored_tags  = {landing_least, new_least, tree_tags};

  // ==========================================================================
  // Checks
  // ==========================================================================
  // The entry chosen in C0 holds a flow at or below T, the free pool is never
  // empty when a split lands and its registered first row is current, an
  // entry's count is the size of its mask, a reinsertion is offered in C0
  // only once written, and a reinsertion taken in C1 is still offered when it
  // is acknowledged.
  function automatic logic [ROW_PTR_BITS-1:0] lowest_free(input logic [ROWS-1:0] rows);
    for (int r = 0; r < ROWS; r++) begin
      if (rows[r]) begin
        return ROW_PTR_BITS'(r);
      end
    end
    return '0;
  endfunction

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      if (phase_c1 && dec1_valid) begin
        assert (|row_eligible);
      end
      if (land_split) begin
        assert (|free_rows);
        assert (free_pointer == lowest_free(free_rows));
      end
      if (phase_c0 && merge_found) begin
        assert (popcount(merge_mask) == merge_count);
      end
      if (phase_c2 && hs_taken_secondary) begin
        assert (hs_ins_valid && (hs_ins_flow == front_y.flow));
      end
    end
  end

  // Merge and split planning
  // The summary and the landing operation change only at the end of C2, so
  // C1 and C2 see what the plan saw in C0. Without a pair of 16 flows or
  // fewer, a split among 2m + 1 sublists needs 17m + 17 flows, 391 at 48
  // entries.
  localparam int CROWDED_ENTRIES = 2 * ((8 * SUMMARY_ENTRIES) / (ROW_ENTRIES + 1)) + 1;

  function automatic int lowest_set(input logic [SUMMARY_ENTRIES-1:0] bits);
    for (int e = 0; e < SUMMARY_ENTRIES; e++) begin
      if (bits[e]) begin
        return e;
      end
    end
    return -1;
  endfunction

  function automatic logic landing_row(input int index, input logic [1:0] kind, input logic [6:0] index_a,
                                       input logic has_b, input logic [6:0] index_b);
    return (kind != KIND_NONE) && ((index == int'(index_a)) || (has_b && (index == int'(index_b))));
  endfunction

  function automatic logic [SUMMARY_ENTRIES-1:0] clear_pairs(input logic [SUMMARY_ENTRIES-1:0] sparse,
                                                             input logic [1:0] kind, input logic [6:0] index_a,
                                                             input logic has_b, input logic [6:0] index_b);
    logic [SUMMARY_ENTRIES-1:0] result;
    for (int e = 0; e < SUMMARY_ENTRIES; e++) begin
      result[e] = sparse[e] && !landing_row(e, kind, index_a, has_b, index_b) &&
                  !landing_row(e + 1, kind, index_a, has_b, index_b);
    end
    return result;
  endfunction

  logic [SUMMARY_ENTRIES-1:0] pairs_clear;

  assign pairs_clear = clear_pairs(summary_sparse, back_kind, back_index_a, back_has_b, back_index_b);

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      if (phase_c1 && !$past(core_reset) && (|pairs_clear)) begin
        merge_planned: assert ((front_kind == KIND_MERGE) && (int'(front_index_a) == lowest_set(pairs_clear)))
          else $error("merge_planned: no merge planned for entries %0d and %0d, which hold 16 flows or fewer",
                      lowest_set(pairs_clear), lowest_set(pairs_clear) + 1);
      end
      if (phase_c2 && (front_kind == KIND_INSERT) && (front_spill == SPILL_SPLIT)) begin
        crowded_split: assert ((|summary_sparse) || !summary_valid[CROWDED_ENTRIES-1])
          else $error("crowded_split: split planned with %0d sublists or more and no pair of 16 flows or fewer",
                      CROWDED_ENTRIES);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      structure_empty <= 1'b1;
    end else if (phase_c2) begin
      structure_empty <= !(|stored_valid);
    end
  end

  // ==========================================================================
  // Store schedule
  // ==========================================================================
  // Checked at the wrapper pins of each macro. C0 reads the decision row, C1
  // row A and C2 row B of the operation being read. C1 writes the first image
  // and C2 the second or the merged row of the operation landing. No macro is
  // written in C0.
  for (genvar macro = 0; macro < STORE_MACROS; macro++) begin : g_store_schedule
    always_ff @(posedge clk) begin
      if (!core_reset) begin
        assert ((store_read_enable[macro] == store_read_enable[0]) &&
                (!store_read_enable[0] ||
                 (store_read_address[macro] == store_read_address[0])))
          else $error("sublist store macro %0d: read apart from the rest of the row", macro);
        if (phase_c0 && store_read_enable[macro]) begin
          assert (decision_read_enable && (store_read_address[macro] == decision_pointer))
            else $error("sublist store macro %0d: read in C0 other than the decision row", macro);
        end
        if (phase_c1 && store_read_enable[macro]) begin
          assert ((front_kind != KIND_NONE) && (store_read_address[macro] == front_pointer_a))
            else $error("sublist store macro %0d: read in C1 other than row A", macro);
        end
        if (phase_c2 && store_read_enable[macro]) begin
          assert ((front_kind != KIND_NONE) && front_has_b && (store_read_address[macro] == front_pointer_b))
            else $error("sublist store macro %0d: read in C2 other than row B", macro);
        end
        if (phase_c0) begin
          assert (!store_write_enable)
            else $error("sublist store macro %0d: write in C0", macro);
        end
        if (phase_c1 && store_write_enable) begin
          assert (back_insert_a && (store_write_address == back_pointer_a))
            else $error("sublist store macro %0d: write in C1 other than the first image", macro);
        end
        if (phase_c2 && store_write_enable) begin
          assert (((back_kind == KIND_MERGE) && (store_write_address == back_pointer_a)) ||
                  ((back_kind == KIND_INSERT) && image2_used && (store_write_address == p2_pointer)))
            else $error("sublist store macro %0d: write in C2 other than the second image or merged row", macro);
        end
      end
    end
  end

  // Finish order across sublists
  // The finish tags of every row as last written, checked in C0 against the
  // summary: each stored sublist's last flow finishes at or before the next
  // stored sublist's first flow, in banded order.
  tag_t shadow_finish [ROWS][ROW_ENTRIES];

  always_ff @(posedge clk) begin
    if (store_write_enable) begin
      for (int i = 0; i < ROW_ENTRIES; i++) begin
        shadow_finish[store_write_address][i] <= store_write_data[FINISH_BASE + TAG_BITS*i +: TAG_BITS];
      end
    end
  end

  function automatic int highest_slot(input logic [ROW_ENTRIES-1:0] mask);
    for (int i = ROW_ENTRIES - 1; i >= 0; i--) begin
      if (mask[i]) begin
        return i;
      end
    end
    return 0;
  endfunction

  function automatic int lowest_slot(input logic [ROW_ENTRIES-1:0] mask);
    for (int i = 0; i < ROW_ENTRIES; i++) begin
      if (mask[i]) begin
        return i;
      end
    end
    return 0;
  endfunction

  // First pair of stored sublists out of order, as the earlier entry, or -1
  function automatic int order_break();
    int   previous;
    tag_t last;
    previous = -1;
    last     = '0;
    for (int e = 0; e < SUMMARY_ENTRIES; e++) begin
      if (summary_valid[e] && (|summary_mask[e])) begin
        if ((previous >= 0) &&
            !finish_le(vtime_top, last, shadow_finish[summary_pointer[e]][lowest_slot(summary_mask[e])])) begin
          return previous;
        end
        previous = e;
        last     = shadow_finish[summary_pointer[e]][highest_slot(summary_mask[e])];
      end
    end
    return -1;
  endfunction

  always_ff @(posedge clk) begin
    if (!core_reset && phase_c0 && !$past(core_reset)) begin
      sublist_order: assert (order_break() < 0)
        else $error("sublist_order: the last flow of entry %0d finishes after the first flow of the next sublist",
                    order_break());
    end
  end

  // ==========================================================================
  // Insertion wait
  // ==========================================================================
  // Decisions from an insertion's hand-over by the tag unit to its landing.
  // With the tag unit's part this is the wait after taking V that the tag
  // spans allow.
  localparam int ROW_WAIT_LIMIT = 400;

  int row_decisions = 0;
  int handed_at [1 << FLOW_BITS];
  int longest_row_wait = 0;

  // A decision at the landing edge moves V as the insertion lands, so it counts
  function automatic int row_wait(input logic [FLOW_BITS-1:0] flow);
    return row_decisions + int'(win_valid) - handed_at[flow];
  endfunction

  always_ff @(posedge clk) begin
    if (core_reset) begin
      row_decisions <= 0;
    end else begin
      if (win_valid) begin
        row_decisions <= row_decisions + 1;
      end
      if (queue_push) begin
        handed_at[enq_ins_flow] <= row_decisions;
      end
      if (hs_ins_valid && hs_ins_ready) begin
        handed_at[hs_ins_flow] <= row_decisions;
      end
      if (back_lands && (back_kind == KIND_INSERT) && back_x.valid) begin
        row_wait_x: assert (row_wait(back_x.flow) <= ROW_WAIT_LIMIT)
          else $error("row_wait: flow %0d landed %0d decisions after its hand-over", back_x.flow,
                      row_wait(back_x.flow));
      end
      if (back_lands && (back_kind == KIND_INSERT) && back_y.valid) begin
        row_wait_y: assert (row_wait(back_y.flow) <= ROW_WAIT_LIMIT)
          else $error("row_wait: flow %0d landed %0d decisions after its hand-over", back_y.flow,
                      row_wait(back_y.flow));
      end
      if (back_lands && (back_kind == KIND_INSERT)) begin
        if (back_x.valid && (row_wait(back_x.flow) > longest_row_wait)) begin
          longest_row_wait <= row_wait(back_x.flow);
        end
        if (back_y.valid && (row_wait(back_y.flow) > longest_row_wait) &&
            !(back_x.valid && (row_wait(back_x.flow) > row_wait(back_y.flow)))) begin
          longest_row_wait <= row_wait(back_y.flow);
        end
      end
    end
  end

endmodule
