// ----------------------------------------------------------------------------
// wfq_pkg.sv
// Shared widths and tag arithmetic
// ----------------------------------------------------------------------------

package wfq_pkg;

  // Field widths
  localparam int FLOW_BITS      = 10;
  localparam int LENGTH_BITS    = 14;
  localparam int TAG_BITS       = 19;
  localparam int RECIP_BITS     = 12;
  localparam int VTIME_BITS     = 26;
  localparam int VTIME_FRACTION = 7;
  localparam int CREDIT_BITS    = 12;

  // Sublist store geometry
  localparam int ROW_ENTRIES    = 16;
  localparam int ROWS           = 128;
  localparam int ROW_PTR_BITS   = 7;
  localparam int ENTRY_BITS     = FLOW_BITS + 2 * TAG_BITS;
  localparam int ROW_BITS       = ROW_ENTRIES * ENTRY_BITS;

  // Flow context geometry
  localparam int CTX_BANKS      = 4;
  localparam int CTX_ROWS       = 256;
  localparam int CTX_HALF_BITS  = 32;
  localparam logic [RECIP_BITS-1:0] RESET_RECIP = 12'd4095;

  // Grant bookkeeping
  localparam int MAX_OUTSTANDING = 4;

  typedef logic [TAG_BITS-1:0] tag_t;

  // Modular compare: a is at or before b
  function automatic logic tag_le(input tag_t a, input tag_t b);
    tag_t difference;
    difference = b - a;
    return !difference[TAG_BITS-1];
  endfunction

  // Two finish tags can lie 2^18 or more apart, where tag_le turns. One of
  // such a pair is then less than 2^16 ahead of V and the other at least
  // 3 x 2^16 ahead, and the top three bits of each against those of V order
  // the pair. Every other pair is ordered as by tag_le. The borrow out of the
  // low bits arrives last, so it only selects between two early results.
  function automatic logic finish_le(input logic [2:0] vtime_top, input tag_t a, input tag_t b);
    logic [2:0] a_band;
    logic [2:0] b_band;
    logic       a_near;
    logic       a_far;
    logic       b_near;
    logic       b_far;
    logic       banded;
    logic       top_differs;
    logic       borrow;
    a_band      = a[TAG_BITS-1:TAG_BITS-3] - vtime_top;
    b_band      = b[TAG_BITS-1:TAG_BITS-3] - vtime_top;
    a_near      = (a_band == 3'd7) || (a_band <= 3'd1);
    a_far       = (a_band >= 3'd3) && (a_band <= 3'd5);
    b_near      = (b_band == 3'd7) || (b_band <= 3'd1);
    b_far       = (b_band >= 3'd3) && (b_band <= 3'd5);
    banded      = (a_near && b_far) || (a_far && b_near);
    top_differs = a[TAG_BITS-1] ^ b[TAG_BITS-1];
    borrow      = b[TAG_BITS-2:0] < a[TAG_BITS-2:0];
    if (borrow) begin
      return banded ? a_near : top_differs;
    end
    return banded ? a_near : !top_differs;
  endfunction

  function automatic tag_t tag_max(input tag_t a, input tag_t b);
    return tag_le(a, b) ? b : a;
  endfunction

  function automatic tag_t tag_min(input tag_t a, input tag_t b);
    return tag_le(a, b) ? a : b;
  endfunction

  // Order of four tags by their six pairwise compares, invalid tags last and
  // ties to the lower index: the first three places of the order
  typedef struct packed {
    logic [3:0] first;
    logic [3:0] second;
    logic [3:0] third;
  } order_t;

  function automatic order_t order_of_four(input logic [3:0] valid, input tag_t [3:0] tags);
    order_t     order;
    logic [3:0] ahead [4];
    logic [1:0] count;
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        if (j < k) begin
          ahead[j][k] = valid[j] && (!valid[k] || tag_le(tags[j], tags[k]));
        end else if (j > k) begin
          ahead[j][k] = valid[j] && (!valid[k] || !tag_le(tags[k], tags[j]));
        end else begin
          ahead[j][k] = 1'b0;
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      count = '0;
      for (int j = 0; j < 4; j++) begin
        count = count + {1'b0, ahead[j][k]};
      end
      order.first[k]  = valid[k] && (count == 2'd0);
      order.second[k] = valid[k] && (count == 2'd1);
      order.third[k]  = valid[k] && (count == 2'd2);
    end
    return order;
  endfunction

  function automatic tag_t pick_tag(input logic [3:0] pick, input tag_t [3:0] tags);
    tag_t picked;
    picked = '0;
    for (int i = 0; i < 4; i++) begin
      picked = picked | ({TAG_BITS{pick[i]}} & tags[i]);
    end
    return picked;
  endfunction

endpackage
