// ----------------------------------------------------------------------------
// wfq_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ----------------------------------------------------------------------------

module wfq_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic reset
);

  logic first_stage;

  // These two flops keep an asynchronous set and stay out of the scan chains,
  // because the scan flops of the library have no asynchronous input.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first_stage <= 1'b1;
      reset       <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      reset       <= first_stage;
    end
  end

endmodule
