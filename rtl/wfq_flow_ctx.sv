// ----------------------------------------------------------------------------
// wfq_flow_ctx.sv
// Flow context memory, access schedule, sweep and ages
// ----------------------------------------------------------------------------

module wfq_flow_ctx
  import wfq_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,
  input  logic [2:0]             slot_phase,
  output logic                   sweep_done,

  // Grant read, both halves, C1
  input  logic                   win_read_valid,
  input  logic [FLOW_BITS-1:0]   win_read_flow,
  output logic [31:0]            grant_rdata_high,
  output logic [31:0]            grant_rdata_low,

  // High half, C0: empty-status write
  input  logic                   pending_write_valid,
  input  logic [FLOW_BITS-1:0]   pending_write_flow,
  input  logic [30:0]            pending_write_data,

  // High half, C2: enqueue read or ring access
  input  logic                   high_access_valid,
  input  logic                   high_access_write,
  input  logic                   high_access_raw,
  input  logic [FLOW_BITS-1:0]   high_access_flow,
  input  logic [31:0]            high_access_data,
  output logic [31:0]            context_high_rdata,
  output logic [1:0]             enqueue_age,

  // Low half, C0: enqueue write or ring access
  input  logic                   low_access_valid,
  input  logic                   low_access_write,
  input  logic                   low_access_raw,
  input  logic [FLOW_BITS-1:0]   low_access_flow,
  input  logic [31:0]            low_access_data,
  output logic [31:0]            context_low_rdata,

  // Low half, C2: head-status write
  input  logic                   head_write_valid,
  input  logic [FLOW_BITS-1:0]   head_write_flow,
  input  logic [30:0]            head_write_data,

  // Ages, restart in C0
  input  logic [1:0]             age_crossings,
  input  logic                   age_restart_valid,
  input  logic [FLOW_BITS-1:0]   age_restart_flow,
  input  logic [1:0]             age_restart_value,

  output logic                   parity_error
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int FLOWS = CTX_BANKS * CTX_ROWS;

  localparam logic [31:0] SWEEP_HIGH = {1'b0, {TAG_BITS{1'b0}}, RESET_RECIP};
  localparam logic [31:0] SWEEP_LOW  = 32'd0;

  // --------------------------------------------------------------------------
  // Reset sweep
  // --------------------------------------------------------------------------
  logic [7:0] sweep_row;
  logic       sweeping;

  assign sweeping = !sweep_done && !core_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_row  <= 8'd0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'd255) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write words with parity
  // --------------------------------------------------------------------------
  logic [31:0] pending_word;
  logic [31:0] high_access_word;
  logic [31:0] low_access_word;
  logic [31:0] head_word;

  assign pending_word = {^pending_write_data, pending_write_data};
  assign head_word    = {^head_write_data, head_write_data};

  always_comb begin
    high_access_word = {^high_access_data[30:0], high_access_data[30:0]};
    if (high_access_raw) begin
      high_access_word = high_access_data;
    end
    low_access_word = {^low_access_data[30:0], low_access_data[30:0]};
    if (low_access_raw) begin
      low_access_word = low_access_data;
    end
  end

  // --------------------------------------------------------------------------
  // Per-half request of the non-grant phases
  // --------------------------------------------------------------------------
  // The grant read address comes straight from the row select in C1, so it is
  // merged last, behind a select that depends only on flops.
  logic       grant_phase;
  logic       high_other_valid;
  logic       high_other_write;
  logic [9:0] high_other_flow;
  logic [31:0] high_other_word;
  logic       low_other_valid;
  logic       low_other_write;
  logic [9:0] low_other_flow;
  logic [31:0] low_other_word;

  assign grant_phase = slot_phase[1] && sweep_done;

  always_comb begin
    high_other_valid = 1'b0;
    high_other_write = 1'b0;
    high_other_flow  = pending_write_flow;
    high_other_word  = pending_word;
    if (slot_phase[0]) begin
      high_other_valid = pending_write_valid;
      high_other_write = 1'b1;
    end
    if (slot_phase[2]) begin
      high_other_valid = high_access_valid;
      high_other_write = high_access_write;
      high_other_flow  = high_access_flow;
      high_other_word  = high_access_word;
    end

    low_other_valid = 1'b0;
    low_other_write = 1'b0;
    low_other_flow  = low_access_flow;
    low_other_word  = low_access_word;
    if (slot_phase[0]) begin
      low_other_valid = low_access_valid;
      low_other_write = low_access_write;
    end
    if (slot_phase[2]) begin
      low_other_valid = head_write_valid;
      low_other_write = 1'b1;
      low_other_flow  = head_write_flow;
      low_other_word  = head_word;
    end
  end

  // --------------------------------------------------------------------------
  // Macros: index 2*bank + half
  // --------------------------------------------------------------------------
  logic [31:0] high_rdata [CTX_BANKS];
  logic [31:0] low_rdata  [CTX_BANKS];

  for (genvar bank = 0; bank < CTX_BANKS; bank++) begin : g_bank
    logic        high_enable;
    logic        high_write;
    logic [7:0]  high_address;
    logic [31:0] high_data;
    logic        low_enable;
    logic        low_write;
    logic [7:0]  low_address;
    logic [31:0] low_data;
    logic        grant_here;

    assign grant_here = grant_phase && win_read_valid && (win_read_flow[9:8] == bank[1:0]);

    always_comb begin
      high_enable  = high_other_valid && (high_other_flow[9:8] == bank[1:0]);
      high_write   = high_other_write;
      high_address = high_other_flow[7:0];
      high_data    = high_other_word;
      low_enable   = low_other_valid && (low_other_flow[9:8] == bank[1:0]);
      low_write    = low_other_write;
      low_address  = low_other_flow[7:0];
      low_data     = low_other_word;
      if (sweeping) begin
        high_enable  = 1'b1;
        high_write   = 1'b1;
        high_address = sweep_row;
        high_data    = SWEEP_HIGH;
        low_enable   = 1'b1;
        low_write    = 1'b1;
        low_address  = sweep_row;
        low_data     = SWEEP_LOW;
      end
      if (grant_phase) begin
        high_enable  = grant_here;
        high_write   = 1'b0;
        high_address = win_read_flow[7:0];
        low_enable   = grant_here;
        low_write    = 1'b0;
        low_address  = win_read_flow[7:0];
      end
    end

    wfq_sram_sp256x32 u_high (
      .clk          (clk),
      .enable       (high_enable),
      .write_enable (high_write),
      .address      (high_address),
      .write_data   (high_data),
      .read_data    (high_rdata[bank])
    );

    wfq_sram_sp256x32 u_low (
      .clk          (clk),
      .enable       (low_enable),
      .write_enable (low_write),
      .address      (low_address),
      .write_data   (low_data),
      .read_data    (low_rdata[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Read data select
  // --------------------------------------------------------------------------
  logic       high_read_done;
  logic [1:0] high_read_bank;
  logic       low_read_done;
  logic [1:0] low_read_bank;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      high_read_done <= 1'b0;
      low_read_done  <= 1'b0;
    end else begin
      high_read_done <= !sweeping && (grant_phase ? win_read_valid : (high_other_valid && !high_other_write));
      low_read_done  <= !sweeping && (grant_phase ? win_read_valid : (low_other_valid && !low_other_write));
    end
  end

  always_ff @(posedge clk) begin
    high_read_bank <= grant_phase ? win_read_flow[9:8] : high_other_flow[9:8];
    low_read_bank  <= grant_phase ? win_read_flow[9:8] : low_other_flow[9:8];
  end

  assign context_high_rdata = high_rdata[high_read_bank];
  assign context_low_rdata  = low_rdata[low_read_bank];
  assign grant_rdata_high   = context_high_rdata;
  assign grant_rdata_low    = context_low_rdata;

  // --------------------------------------------------------------------------
  // Parity check on every read
  // --------------------------------------------------------------------------
  logic high_parity_bad;
  logic low_parity_bad;

  assign high_parity_bad = high_read_done && (^context_high_rdata);
  assign low_parity_bad  = low_read_done && (^context_low_rdata);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= high_parity_bad || low_parity_bad;
    end
  end

  // --------------------------------------------------------------------------
  // Ages
  // --------------------------------------------------------------------------
  // Ages are stored in groups of 32 flows behind one clock gate each, beside
  // the crossings the group has missed since its last write (saturating at
  // 3). Crossings arrive only in C0. A restart in C0 rewrites its group with
  // the missed crossings and those of this C0 folded in.
  localparam int GROUP_FLOWS = 32;
  localparam int GROUPS      = FLOWS / GROUP_FLOWS;
  localparam int MEMBER_BITS = $clog2(GROUP_FLOWS);
  localparam int GROUP_BITS  = FLOW_BITS - MEMBER_BITS;

  function automatic logic [1:0] age_sum(input logic [1:0] age, input logic [1:0] ticks);
    logic [2:0] total;
    total = {1'b0, age} + {1'b0, ticks};
    return total[2] ? 2'd3 : total[1:0];
  endfunction

  logic [2*GROUP_FLOWS-1:0] age_group  [GROUPS];
  logic [1:0]               age_missed [GROUPS];
  logic [GROUPS-1:0]        age_clk;
  logic [GROUP_BITS-1:0]    age_port_group;
  logic [2*GROUP_FLOWS-1:0] age_read;
  logic [1:0]               age_read_missed;
  logic [2*GROUP_FLOWS-1:0] age_write;

  // Group read, restart in C0 and enqueue in C2
  assign age_port_group  = age_restart_valid ? age_restart_flow[FLOW_BITS-1:MEMBER_BITS] : high_access_flow[FLOW_BITS-1:MEMBER_BITS];
  assign age_read        = age_group[age_port_group];
  assign age_read_missed = age_missed[age_port_group];

  // Rewritten group
  always_comb begin
    for (int member = 0; member < GROUP_FLOWS; member++) begin
      age_write[2 * member +: 2] = age_sum(age_sum(age_read[2 * member +: 2], age_read_missed), age_crossings);
      if (age_restart_flow[MEMBER_BITS-1:0] == member[MEMBER_BITS-1:0]) begin
        age_write[2 * member +: 2] = age_restart_value;
      end
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_age
    logic                     group_write;
    logic [2*GROUP_FLOWS-1:0] stored;
    logic [1:0]               missed;

    assign group_write = age_restart_valid && (age_restart_flow[FLOW_BITS-1:MEMBER_BITS] == group[GROUP_BITS-1:0]);

    wfq_clock_gate u_age_gate (
      .clk         (clk),
      .enable      (core_reset || group_write),
      .test_enable (scan_en),
      .gated_clk   (age_clk[group])
    );

    always_ff @(posedge age_clk[group]) begin
      stored <= core_reset ? '0 : age_write;
    end

    always_ff @(posedge clk) begin
      if (core_reset || group_write) begin
        missed <= 2'd0;
      end else begin
        missed <= age_sum(missed, age_crossings);
      end
    end

    assign age_group[group]  = stored;
    assign age_missed[group] = missed;
  end

  // The age against V before the update that ends this C2; the tag unit adds
  // that update's crossings in C0
  always_ff @(posedge clk) begin
    if (slot_phase[2]) begin
      enqueue_age <= age_sum(age_read[2 * high_access_flow[MEMBER_BITS-1:0] +: 2], age_read_missed);
    end
  end

  // --------------------------------------------------------------------------
  // Schedule checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      if (win_read_valid) begin
        assert (slot_phase[1] && sweep_done);
      end
      if (pending_write_valid) begin
        assert (slot_phase[0] && sweep_done);
      end
      if (low_access_valid) begin
        assert (slot_phase[0] && sweep_done);
      end
      if (high_access_valid) begin
        assert (slot_phase[2] && sweep_done);
      end
      if (age_restart_valid) begin
        assert (slot_phase[0]);
      end
      if (head_write_valid) begin
        assert (slot_phase[2] && sweep_done);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macro schedule
  // --------------------------------------------------------------------------
  // Checked at the wrapper pins. The sweep writes every macro in every cycle,
  // and after it each half takes only the accesses of its slot cycle.
  for (genvar bank = 0; bank < CTX_BANKS; bank++) begin : g_schedule
    always_ff @(posedge clk) begin
      if (sweeping) begin
        assert (g_bank[bank].high_enable && g_bank[bank].high_write && (g_bank[bank].high_address == sweep_row) &&
                g_bank[bank].low_enable && g_bank[bank].low_write && (g_bank[bank].low_address == sweep_row))
          else $error("flow context bank %0d: sweep cycle without the sweep write", bank);
      end
      if (!core_reset && sweep_done) begin
        if (slot_phase[0] && g_bank[bank].high_enable) begin
          assert (g_bank[bank].high_write && pending_write_valid &&
                  (pending_write_flow == {bank[1:0], g_bank[bank].high_address}))
            else $error("flow context bank %0d: high half access in C0 other than the empty-status write", bank);
        end
        if (slot_phase[0] && g_bank[bank].low_enable) begin
          assert (low_access_valid && (low_access_flow == {bank[1:0], g_bank[bank].low_address}))
            else $error("flow context bank %0d: low half access in C0 other than the enqueue write or ring access", bank);
        end
        if (slot_phase[1]) begin
          assert (g_bank[bank].high_enable == g_bank[bank].low_enable)
            else $error("flow context bank %0d: grant read of one half only", bank);
        end
        if (slot_phase[1] && g_bank[bank].high_enable) begin
          assert (!g_bank[bank].high_write && !g_bank[bank].low_write && win_read_valid &&
                  (win_read_flow == {bank[1:0], g_bank[bank].high_address}) &&
                  (win_read_flow == {bank[1:0], g_bank[bank].low_address}))
            else $error("flow context bank %0d: access in C1 other than the grant read", bank);
        end
        if (slot_phase[2] && g_bank[bank].high_enable) begin
          assert (high_access_valid && (high_access_flow == {bank[1:0], g_bank[bank].high_address}))
            else $error("flow context bank %0d: high half access in C2 other than the enqueue read or ring access", bank);
        end
        if (slot_phase[2] && g_bank[bank].low_enable) begin
          assert (g_bank[bank].low_write && head_write_valid &&
                  (head_write_flow == {bank[1:0], g_bank[bank].low_address}))
            else $error("flow context bank %0d: low half access in C2 other than the head-status write", bank);
        end
      end
    end
  end

  // One bank of each half per cycle after the sweep
  always_ff @(posedge clk) begin
    if (!core_reset && sweep_done) begin
      assert ($onehot0({g_bank[3].high_enable, g_bank[2].high_enable, g_bank[1].high_enable, g_bank[0].high_enable}))
        else $error("flow context: high half of two banks accessed in one cycle");
      assert ($onehot0({g_bank[3].low_enable, g_bank[2].low_enable, g_bank[1].low_enable, g_bank[0].low_enable}))
        else $error("flow context: low half of two banks accessed in one cycle");
    end
  end

endmodule
