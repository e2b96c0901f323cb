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

  function automatic tag_t tag_max(input tag_t a, input tag_t b);
    return tag_le(a, b) ? b : a;
  endfunction

  function automatic tag_t tag_min(input tag_t a, input tag_t b);
    return tag_le(a, b) ? a : b;
  endfunction

endpackage
