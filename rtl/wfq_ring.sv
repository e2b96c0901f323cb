// ----------------------------------------------------------------------------
// wfq_ring.sv
// Register ring node, register map, core handshake
// ----------------------------------------------------------------------------

module wfq_ring
  import wfq_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_reset,
  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_frame,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_frame,

  input  logic                   clk,
  input  logic                   core_reset,

  output logic                   ring_ctx_valid,
  output logic                   ring_ctx_write,
  output logic [1:0]             ring_ctx_select,
  output logic [FLOW_BITS-1:0]   ring_ctx_flow,
  output logic [31:0]            ring_ctx_wdata,
  input  logic                   ring_ctx_done,
  input  logic [31:0]            ring_ctx_rdata,

  input  logic                   status_sweep_done,
  input  logic [11:0]            status_flow_count,
  input  logic [CREDIT_BITS-1:0] status_credits,
  input  logic [VTIME_BITS-1:0]  status_vtime,
  input  logic [31:0]            status_grant_count,
  input  logic                   error_parity,
  input  logic [1:0]             error_protocol
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE         = 32'h5746_5131;

  localparam logic [7:0]  OPCODE_READ      = 8'h01;
  localparam logic [7:0]  OPCODE_WRITE     = 8'h02;
  localparam logic [7:0]  RESPONSE_DONE    = 8'h80;
  localparam logic [7:0]  RESPONSE_REFUSED = 8'hC0;

  // Access targets: bit 3 marks a flow-context access, bits 1:0 its select
  localparam logic [3:0]  TARGET_ERRORS    = 4'h2;
  localparam logic [3:0]  TARGET_WEIGHT    = 4'h8;

  localparam logic [1:0]  RING_IDLE        = 2'd0;
  localparam logic [1:0]  RING_CAPTURE     = 2'd1;
  localparam logic [1:0]  RING_HANDSHAKE   = 2'd2;
  localparam logic [1:0]  RING_RESPOND     = 2'd3;

  localparam logic [1:0]  CORE_IDLE        = 2'd0;
  localparam logic [1:0]  CORE_SERVE       = 2'd1;
  localparam logic [1:0]  CORE_CONTEXT     = 2'd2;
  localparam logic [1:0]  CORE_ACK         = 2'd3;

  // --------------------------------------------------------------------------
  // Domain crossings
  // --------------------------------------------------------------------------

  logic ring_req;
  logic core_ack;
  logic ack_seen;
  logic core_reset_seen;
  logic req_seen;
  logic ring_reset_seen;

  // Core to ring
  wfq_sync u_ack_sync (
    .clk      (ring_clk),
    .data_in  (core_ack),
    .data_out (ack_seen)
  );

  wfq_sync u_core_reset_state_sync (
    .clk      (ring_clk),
    .data_in  (core_reset),
    .data_out (core_reset_seen)
  );

  // Ring to core
  wfq_sync u_req_sync (
    .clk      (clk),
    .data_in  (ring_req),
    .data_out (req_seen)
  );

  wfq_sync u_ring_reset_state_sync (
    .clk      (clk),
    .data_in  (ring_reset),
    .data_out (ring_reset_seen)
  );

  // --------------------------------------------------------------------------
  // Ring domain: input stage
  // --------------------------------------------------------------------------

  logic [7:0] stage_data;
  logic       stage_valid;
  logic [2:0] stage_index;
  logic       stage_head;
  logic       stage_last;

  always_ff @(posedge ring_clk) begin
    stage_data <= ring_in_data;
    if (ring_in_frame) begin
      stage_index <= 3'd0;
    end else begin
      stage_index <= stage_index + 3'd1;
    end
    if (ring_reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= ring_in_frame | (stage_valid & (stage_index != 3'd7));
    end
  end

  assign stage_head = stage_valid & (stage_index == 3'd0);
  assign stage_last = stage_valid & (stage_index == 3'd7);

  // --------------------------------------------------------------------------
  // Ring domain: forward or consume
  // --------------------------------------------------------------------------

  logic [1:0] ring_state;
  logic       tx_active;
  logic       forward_active;
  logic       next_is_request;
  logic       consume;
  logic       node_free;
  logic       forward_start;
  logic       capture_start;

  // The decision on byte 0 needs the opcode, so it is taken one cycle later
  // from the input pins while byte 0 waits in the input stage.
  assign next_is_request = !ring_in_data[7];
  assign consume         = next_is_request & (stage_data == 8'd0);
  assign node_free       = (ring_state == RING_IDLE) | (ring_state == RING_CAPTURE);
  assign forward_start   = stage_head & !consume & !tx_active;
  assign capture_start   = stage_head & consume & node_free;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      forward_active <= 1'b0;
    end else if (stage_head) begin
      forward_active <= forward_start;
    end else if (stage_last) begin
      forward_active <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Ring domain: request capture and decode
  // --------------------------------------------------------------------------

  logic [7:0]           request_opcode;
  logic [15:0]          request_address;
  logic [31:0]          request_data;
  logic                 request_write;
  logic [3:0]           request_target;
  logic [FLOW_BITS-1:0] request_flow;

  always_ff @(posedge ring_clk) begin
    if ((ring_state == RING_CAPTURE) & stage_valid) begin
      case (stage_index)
        3'd1: request_opcode <= stage_data;
        3'd2: request_address[15:8] <= stage_data;
        3'd3: request_address[7:0] <= stage_data;
        3'd4, 3'd5, 3'd6, 3'd7: request_data <= {request_data[23:0], stage_data};
        default: ;
      endcase
    end
  end

  logic                 opcode_read;
  logic                 opcode_write;
  logic                 address_plain;
  logic                 address_weight;
  logic                 address_context;
  logic                 address_errors;
  logic [3:0]           decoded_target;
  logic [FLOW_BITS-1:0] decoded_flow;
  logic                 decoded_context;
  logic                 decoded_writable;
  logic                 local_refuse;

  assign opcode_read      = (request_opcode == OPCODE_READ);
  assign opcode_write     = (request_opcode == OPCODE_WRITE);
  assign address_plain    = (request_address[15:5] == 11'd0) & (request_address[4:2] <= 3'd5) & (request_address[1:0] == 2'd0);
  assign address_weight   = (request_address[15:12] == 4'h1) & (request_address[1:0] == 2'd0);
  assign address_context  = (request_address[15:13] == 3'b001) & (request_address[1:0] == 2'd0);
  assign address_errors   = address_plain & (request_address[4:2] == TARGET_ERRORS[2:0]);
  assign decoded_context  = address_weight | address_context;
  assign decoded_writable = decoded_context | address_errors;

  always_comb begin
    if (address_weight) begin
      decoded_target = TARGET_WEIGHT;
      decoded_flow   = request_address[11:2];
    end else if (address_context) begin
      decoded_target = {2'b10, request_address[2], !request_address[2]};
      decoded_flow   = request_address[12:3];
    end else begin
      decoded_target = {1'b0, request_address[4:2]};
      decoded_flow   = request_address[12:3];
    end
  end

  // Map refusals, decided in the ring domain
  assign local_refuse = !(opcode_read | opcode_write)
                      | !(address_plain | decoded_context)
                      | (opcode_write & !decoded_writable);

  // --------------------------------------------------------------------------
  // Ring domain: request sequence
  // --------------------------------------------------------------------------

  logic        capture_end;
  logic        handshake_done;
  logic        handshake_abandon;
  logic        tx_start;
  logic        tx_end;
  logic [2:0]  tx_index;
  logic        core_refused;
  logic [31:0] core_rdata;

  assign capture_end       = (ring_state == RING_CAPTURE) & stage_last;
  assign handshake_done    = (ring_state == RING_HANDSHAKE) & ack_seen;
  assign handshake_abandon = (ring_state == RING_HANDSHAKE) & !handshake_done & core_reset_seen;
  assign tx_start          = (ring_state == RING_RESPOND) & !tx_active & !forward_active & !stage_head;
  assign tx_end            = tx_active & (tx_index == 3'd7);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_state <= RING_IDLE;
    end else if (capture_start) begin
      ring_state <= RING_CAPTURE;
    end else if (stage_head & (ring_state == RING_CAPTURE)) begin
      ring_state <= RING_IDLE;
    end else if (capture_end & local_refuse) begin
      ring_state <= RING_RESPOND;
    end else if (capture_end) begin
      ring_state <= RING_HANDSHAKE;
    end else if (handshake_done | handshake_abandon) begin
      ring_state <= RING_RESPOND;
    end else if (tx_end) begin
      ring_state <= RING_IDLE;
    end
  end

  // The acknowledge of the previous request is low again long before the
  // next one is captured (a response and a request frame in between), so the
  // request is raised without waiting for it.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_req <= 1'b0;
    end else if (handshake_done | handshake_abandon) begin
      ring_req <= 1'b0;
    end else if (ring_state == RING_HANDSHAKE) begin
      ring_req <= 1'b1;
    end
  end

  // Held request fields for the core
  always_ff @(posedge ring_clk) begin
    if (capture_end) begin
      request_write  <= opcode_write;
      request_target <= decoded_target;
      request_flow   <= decoded_flow;
    end
  end

  // --------------------------------------------------------------------------
  // Ring domain: response
  // --------------------------------------------------------------------------

  logic        response_refused;
  logic        response_has_read;
  logic [31:0] read_data;
  logic [7:0]  refusal_count;
  logic        errors_clear;
  logic [7:0]  response_opcode;
  logic [31:0] response_data;
  logic [7:0]  tx_byte;

  always_ff @(posedge ring_clk) begin
    if (capture_end) begin
      response_refused  <= local_refuse;
      response_has_read <= 1'b0;
    end
    if (handshake_done) begin
      response_refused  <= core_refused;
      response_has_read <= !request_write & !core_refused;
    end
    if (handshake_abandon) begin
      response_refused  <= 1'b1;
    end
  end

  // Read data is held by the core while its acknowledge is high
  always_ff @(posedge ring_clk) begin
    if (handshake_done) begin
      read_data <= core_rdata;
      if (request_target == TARGET_ERRORS) begin
        read_data[23:16] <= refusal_count;
      end
    end
  end

  // Refusal counter
  assign errors_clear = handshake_done & request_write & !core_refused & (request_target == TARGET_ERRORS);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      refusal_count <= 8'd0;
    end else if (tx_start & response_refused & (refusal_count != 8'hFF)) begin
      refusal_count <= refusal_count + 8'd1;
    end else if (errors_clear) begin
      refusal_count <= refusal_count & ~request_data[23:16];
    end
  end

  // Response frame
  assign response_opcode = request_opcode | (response_refused ? RESPONSE_REFUSED : RESPONSE_DONE);
  assign response_data   = response_has_read ? read_data : request_data;

  always_comb begin
    case (tx_index)
      3'd0: tx_byte = 8'd0;
      3'd1: tx_byte = response_opcode;
      3'd2: tx_byte = request_address[15:8];
      3'd3: tx_byte = request_address[7:0];
      3'd4: tx_byte = response_data[31:24];
      3'd5: tx_byte = response_data[23:16];
      3'd6: tx_byte = response_data[15:8];
      default: tx_byte = response_data[7:0];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      tx_active <= 1'b0;
    end else if (tx_start) begin
      tx_active <= 1'b1;
    end else if (tx_end) begin
      tx_active <= 1'b0;
    end
    if (tx_start) begin
      tx_index <= 3'd0;
    end else begin
      tx_index <= tx_index + 3'd1;
    end
  end

  // Ring output
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_data  <= 8'd0;
      ring_out_frame <= 1'b0;
    end else if (tx_active) begin
      ring_out_data  <= tx_byte;
      ring_out_frame <= (tx_index == 3'd0);
    end else if (forward_start) begin
      ring_out_data  <= next_is_request ? stage_data - 8'd1 : stage_data;
      ring_out_frame <= 1'b1;
    end else if (forward_active & stage_valid) begin
      ring_out_data  <= stage_data;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data  <= 8'd0;
      ring_out_frame <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Core domain: access sequence
  // --------------------------------------------------------------------------

  logic [1:0]           core_state;
  logic                 core_start;
  logic                 core_abandoned;
  logic                 core_write;
  logic [3:0]           core_target;
  logic [FLOW_BITS-1:0] core_flow;
  logic [31:0]          core_wdata;
  logic                 context_ready;

  assign core_start    = (core_state == CORE_IDLE) & req_seen & !ring_reset_seen;
  assign context_ready = core_target[3] & status_sweep_done;

  // The ring holds these fields from before it raises the request until the
  // acknowledge comes back, so they are taken once the request is seen.
  always_ff @(posedge clk) begin
    if (core_start) begin
      core_write  <= request_write;
      core_target <= request_target;
      core_flow   <= request_flow;
      core_wdata  <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_state     <= CORE_IDLE;
      core_ack       <= 1'b0;
      ring_ctx_valid <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (core_start) begin
            core_state <= CORE_SERVE;
          end
        end
        CORE_SERVE: begin
          if (context_ready) begin
            core_state     <= CORE_CONTEXT;
            ring_ctx_valid <= 1'b1;
          end else begin
            core_state <= CORE_ACK;
            core_ack   <= 1'b1;
          end
        end
        CORE_CONTEXT: begin
          if (ring_ctx_done) begin
            ring_ctx_valid <= 1'b0;
            if (core_abandoned) begin
              core_state <= CORE_IDLE;
            end else begin
              core_state <= CORE_ACK;
              core_ack   <= 1'b1;
            end
          end
        end
        default: begin
          if (!req_seen) begin
            core_state <= CORE_IDLE;
            core_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // A ring reset seen during a context access lets the access finish but
  // withholds its acknowledge, because the ring may already hold a new request.
  always_ff @(posedge clk) begin
    if (core_state == CORE_SERVE) begin
      core_abandoned <= 1'b0;
    end else if (core_state == CORE_CONTEXT) begin
      core_abandoned <= core_abandoned | ring_reset_seen;
    end
  end

  assign ring_ctx_write  = core_write;
  assign ring_ctx_select = core_target[1:0];
  assign ring_ctx_flow   = core_flow;
  assign ring_ctx_wdata  = core_wdata;

  // --------------------------------------------------------------------------
  // Core domain: registers
  // --------------------------------------------------------------------------

  logic [7:0]  parity_count;
  logic [7:0]  protocol_count;
  logic [31:0] register_value;
  logic [31:0] context_value;

  always_comb begin
    case (core_target[2:0])
      3'd0: register_value = ID_VALUE;
      3'd1: register_value = {4'd0, status_flow_count, 15'd0, status_sweep_done};
      3'd2: register_value = {16'd0, protocol_count, parity_count};
      3'd3: register_value = {{(32 - CREDIT_BITS){1'b0}}, status_credits};
      3'd4: register_value = {{(32 - VTIME_BITS){1'b0}}, status_vtime};
      3'd5: register_value = status_grant_count;
      default: register_value = 32'd0;
    endcase
  end

  assign context_value = (core_target[1:0] == 2'd0) ? {{(32 - RECIP_BITS){1'b0}}, ring_ctx_rdata[RECIP_BITS-1:0]} : ring_ctx_rdata;

  // Every request is refused until the sweep ends, plain registers included
  always_ff @(posedge clk) begin
    if (core_state == CORE_SERVE) begin
      core_rdata   <= register_value;
      core_refused <= !status_sweep_done;
    end else if ((core_state == CORE_CONTEXT) & ring_ctx_done) begin
      core_rdata   <= context_value;
    end
  end

  // --------------------------------------------------------------------------
  // Core domain: error counters
  // --------------------------------------------------------------------------

  logic       errors_write;
  logic [7:0] parity_kept;
  logic [7:0] protocol_kept;
  logic [8:0] parity_sum;
  logic [8:0] protocol_sum;

  // A clear and an error in the same cycle: the clear applies first
  assign errors_write  = (core_state == CORE_SERVE) & core_write & (core_target == TARGET_ERRORS) & status_sweep_done;
  assign parity_kept   = errors_write ? (parity_count & ~core_wdata[7:0]) : parity_count;
  assign protocol_kept = errors_write ? (protocol_count & ~core_wdata[15:8]) : protocol_count;
  assign parity_sum    = {1'b0, parity_kept} + {8'd0, error_parity};
  assign protocol_sum  = {1'b0, protocol_kept} + {8'd0, error_protocol[0]} + {8'd0, error_protocol[1]};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      parity_count   <= 8'd0;
      protocol_count <= 8'd0;
    end else begin
      parity_count   <= parity_sum[8] ? 8'hFF : parity_sum[7:0];
      protocol_count <= protocol_sum[8] ? 8'hFF : protocol_sum[7:0];
    end
  end

endmodule
