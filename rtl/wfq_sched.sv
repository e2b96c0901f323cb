// ----------------------------------------------------------------------------
// wfq_sched.sv
// WF2Q+ egress scheduler, top level
// ----------------------------------------------------------------------------

module wfq_sched
  import wfq_pkg::*;
#(
  parameter int SUMMARY_ENTRIES = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Queue manager: enqueue
  input  logic        qm_enq_valid,
  output logic        qm_enq_ready,
  input  logic [9:0]  qm_enq_flow,
  input  logic [13:0] qm_enq_length,
  input  logic        qm_enq_new_flow,

  // Queue manager: head status
  input  logic        qm_hs_valid,
  input  logic [9:0]  qm_hs_flow,
  input  logic [13:0] qm_hs_length,
  input  logic        qm_hs_empty,

  // Queue manager: grant
  output logic        qm_gnt_valid,
  input  logic        qm_gnt_ready,
  output logic [9:0]  qm_gnt_flow,

  // MAC credits
  input  logic        mac_credit_valid,
  input  logic [7:0]  mac_credit_count,

  // Register ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // Scan
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets and slot phase
  // --------------------------------------------------------------------------
  logic       core_reset;
  logic       ring_reset;
  logic [2:0] slot_phase;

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

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_phase <= 3'b001;
    end else begin
      slot_phase <= {slot_phase[1:0], slot_phase[2]};
    end
  end

  // Chains are stitched after placement
  assign scan_out = 12'd0;

  // --------------------------------------------------------------------------
  // Unit connections
  // --------------------------------------------------------------------------
  logic                   decision_enable;
  logic                   win_read_valid;
  logic [FLOW_BITS-1:0]   win_read_flow;
  logic                   win_valid;
  logic [FLOW_BITS-1:0]   win_flow;
  tag_t                   win_start;
  tag_t                   win_finish;
  tag_t                   win_charged_finish;
  logic [LENGTH_BITS-1:0] win_length;
  logic                   structure_empty;
  logic                   records_free;

  logic                   hs_ins_valid;
  logic [FLOW_BITS-1:0]   hs_ins_flow;
  tag_t                   hs_ins_start;
  tag_t                   hs_ins_finish;
  logic                   hs_ins_ready;
  logic                   hs_second_valid;
  logic [FLOW_BITS-1:0]   hs_second_flow;
  tag_t                   hs_second_start;
  tag_t                   hs_second_finish;
  logic                   enq_ins_valid;
  logic [FLOW_BITS-1:0]   enq_ins_flow;
  tag_t                   enq_ins_start;
  tag_t                   enq_ins_finish;
  logic                   enq_ins_ready;
  logic                   enq_tag_valid;
  tag_t                   enq_tag_start;
  logic                   enq_skid_valid;
  tag_t                   enq_skid_start;

  // T goes out in one copy for each eight summary entries and one more for
  // the summary's landing registers. Virtual time takes one least start tag
  // for each 16 entries and two more, for the winner's row and the rows
  // landing in the slot.
  localparam int THRESHOLD_COPIES = (SUMMARY_ENTRIES + 7) / 8 + 1;
  localparam int STAGE_NODES      = (SUMMARY_ENTRIES + 15) / 16;
  localparam int STORED_TAGS      = STAGE_NODES + 2;

  logic [STORED_TAGS-1:0]      stored_valid;
  tag_t [STORED_TAGS-1:0]      stored_tags;
  logic                        pending_least_valid;
  tag_t                        pending_least;
  logic                        inflight_min_valid;
  tag_t                        inflight_min_finish;
  logic [VTIME_BITS-1:0]       vtime;
  tag_t                        threshold;
  tag_t [THRESHOLD_COPIES-1:0] threshold_copies;
  logic [1:0]                  age_crossings;

  logic [31:0]            grant_rdata_high;
  logic [31:0]            grant_rdata_low;
  logic                   pending_write_valid;
  logic [FLOW_BITS-1:0]   pending_write_flow;
  logic [30:0]            pending_write_data;
  logic                   high_access_valid;
  logic                   high_access_write;
  logic                   high_access_raw;
  logic [FLOW_BITS-1:0]   high_access_flow;
  logic [31:0]            high_access_data;
  logic [31:0]            context_high_rdata;
  logic [1:0]             enqueue_age;
  logic                   low_access_valid;
  logic                   low_access_write;
  logic                   low_access_raw;
  logic [FLOW_BITS-1:0]   low_access_flow;
  logic [31:0]            low_access_data;
  logic [31:0]            context_low_rdata;
  logic                   head_write_valid;
  logic [FLOW_BITS-1:0]   head_write_flow;
  logic [30:0]            head_write_data;
  logic                   age_restart_valid;
  logic [FLOW_BITS-1:0]   age_restart_flow;
  logic [1:0]             age_restart_value;
  logic                   sweep_done;

  logic                   ring_ctx_valid;
  logic                   ring_ctx_write;
  logic [1:0]             ring_ctx_select;
  logic [FLOW_BITS-1:0]   ring_ctx_flow;
  logic [31:0]            ring_ctx_wdata;
  logic                   ring_ctx_done;
  logic [31:0]            ring_ctx_rdata;

  logic [11:0]            status_flow_count;
  logic [CREDIT_BITS-1:0] status_credits;
  logic [31:0]            status_grant_count;
  logic                   error_parity;
  logic                   head_status_error;
  logic                   credit_overflow;

  // --------------------------------------------------------------------------
  // Decision loop
  // --------------------------------------------------------------------------
  wfq_row #(
    .SUMMARY_ENTRIES  (SUMMARY_ENTRIES),
    .THRESHOLD_COPIES (THRESHOLD_COPIES),
    .STAGE_NODES      (STAGE_NODES),
    .STORED_TAGS      (STORED_TAGS)
  ) u_row (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .slot_phase          (slot_phase),
    .decision_enable     (decision_enable),
    .vtime_tag           (vtime[VTIME_BITS-1:VTIME_FRACTION]),
    .threshold           (threshold),
    .threshold_copies    (threshold_copies),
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
    .hs_second_valid     (hs_second_valid),
    .hs_second_flow      (hs_second_flow),
    .hs_second_start     (hs_second_start),
    .hs_second_finish    (hs_second_finish),
    .enq_ins_valid       (enq_ins_valid),
    .enq_ins_flow        (enq_ins_flow),
    .enq_ins_start       (enq_ins_start),
    .enq_ins_finish      (enq_ins_finish),
    .enq_ins_ready       (enq_ins_ready),
    .enq_tag_valid       (enq_tag_valid),
    .enq_tag_start       (enq_tag_start),
    .enq_skid_valid      (enq_skid_valid),
    .enq_skid_start      (enq_skid_start),
    .stored_valid        (stored_valid),
    .stored_tags         (stored_tags),
    .pending_least_valid (pending_least_valid),
    .pending_least       (pending_least)
  );

  wfq_vtime #(
    .STORED_TAGS      (STORED_TAGS),
    .THRESHOLD_COPIES (THRESHOLD_COPIES)
  ) u_vtime (
    .clk                 (clk),
    .core_reset          (core_reset),
    .slot_phase          (slot_phase),
    .win_valid           (win_valid),
    .win_finish          (win_charged_finish),
    .win_length          (win_length),
    .stored_valid        (stored_valid),
    .stored_tags         (stored_tags),
    .pending_least_valid (pending_least_valid),
    .pending_least       (pending_least),
    .inflight_min_valid  (inflight_min_valid),
    .inflight_min_finish (inflight_min_finish),
    .vtime               (vtime),
    .threshold           (threshold),
    .threshold_copies    (threshold_copies),
    .age_crossings       (age_crossings)
  );

  // --------------------------------------------------------------------------
  // Tag side
  // --------------------------------------------------------------------------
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
    .grant_rdata_low     (grant_rdata_low),
    .records_free        (records_free),
    .win_charged_finish  (win_charged_finish),
    .win_length          (win_length),
    .hs_ins_valid        (hs_ins_valid),
    .hs_ins_flow         (hs_ins_flow),
    .hs_ins_start        (hs_ins_start),
    .hs_ins_finish       (hs_ins_finish),
    .hs_ins_ready        (hs_ins_ready),
    .hs_second_valid     (hs_second_valid),
    .hs_second_flow      (hs_second_flow),
    .hs_second_start     (hs_second_start),
    .hs_second_finish    (hs_second_finish),
    .enq_ins_valid       (enq_ins_valid),
    .enq_ins_flow        (enq_ins_flow),
    .enq_ins_start       (enq_ins_start),
    .enq_ins_finish      (enq_ins_finish),
    .enq_ins_ready       (enq_ins_ready),
    .enq_tag_valid       (enq_tag_valid),
    .enq_tag_start       (enq_tag_start),
    .enq_skid_valid      (enq_skid_valid),
    .enq_skid_start      (enq_skid_start),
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
    .age_crossings       (age_crossings),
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
    .scan_en             (scan_en),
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
    .age_crossings       (age_crossings),
    .age_restart_valid   (age_restart_valid),
    .age_restart_flow    (age_restart_flow),
    .age_restart_value   (age_restart_value),
    .parity_error        (error_parity)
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
  // Register ring
  // --------------------------------------------------------------------------
  wfq_ring u_ring (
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
    .status_sweep_done  (sweep_done),
    .status_flow_count  (status_flow_count),
    .status_credits     (status_credits),
    .status_vtime       (vtime),
    .status_grant_count (status_grant_count),
    .error_parity       (error_parity),
    .error_protocol     ({credit_overflow, head_status_error})
  );

endmodule
