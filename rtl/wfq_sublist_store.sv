// ----------------------------------------------------------------------------
// wfq_sublist_store.sv
// Sublist store: twelve register files, one row each
// ----------------------------------------------------------------------------

module wfq_sublist_store
  import wfq_pkg::*;
#(
  localparam int MACROS = ROW_BITS / 64
) (
  input  logic                                clk,
  input  logic [MACROS-1:0]                   read_enable,
  input  logic [MACROS-1:0][ROW_PTR_BITS-1:0] read_address,
  output logic [ROW_BITS-1:0]                 read_data,
  input  logic                                write_enable,
  input  logic [ROW_PTR_BITS-1:0]             write_address,
  input  logic [ROW_BITS-1:0]                 write_data
);

  // Row bits are field-grouped: start tags in the low macros, then finish
  // tags, then flows, so macros 0 to 4 feed the decision's start compares.
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    wfq_sram_2p128x64 u_sram (
      .clk           (clk),
      .read_enable   (read_enable[macro]),
      .read_address  (read_address[macro]),
      .read_data     (read_data[64*macro +: 64]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*macro +: 64])
    );
  end

endmodule
