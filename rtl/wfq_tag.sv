// ----------------------------------------------------------------------------
// wfq_tag.sv
// Tag unit: enqueue and head-status tags, in-flight records
// ----------------------------------------------------------------------------

module wfq_tag
  import wfq_pkg::*;
#(
  parameter int SUMMARY_ENTRIES = 128
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic [2:0]             slot_phase,
  input  logic                   sweep_done,

  // Enqueue port
  input  logic                   qm_enq_valid,
  output logic                   qm_enq_ready,
  input  logic [FLOW_BITS-1:0]   qm_enq_flow,
  input  logic [LENGTH_BITS-1:0] qm_enq_length,
  input  logic                   qm_enq_new_flow,

  // Head-status port
  input  logic                   qm_hs_valid,
  input  logic [FLOW_BITS-1:0]   qm_hs_flow,
  input  logic [LENGTH_BITS-1:0] qm_hs_length,
  input  logic                   qm_hs_empty,

  // Decisions
  input  logic                   win_valid,
  input  logic [FLOW_BITS-1:0]   win_flow,
  input  logic [TAG_BITS-1:0]    win_start,
  input  logic [TAG_BITS-1:0]    win_finish,
  input  logic [31:0]            grant_rdata_high,
  input  logic [31:0]            grant_rdata_low,
  output logic                   records_free,
  output logic [TAG_BITS-1:0]    win_charged_finish,
  output logic [LENGTH_BITS-1:0] win_length,

  // Insertions
  output logic                   hs_ins_valid,
  output logic [FLOW_BITS-1:0]   hs_ins_flow,
  output logic [TAG_BITS-1:0]    hs_ins_start,
  output logic [TAG_BITS-1:0]    hs_ins_finish,
  input  logic                   hs_ins_ready,
  output logic                   hs_second_valid,
  output logic [FLOW_BITS-1:0]   hs_second_flow,
  output logic [TAG_BITS-1:0]    hs_second_start,
  output logic [TAG_BITS-1:0]    hs_second_finish,
  output logic                   enq_ins_valid,
  output logic [FLOW_BITS-1:0]   enq_ins_flow,
  output logic [TAG_BITS-1:0]    enq_ins_start,
  output logic [TAG_BITS-1:0]    enq_ins_finish,
  input  logic                   enq_ins_ready,
  output logic                   enq_tag_valid,
  output logic [TAG_BITS-1:0]    enq_tag_start,
  output logic                   enq_skid_valid,
  output logic [TAG_BITS-1:0]    enq_skid_start,

  // Virtual time
  input  logic [VTIME_BITS-1:0]  vtime,
  output logic                   inflight_min_valid,
  output logic [TAG_BITS-1:0]    inflight_min_finish,

  // Flow context
  output logic                   pending_write_valid,
  output logic [FLOW_BITS-1:0]   pending_write_flow,
  output logic [30:0]            pending_write_data,
  output logic                   high_access_valid,
  output logic                   high_access_write,
  output logic                   high_access_raw,
  output logic [FLOW_BITS-1:0]   high_access_flow,
  output logic [31:0]            high_access_data,
  input  logic [31:0]            context_high_rdata,
  input  logic [1:0]             enqueue_age,
  output logic                   low_access_valid,
  output logic                   low_access_write,
  output logic                   low_access_raw,
  output logic [FLOW_BITS-1:0]   low_access_flow,
  output logic [31:0]            low_access_data,
  input  logic [31:0]            context_low_rdata,
  output logic                   head_write_valid,
  output logic [FLOW_BITS-1:0]   head_write_flow,
  output logic [30:0]            head_write_data,
  input  logic [1:0]             age_crossings,
  output logic                   age_restart_valid,
  output logic [FLOW_BITS-1:0]   age_restart_flow,
  output logic [1:0]             age_restart_value,

  // Ring context accesses
  input  logic                   ring_ctx_valid,
  input  logic                   ring_ctx_write,
  input  logic [1:0]             ring_ctx_select,
  input  logic [FLOW_BITS-1:0]   ring_ctx_flow,
  input  logic [31:0]            ring_ctx_wdata,
  output logic                   ring_ctx_done,
  output logic [31:0]            ring_ctx_rdata,

  // Status
  output logic [11:0]            status_flow_count,
  output logic                   head_status_error
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  // Answered records wait for their reinsertion beside four outstanding ones,
  // so that a run of slots lost to merges does not hold the decisions
  localparam int RECORDS      = 4 * MAX_OUTSTANDING;
  localparam int RECORD_BITS  = $clog2(RECORDS);
  localparam int FLOW_LIMIT   = 8 * SUMMARY_ENTRIES;
  localparam int COUNT_BITS   = 11;
  localparam int PRODUCT_BITS = LENGTH_BITS + RECIP_BITS;

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_ARMED,
    RING_HIGH_DATA,
    RING_LOW_ACCESS,
    RING_LOW_DATA,
    RING_WEIGHT_WAIT,
    RING_DONE,
    RING_GUARD
  } ring_state_t;

  // Carry-save product
  // The product L * R is registered as a sum and a carry vector, because the
  // enqueue multiply starts from the macro output and has no time for a carry
  // chain. Every partial sum stays below 2^26, so no carry is lost.
  function automatic logic [2*PRODUCT_BITS-1:0] compress(input logic [PRODUCT_BITS-1:0] a,
                                                         input logic [PRODUCT_BITS-1:0] b,
                                                         input logic [PRODUCT_BITS-1:0] c);
    logic [PRODUCT_BITS-1:0] sum;
    logic [PRODUCT_BITS-1:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [2*PRODUCT_BITS-1:0] product_terms(input logic [LENGTH_BITS-1:0] length,
                                                              input logic [RECIP_BITS-1:0] recip);
    logic [PRODUCT_BITS-1:0] row [RECIP_BITS];
    logic [PRODUCT_BITS-1:0] level1 [8];
    logic [PRODUCT_BITS-1:0] level2 [6];
    logic [PRODUCT_BITS-1:0] level3 [4];
    logic [PRODUCT_BITS-1:0] level4 [3];

    // Partial products
    for (int bit_index = 0; bit_index < RECIP_BITS; bit_index++) begin
      row[bit_index] = recip[bit_index] ? (PRODUCT_BITS'(length) << bit_index) : '0;
    end

    // Twelve rows to two in five levels
    for (int group = 0; group < 4; group++) begin
      {level1[2 * group + 1], level1[2 * group]} = compress(row[3 * group], row[3 * group + 1], row[3 * group + 2]);
    end
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level2[5] = level1[7];
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    return compress(level4[0], level4[1], level4[2]);
  endfunction

  // Finish = start + ceil(product / 512), from the carry-save product
  function automatic tag_t finish_tag(input tag_t start, input logic [2*PRODUCT_BITS-1:0] terms);
    logic [PRODUCT_BITS-1:0] sum;
    logic [PRODUCT_BITS-1:0] carry;
    logic [9:0]              low;
    tag_t                    sum_high;
    tag_t                    carry_high;
    {carry, sum} = terms;
    low        = {1'b0, sum[8:0]} + {1'b0, carry[8:0]};
    sum_high   = TAG_BITS'(sum[PRODUCT_BITS-1:9]);
    carry_high = TAG_BITS'(carry[PRODUCT_BITS-1:9]);
    return start + sum_high + carry_high + TAG_BITS'(low[9]) + TAG_BITS'(|low[8:0]);
  endfunction

  // Crossings counted up to 3
  function automatic logic [1:0] count_sum(input logic [1:0] count, input logic [1:0] crossings);
    logic [2:0] total;
    total = {1'b0, count} + {1'b0, crossings};
    return total[2] ? 2'd3 : total[1:0];
  endfunction

  logic [TAG_BITS-1:0] vtime_tag;

  assign vtime_tag = vtime[VTIME_BITS-1:VTIME_FRACTION];

  // --------------------------------------------------------------------------
  // Ring request state
  // --------------------------------------------------------------------------
  ring_state_t           ring_state;
  ring_state_t           ring_state_next;
  logic                  ring_is_weight;
  logic                  ring_is_low;
  logic                  ring_slot;
  logic                  ring_weight_update;
  logic [RECIP_BITS-1:0] ring_recip;
  logic [TAG_BITS-1:0]   ring_last_finish;

  assign ring_is_weight     = ring_ctx_select == 2'd0;
  assign ring_is_low        = ring_ctx_select == 2'd1;
  assign ring_recip         = ring_ctx_wdata[RECIP_BITS-1:0];
  assign ring_weight_update = (ring_state == RING_WEIGHT_WAIT) && slot_phase[2];
  assign ring_ctx_done      = ring_state == RING_DONE;

  // --------------------------------------------------------------------------
  // Enqueue input register
  // --------------------------------------------------------------------------
  logic                   enq_in_valid;
  logic [FLOW_BITS-1:0]   enq_in_flow;
  logic [LENGTH_BITS-1:0] enq_in_length;
  logic                   enq_in_new_flow;
  logic                   enqueue_accept;
  logic                   enqueue_read;
  logic                   enqueue_consume;
  logic                   ring_blocked;
  logic                   enq_tag_advance;
  logic                   enq_read_valid;
  logic [FLOW_BITS-1:0]   enq_read_flow;

  assign enqueue_accept  = qm_enq_valid && qm_enq_ready;
  assign enqueue_read    = slot_phase[2] && enq_in_valid && enq_in_new_flow && (!enq_tag_valid || enq_tag_advance) && (ring_state != RING_WEIGHT_WAIT);
  assign enqueue_consume = slot_phase[2] && enq_in_valid && (!enq_in_new_flow || enqueue_read);
  assign ring_slot       = (ring_state == RING_ARMED) && slot_phase[2] && !enqueue_read && !ring_blocked;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enq_in_valid <= 1'b0;
    end else if (enqueue_accept) begin
      enq_in_valid <= 1'b1;
    end else if (enqueue_consume) begin
      enq_in_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue_accept) begin
      enq_in_flow     <= qm_enq_flow;
      enq_in_length   <= qm_enq_length;
      enq_in_new_flow <= qm_enq_new_flow;
    end
  end

  // --------------------------------------------------------------------------
  // Head-status input register
  // --------------------------------------------------------------------------
  logic                   hs_in_valid;
  logic [FLOW_BITS-1:0]   hs_in_flow;
  logic [LENGTH_BITS-1:0] hs_in_length;
  logic                   hs_in_empty;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hs_in_valid <= 1'b0;
    end else begin
      hs_in_valid <= qm_hs_valid;
    end
  end

  always_ff @(posedge clk) begin
    hs_in_flow   <= qm_hs_flow;
    hs_in_length <= qm_hs_length;
    hs_in_empty  <= qm_hs_empty;
  end

  // --------------------------------------------------------------------------
  // In-flight records, allocated in grant order
  // --------------------------------------------------------------------------
  logic [RECORDS-1:0]     record_valid;
  logic [RECORDS-1:0]     record_answered;
  logic [RECORDS-1:0]     record_empty;
  logic [RECORDS-1:0]     record_issued;
  logic [RECORDS-1:0]     record_written;
  logic [RECORDS-1:0]     record_inserted;
  logic [RECORDS-1:0]     record_superseded;
  logic [FLOW_BITS-1:0]   record_flow   [RECORDS];
  logic [TAG_BITS-1:0]    record_finish [RECORDS];
  logic [RECIP_BITS-1:0]  record_recip  [RECORDS];
  logic [LENGTH_BITS-1:0] record_length [RECORDS];
  logic [1:0]             record_crossings [RECORDS];

  logic [RECORD_BITS-1:0] record_tail;
  logic [RECORD_BITS-1:0] record_head;
  logic [RECORD_BITS-1:0] answer_index;
  logic [RECORD_BITS-1:0] issue_index;
  logic [RECORD_BITS-1:0] write_index;

  logic                   answer_match;
  logic                   answer_now;
  logic                   issue_from_record;
  logic                   issue_from_input;
  logic                   issue_is_empty;
  logic [LENGTH_BITS-1:0] issue_length;
  logic                   issue_empty;
  logic                   issue_multiply;
  logic                   issue_direct;
  logic                   write_from_record;
  logic                   write_from_input;
  logic                   write_is_empty;
  logic [LENGTH_BITS-1:0] write_length;
  logic                   head_write_now;
  logic                   head_write_empty;
  logic                   write_superseded;
  logic                   record_release;
  logic [RECORDS-1:0]     last_queued;
  logic [RECIP_BITS-1:0]  win_recip;

  // Multiply and output stages of the reinsertion
  logic                      hs_mul_valid;
  logic [RECORD_BITS-1:0]    hs_mul_index;
  logic [FLOW_BITS-1:0]      hs_mul_flow;
  logic [TAG_BITS-1:0]       hs_mul_start;
  logic [2*PRODUCT_BITS-1:0] hs_mul_product;
  logic                      hs_mul_advance;
  logic                      hs_out_valid;
  logic [RECORD_BITS-1:0]    hs_out_index;
  logic                      hs_ins_transfer;
  logic                      hs_next_valid;
  logic [RECORD_BITS-1:0]    hs_next_index;
  logic                      hs_room;

  // Empty-status write waiting for its C0
  logic                      pending_valid;
  logic [FLOW_BITS-1:0]      pending_flow;
  logic [TAG_BITS-1:0]       pending_finish;
  logic [RECIP_BITS-1:0]     pending_recip;
  logic [1:0]                pending_crossings;
  logic                      pending_superseded;

  // Outstanding grants are the unanswered records; a status in its input
  // register already counts as an answer so that a QM answering in 8 cycles
  // keeps the full decision rate. Answered records wait here for their writes.
  logic [RECORD_BITS:0] unanswered_count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      unanswered_count <= '0;
    end else if (win_valid && !answer_now) begin
      unanswered_count <= unanswered_count + 1'b1;
    end else if (!win_valid && answer_now) begin
      unanswered_count <= unanswered_count - 1'b1;
    end
  end

  assign records_free = !(&record_valid) && ((unanswered_count < (RECORD_BITS + 1)'(MAX_OUTSTANDING)) || ((unanswered_count == (RECORD_BITS + 1)'(MAX_OUTSTANDING)) && answer_now));

  // Early grant charged from V
  // A winner taken with its start tag above V keeps F - (S - V) in its record.
  // V is the value held in C2, before the update of this grant.
  logic                win_early;
  logic [TAG_BITS-1:0] win_lead;

  assign win_early          = !tag_le(win_start, vtime_tag);
  assign win_lead           = win_start - vtime_tag;
  assign win_charged_finish = win_early ? (win_finish - win_lead) : win_finish;

  // A weight write landing in this cycle overrides the read weight
  assign win_recip = (ring_weight_update && (ring_ctx_flow == win_flow)) ? ring_recip : grant_rdata_high[RECIP_BITS-1:0];

  // Head length of the grant
  // A reinsertion is handed over before its head length is written, so a grant
  // read in C1 can precede the write. The record of that status then gives the
  // length; a write in this C2 lands after the read and counts as queued.
  logic [RECORDS-1:0]     length_queued;
  logic [LENGTH_BITS-1:0] queued_length;

  always_comb begin
    queued_length = '0;
    for (int index = 0; index < RECORDS; index++) begin
      length_queued[index] = record_valid[index] && record_answered[index] && !record_empty[index] &&
                             !record_written[index] && !record_superseded[index] && (record_flow[index] == win_flow);
      queued_length = queued_length | ({LENGTH_BITS{length_queued[index]}} & record_length[index]);
    end
  end

  assign win_length = (|length_queued) ? queued_length : grant_rdata_low[LENGTH_BITS-1:0];

  // Answer: the oldest unanswered record must carry the flow
  assign answer_match = record_valid[answer_index] && !record_answered[answer_index] && (record_flow[answer_index] == hs_in_flow);

  assign answer_now = hs_in_valid && answer_match;

  // Product at the port register
  // The status on the port is matched with the record after the one answered
  // now, so its product L * R is formed before the input register and the
  // status can reach the insertion register one cycle after it.
  logic [2*PRODUCT_BITS-1:0] hs_in_product;

  // Both weights are read by the registered index, and the answer picks one
  logic [RECIP_BITS-1:0] recip_this;
  logic [RECIP_BITS-1:0] recip_following;

  assign recip_this      = record_recip[answer_index];
  assign recip_following = record_recip[answer_index + 1'b1];

  always_ff @(posedge clk) begin
    hs_in_product <= product_terms(qm_hs_length, answer_now ? recip_following : recip_this);
  end

  // Issue: in order, empty statuses skip the multiplier. A status that is next
  // in order issues straight from the input register, in its answer cycle.
  assign issue_from_record = record_valid[issue_index] && record_answered[issue_index] && !record_issued[issue_index];
  assign issue_from_input  = answer_now && (issue_index == answer_index);
  assign issue_is_empty    = issue_from_record ? record_empty[issue_index] : hs_in_empty;
  assign issue_length      = issue_from_record ? record_length[issue_index] : hs_in_length;
  assign issue_empty       = (issue_from_record || issue_from_input) && issue_is_empty;
  assign issue_direct      = issue_from_input && !hs_in_empty && !hs_mul_valid && hs_room;
  assign issue_multiply    = (issue_from_record || issue_from_input) && !issue_is_empty && (!hs_mul_valid || hs_mul_advance) && !issue_direct;

  // Low-half write in C2, in order, also straight from the input register.
  // The pending register of an empty status is always free in C2, because it
  // is filled in C2 and written in C0.
  assign write_from_record = record_valid[write_index] && record_answered[write_index] && !record_written[write_index];
  assign write_from_input  = answer_now && (write_index == answer_index);
  assign write_is_empty    = write_from_record ? record_empty[write_index] : hs_in_empty;
  assign write_length      = write_from_record ? record_length[write_index] : hs_in_length;
  assign head_write_now    = slot_phase[2] && (write_from_record || write_from_input);
  assign head_write_empty  = head_write_now && write_is_empty;
  assign write_superseded  = write_from_record && record_superseded[write_index];

  // Release at the head once written and, if not empty, handed to the row unit
  assign record_release = record_valid[record_head] && record_issued[record_head] && record_written[record_head] && (record_empty[record_head] || record_inserted[record_head] || (hs_ins_transfer && (hs_out_index == record_head)));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      record_valid    <= '0;
      record_tail     <= '0;
      record_head     <= '0;
      answer_index    <= '0;
      issue_index     <= '0;
      write_index     <= '0;
    end else begin
      if (win_valid) begin
        record_valid[record_tail] <= 1'b1;
        record_tail               <= record_tail + 1'b1;
      end
      if (record_release) begin
        record_valid[record_head] <= 1'b0;
        record_head               <= record_head + 1'b1;
      end
      if (answer_now) begin
        answer_index <= answer_index + 1'b1;
      end
      if (issue_empty || issue_multiply || issue_direct) begin
        issue_index <= issue_index + 1'b1;
      end
      if (head_write_now) begin
        write_index <= write_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < RECORDS; index++) begin
      if (ring_weight_update && record_valid[index] && (record_flow[index] == ring_ctx_flow)) begin
        record_recip[index] <= ring_recip;
      end
    end
    if (win_valid) begin
      record_answered[record_tail] <= 1'b0;
      record_issued[record_tail]   <= 1'b0;
      record_written[record_tail]  <= 1'b0;
      record_inserted[record_tail] <= 1'b0;
      record_superseded[record_tail] <= 1'b0;
      record_flow[record_tail]     <= win_flow;
      record_finish[record_tail]   <= win_charged_finish;
      record_recip[record_tail]    <= win_recip;
    end
    for (int index = 0; index < RECORDS; index++) begin
      record_crossings[index] <= count_sum(record_crossings[index], age_crossings);
    end

    // A newer status of a flow, or an enqueue's low-half write, makes the
    // queued low-half write of an older status of that flow redundant; that
    // write then leaves the macro alone, so it can't land over the newer one.
    for (int index = 0; index < RECORDS; index++) begin
      if (answer_now && record_valid[index] && record_answered[index] && !record_written[index] &&
          (record_flow[index] == hs_in_flow)) begin
        record_superseded[index] <= 1'b1;
      end
      if (enq_read_valid && last_queued[index]) begin
        record_superseded[index] <= 1'b1;
      end
    end

    // Crossings count from the answer; those of an answer in C0 came before it
    if (answer_now) begin
      record_answered[answer_index]  <= 1'b1;
      record_empty[answer_index]     <= hs_in_empty;
      record_length[answer_index]    <= hs_in_length;
      record_crossings[answer_index] <= 2'd0;
    end
    if (issue_empty || issue_multiply || issue_direct) begin
      record_issued[issue_index] <= 1'b1;
    end
    if (head_write_now) begin
      record_written[write_index] <= 1'b1;
    end
    if (hs_ins_transfer) begin
      record_inserted[hs_out_index] <= 1'b1;
    end
  end

  // Protocol error: a head status with no outstanding grant of its flow
  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_status_error <= 1'b0;
    end else begin
      head_status_error <= hs_in_valid && !answer_match;
    end
  end

  // --------------------------------------------------------------------------
  // Reinsertion tags: multiply, then max and add
  // --------------------------------------------------------------------------
  assign hs_mul_advance  = hs_mul_valid && hs_room;
  assign hs_ins_transfer = hs_ins_valid && hs_ins_ready;

  // Two insertion registers in record order. The second is filled only
  // behind a full first one, so a new reinsertion goes to the first register
  // when it is empty or is handed over with the second empty.
  logic hs_new;
  logic hs_new_first;
  logic hs_shift;

  assign hs_room      = !hs_next_valid || hs_ins_transfer;
  assign hs_new       = hs_mul_advance || issue_direct;
  assign hs_new_first = !hs_out_valid || (hs_ins_transfer && !hs_next_valid);
  assign hs_shift     = hs_ins_transfer && hs_next_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hs_mul_valid <= 1'b0;
    end else if (issue_multiply) begin
      hs_mul_valid <= 1'b1;
    end else if (hs_mul_advance) begin
      hs_mul_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_multiply) begin
      hs_mul_index   <= issue_index;
      hs_mul_flow    <= record_flow[issue_index];
      hs_mul_start   <= tag_max(vtime_tag, record_finish[issue_index]);
      hs_mul_product <= product_terms(issue_length, record_recip[issue_index]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hs_out_valid  <= 1'b0;
      hs_next_valid <= 1'b0;
    end else begin
      hs_out_valid  <= hs_new || hs_shift || (hs_out_valid && !hs_ins_transfer);
      hs_next_valid <= (hs_new && !hs_new_first) || (hs_next_valid && !hs_ins_transfer);
    end
  end

  // A status next in order with both stages free goes straight from the input
  // register to the insertion register; otherwise it passes the multiplier.
  // Either way the start tag takes V at the issue.
  logic [TAG_BITS-1:0] direct_start;

  assign direct_start = tag_max(vtime_tag, record_finish[answer_index]);

  logic [RECORD_BITS-1:0] new_index;
  logic [FLOW_BITS-1:0]   new_flow;
  logic [TAG_BITS-1:0]    new_start;
  logic [TAG_BITS-1:0]    new_finish;

  always_comb begin
    new_index  = hs_mul_index;
    new_flow   = hs_mul_flow;
    new_start  = hs_mul_start;
    new_finish = finish_tag(hs_mul_start, hs_mul_product);
    if (issue_direct) begin
      new_index  = answer_index;
      new_flow   = record_flow[answer_index];
      new_start  = direct_start;
      new_finish = finish_tag(direct_start, hs_in_product);
    end
  end

  always_ff @(posedge clk) begin
    if (hs_shift) begin
      hs_out_index  <= hs_next_index;
      hs_ins_flow   <= hs_second_flow;
      hs_ins_start  <= hs_second_start;
      hs_ins_finish <= hs_second_finish;
    end else if (hs_new && hs_new_first) begin
      hs_out_index  <= new_index;
      hs_ins_flow   <= new_flow;
      hs_ins_start  <= new_start;
      hs_ins_finish <= new_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (hs_new && !hs_new_first) begin
      hs_next_index    <= new_index;
      hs_second_flow   <= new_flow;
      hs_second_start  <= new_start;
      hs_second_finish <= new_finish;
    end
  end

  assign hs_ins_valid    = hs_out_valid;
  assign hs_second_valid = hs_next_valid;

  // --------------------------------------------------------------------------
  // Head-status write, low half in C2
  // --------------------------------------------------------------------------
  assign head_write_valid = head_write_now && !write_superseded;
  assign head_write_flow  = record_flow[write_index];

  always_comb begin
    head_write_data = {15'd0, 1'b1, 1'b0, write_length};
    if (write_is_empty) begin
      head_write_data = 31'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Pending empty-status write, high half in the next C0
  // --------------------------------------------------------------------------
  assign pending_write_valid = slot_phase[0] && pending_valid;
  assign pending_write_flow  = pending_flow;
  assign pending_write_data  = {pending_finish, pending_recip};

  // The age restarts with the high-half write, counting the crossings since
  // the status was answered, so it reads as if it had restarted at the answer.
  assign age_restart_valid = pending_write_valid;
  assign age_restart_flow  = pending_flow;
  assign age_restart_value = count_sum(pending_crossings, age_crossings);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending_valid <= 1'b0;
    end else if (head_write_empty) begin
      pending_valid <= 1'b1;
    end else if (pending_write_valid) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_write_empty) begin
      pending_flow   <= record_flow[write_index];
      pending_finish <= record_finish[write_index];
      pending_recip  <= record_recip[write_index];
      if (ring_weight_update && (ring_ctx_flow == record_flow[write_index])) begin
        pending_recip <= ring_recip;
      end
    end else if (ring_weight_update && pending_valid && (pending_flow == ring_ctx_flow)) begin
      pending_recip <= ring_recip;
    end
  end

  // A status answered in its write cycle has seen no crossing yet, and none
  // arrive in C2
  always_ff @(posedge clk) begin
    if (head_write_empty) begin
      pending_crossings  <= write_from_record ? record_crossings[write_index] : 2'd0;
      pending_superseded <= write_superseded;
    end else begin
      pending_crossings  <= count_sum(pending_crossings, age_crossings);
    end
  end

  // --------------------------------------------------------------------------
  // Ring ordering against empty statuses
  // --------------------------------------------------------------------------
  // A ring access waits for the empty-status writes of its flow. It then reads
  // the last finish tag, and an empty status that arrives during a weight
  // write lands after it, because head-status writes use only C2.
  always_comb begin
    ring_blocked = hs_in_valid && hs_in_empty && (hs_in_flow == ring_ctx_flow);
    for (int index = 0; index < RECORDS; index++) begin
      if (record_valid[index] && record_answered[index] && record_empty[index] && !record_written[index] && (record_flow[index] == ring_ctx_flow)) begin
        ring_blocked = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Enqueue read stage, C0
  // --------------------------------------------------------------------------
  logic [LENGTH_BITS-1:0]  enq_read_length;
  logic                    pending_last;
  logic [TAG_BITS-1:0]     queued_last;
  logic [1:0]              queued_crossings;
  logic [TAG_BITS-1:0]     enq_last;
  logic [1:0]              enq_age;
  logic                    enq_fresh;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enq_read_valid <= 1'b0;
    end else begin
      enq_read_valid <= enqueue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue_read) begin
      enq_read_flow   <= enq_in_flow;
      enq_read_length <= enq_in_length;
    end
  end

  // Last finish tag of an empty status not yet in the context
  // The read does not wait for the empty status of its flow. Until the status
  // is written its record gives the tag, then the pending register until the
  // high-half write lands. Only one unsuperseded status of a flow can be
  // queued. The weight is taken from the macro even then, because a weight
  // write updates the context, the records and the pending register alike.
  always_comb begin
    queued_last      = '0;
    queued_crossings = '0;
    for (int index = 0; index < RECORDS; index++) begin
      last_queued[index] = record_valid[index] && record_answered[index] && record_empty[index] &&
                           !record_written[index] && !record_superseded[index] && (record_flow[index] == enq_read_flow);
      queued_last      = queued_last | ({TAG_BITS{last_queued[index]}} & record_finish[index]);
      queued_crossings = queued_crossings | ({2{last_queued[index]}} & record_crossings[index]);
    end
  end

  assign pending_last = pending_valid && !pending_superseded && (pending_flow == enq_read_flow);

  always_comb begin
    enq_last = context_high_rdata[30:12];
    if (pending_last) begin
      enq_last = pending_finish;
    end
    if (|last_queued) begin
      enq_last = queued_last;
    end
  end

  // The age read in C2 takes the crossings of the update that ended it, so it
  // agrees with the V taken here. A forwarded tag has the age of its status
  // instead, counted from the answer, because V can move far while the
  // status waits for its writes.
  always_comb begin
    enq_age = count_sum(enqueue_age, age_crossings);
    if (pending_last) begin
      enq_age = count_sum(pending_crossings, age_crossings);
    end
    if (|last_queued) begin
      enq_age = count_sum(queued_crossings, age_crossings);
    end
  end

  assign enq_fresh = enq_age == 2'd3;

  // --------------------------------------------------------------------------
  // Enqueue tag stage: start tag and multiply registered in C0
  // --------------------------------------------------------------------------
  // The start tag takes V in C0, so that a row unit holding back insertions
  // delays the insertion but not the V it starts from. From that edge on the
  // tag stage, insertion register and skid entry go to the row unit, which
  // counts their start tags in the floor of V.
  logic [FLOW_BITS-1:0]      enq_tag_flow;
  logic [2*PRODUCT_BITS-1:0] enq_tag_product;
  logic                      enq_ins_transfer;
  logic                      enq_head_free;
  logic [FLOW_BITS-1:0]      enq_skid_flow;
  logic [TAG_BITS-1:0]       enq_skid_finish;

  assign enq_ins_transfer = enq_ins_valid && enq_ins_ready;
  assign enq_head_free    = !enq_ins_valid || enq_ins_transfer;
  assign enq_tag_advance  = enq_tag_valid && !enq_skid_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enq_tag_valid <= 1'b0;
    end else if (enq_read_valid) begin
      enq_tag_valid <= 1'b1;
    end else if (enq_tag_advance) begin
      enq_tag_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (enq_read_valid) begin
      enq_tag_flow    <= enq_read_flow;
      enq_tag_start   <= enq_fresh ? vtime_tag : tag_max(vtime_tag, enq_last);
      enq_tag_product <= product_terms(enq_read_length, context_high_rdata[RECIP_BITS-1:0]);
    end
  end

  // --------------------------------------------------------------------------
  // Enqueue insertion register and skid entry: add
  // --------------------------------------------------------------------------
  // The skid entry lets the context reads go on for a slot while the row unit's
  // queue is full, so that the row unit can win the slot back later.
  logic [TAG_BITS-1:0] enq_finish;

  assign enq_finish = finish_tag(enq_tag_start, enq_tag_product);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enq_ins_valid  <= 1'b0;
      enq_skid_valid <= 1'b0;
    end else if (enq_head_free) begin
      enq_ins_valid  <= enq_skid_valid || enq_tag_advance;
      enq_skid_valid <= 1'b0;
    end else if (enq_tag_advance) begin
      enq_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (enq_head_free && enq_skid_valid) begin
      enq_ins_flow   <= enq_skid_flow;
      enq_ins_start  <= enq_skid_start;
      enq_ins_finish <= enq_skid_finish;
    end else if (enq_head_free && enq_tag_advance) begin
      enq_ins_flow   <= enq_tag_flow;
      enq_ins_start  <= enq_tag_start;
      enq_ins_finish <= enq_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (!enq_head_free && enq_tag_advance) begin
      enq_skid_flow   <= enq_tag_flow;
      enq_skid_start  <= enq_tag_start;
      enq_skid_finish <= enq_finish;
    end
  end

  // --------------------------------------------------------------------------
  // Ring context accesses
  // --------------------------------------------------------------------------
  always_comb begin
    ring_state_next = ring_state;
    case (ring_state)
      RING_IDLE: begin
        if (ring_ctx_valid && sweep_done) begin
          ring_state_next = RING_ARMED;
        end
      end
      RING_ARMED: begin
        if (ring_slot) begin
          if (ring_is_low) begin
            ring_state_next = RING_LOW_ACCESS;
          end else if (ring_ctx_write && !ring_is_weight) begin
            ring_state_next = RING_DONE;
          end else begin
            ring_state_next = RING_HIGH_DATA;
          end
        end
      end
      RING_HIGH_DATA: begin
        if (ring_is_weight && ring_ctx_write) begin
          ring_state_next = RING_WEIGHT_WAIT;
        end else begin
          ring_state_next = RING_DONE;
        end
      end
      RING_WEIGHT_WAIT: begin
        if (slot_phase[2]) begin
          ring_state_next = RING_DONE;
        end
      end
      RING_LOW_ACCESS: begin
        if (ring_ctx_write) begin
          ring_state_next = RING_DONE;
        end else begin
          ring_state_next = RING_LOW_DATA;
        end
      end
      RING_LOW_DATA: begin
        ring_state_next = RING_DONE;
      end
      RING_DONE: begin
        ring_state_next = RING_GUARD;
      end
      default: begin
        ring_state_next = RING_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ring_state <= RING_IDLE;
    end else begin
      ring_state <= ring_state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_state == RING_HIGH_DATA) begin
      ring_last_finish <= context_high_rdata[30:12];
      ring_ctx_rdata   <= context_high_rdata;
      if (ring_is_weight) begin
        ring_ctx_rdata <= {20'd0, context_high_rdata[RECIP_BITS-1:0]};
      end
    end
    if (ring_state == RING_LOW_DATA) begin
      ring_ctx_rdata <= context_low_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Context access requests
  // --------------------------------------------------------------------------
  always_comb begin
    high_access_valid = enqueue_read || (ring_slot && !ring_is_low) || ring_weight_update;
    high_access_write = 1'b0;
    high_access_raw   = 1'b0;
    high_access_flow  = enq_in_flow;
    high_access_data  = ring_ctx_wdata;
    if (!enqueue_read) begin
      high_access_flow = ring_ctx_flow;
    end
    if (ring_slot) begin
      high_access_write = ring_ctx_write && !ring_is_weight;
      high_access_raw   = 1'b1;
    end
    if (ring_weight_update) begin
      high_access_write = 1'b1;
      high_access_data  = {1'b0, ring_last_finish, ring_recip};
    end

    low_access_valid = enq_read_valid || (ring_state == RING_LOW_ACCESS);
    low_access_write = 1'b1;
    low_access_raw   = 1'b0;
    low_access_flow  = enq_read_flow;
    low_access_data  = {1'b0, 15'd0, 1'b1, 1'b0, enq_read_length};
    if (ring_state == RING_LOW_ACCESS) begin
      low_access_write = ring_ctx_write;
      low_access_raw   = 1'b1;
      low_access_flow  = ring_ctx_flow;
      low_access_data  = ring_ctx_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Flow count and enqueue ready
  // --------------------------------------------------------------------------
  logic [COUNT_BITS-1:0] flow_count;
  logic [COUNT_BITS-1:0] flow_count_next;
  logic                  enq_in_valid_next;

  always_comb begin
    flow_count_next = flow_count;
    if (enqueue_accept && qm_enq_new_flow) begin
      flow_count_next = flow_count_next + 1'b1;
    end
    if (answer_now && hs_in_empty) begin
      flow_count_next = flow_count_next - 1'b1;
    end
  end

  assign enq_in_valid_next = enqueue_accept || (enq_in_valid && !enqueue_consume);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      flow_count   <= '0;
      qm_enq_ready <= 1'b0;
    end else begin
      flow_count   <= flow_count_next;
      qm_enq_ready <= sweep_done && !enq_in_valid_next && (ring_state_next == RING_IDLE) && (flow_count_next < COUNT_BITS'(FLOW_LIMIT));
    end
  end

  assign status_flow_count = {1'b0, flow_count};

  // --------------------------------------------------------------------------
  // Least finish tag in flight
  // --------------------------------------------------------------------------
  // Empty statuses leave the minimum, their flows go idle.
  logic [RECORDS-1:0]  inflight_live;
  logic                level_valid  [2 * RECORDS - 1];
  logic [TAG_BITS-1:0] level_finish [2 * RECORDS - 1];
  logic                quarter_valid  [4];
  logic [TAG_BITS-1:0] quarter_finish [4];
  logic                half_valid     [2];
  logic [TAG_BITS-1:0] half_finish    [2];

  // Tree of minimum nodes, leaves at RECORDS-1 and up, root at 0. The four
  // nodes two levels below the root are registered, so that each cycle
  // holds two compare levels; the result still reaches virtual time in the
  // next C2.
  always_comb begin
    for (int index = 0; index < RECORDS; index++) begin
      inflight_live[index] = record_valid[index] && !(record_answered[index] && record_empty[index]) && !record_inserted[index];
      level_valid[RECORDS - 1 + index]  = inflight_live[index];
      level_finish[RECORDS - 1 + index] = record_finish[index];
    end
    for (int node = RECORDS - 2; node >= 3; node--) begin
      level_valid[node]  = level_valid[2 * node + 1] || level_valid[2 * node + 2];
      level_finish[node] = level_finish[2 * node + 1];
      if (!level_valid[2 * node + 1]) begin
        level_finish[node] = level_finish[2 * node + 2];
      end else if (level_valid[2 * node + 2]) begin
        level_finish[node] = tag_min(level_finish[2 * node + 1], level_finish[2 * node + 2]);
      end
    end
    for (int node = 0; node < 3; node++) begin
      level_valid[node]  = 1'b0;
      level_finish[node] = '0;
    end
  end

  // Upper levels, from the registered quarters
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_valid[half]  = quarter_valid[2 * half] || quarter_valid[2 * half + 1];
      half_finish[half] = quarter_finish[2 * half];
      if (!quarter_valid[2 * half]) begin
        half_finish[half] = quarter_finish[2 * half + 1];
      end else if (quarter_valid[2 * half + 1]) begin
        half_finish[half] = tag_min(quarter_finish[2 * half], quarter_finish[2 * half + 1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        quarter_valid[quarter] <= 1'b0;
      end
      inflight_min_valid <= 1'b0;
    end else begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        quarter_valid[quarter] <= level_valid[3 + quarter];
      end
      inflight_min_valid <= half_valid[0] || half_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      quarter_finish[quarter] <= level_finish[3 + quarter];
    end
    inflight_min_finish <= half_finish[0];
    if (!half_valid[0]) begin
      inflight_min_finish <= half_finish[1];
    end else if (half_valid[1]) begin
      inflight_min_finish <= tag_min(half_finish[0], half_finish[1]);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      if (win_valid) begin
        assert (!record_valid[record_tail]);
      end
      if (enq_read_valid) begin
        assert (ring_state != RING_LOW_ACCESS);
        assert (!enq_tag_valid);
      end
      if (enqueue_read) begin
        assert (!ring_weight_update);
      end
      if (pending_valid) begin
        assert (slot_phase[0]);
      end
      if (win_valid) begin
        assert ($onehot0(length_queued));
        for (int index = 0; index < RECORDS; index++) begin
          assert (!(record_valid[index] && record_answered[index] && record_empty[index] && !record_written[index] &&
                    !record_superseded[index] && (record_flow[index] == win_flow)));
        end
      end
      if (enq_read_valid) begin
        assert ($onehot0(last_queued));
      end
    end
  end

  // Insertion wait
  // Decisions from the cycle an insertion takes V to its hand-over to the row
  // unit. The row unit checks the rest of the wait up to the landing, and the
  // two limits add up to the wait that the tag spans allow.
  localparam int TAG_WAIT_LIMIT = 92;

  int tag_decisions = 0;
  int taken_at [1 << FLOW_BITS];
  int longest_tag_wait = 0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag_decisions <= 0;
    end else begin
      if (win_valid) begin
        tag_decisions <= tag_decisions + 1;
      end
      if (enq_read_valid) begin
        taken_at[enq_read_flow] <= tag_decisions;
      end
      if (issue_direct) begin
        taken_at[record_flow[answer_index]] <= tag_decisions;
      end
      if (issue_multiply) begin
        taken_at[record_flow[issue_index]] <= tag_decisions;
      end
      if (enq_ins_transfer) begin
        tag_wait: assert (tag_decisions - taken_at[enq_ins_flow] <= TAG_WAIT_LIMIT)
          else $error("tag_wait: enqueue of flow %0d handed over %0d decisions after taking V",
                      enq_ins_flow, tag_decisions - taken_at[enq_ins_flow]);
        if (tag_decisions - taken_at[enq_ins_flow] > longest_tag_wait) begin
          longest_tag_wait <= tag_decisions - taken_at[enq_ins_flow];
        end
      end
      if (hs_ins_transfer) begin
        tag_wait_hs: assert (tag_decisions - taken_at[hs_ins_flow] <= TAG_WAIT_LIMIT)
          else $error("tag_wait: reinsertion of flow %0d handed over %0d decisions after taking V",
                      hs_ins_flow, tag_decisions - taken_at[hs_ins_flow]);
        if (tag_decisions - taken_at[hs_ins_flow] > longest_tag_wait) begin
          longest_tag_wait <= tag_decisions - taken_at[hs_ins_flow];
        end
      end
    end
  end

endmodule
