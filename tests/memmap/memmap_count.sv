// ----------------------------------------------------------------------------
// memmap_count.sv
// Macro accesses counted by slot cycle
// ----------------------------------------------------------------------------

module memmap_count (
  input logic clk,
  input logic read,
  input logic write
);

  longint reads [3];
  longint writes [3];
  longint sweep_reads;
  longint sweep_writes;
  longint unknown_phase;

  // The slot phase and the sweep are taken from the block's top, so that the
  // count follows the cycles that the RTL itself uses.
  always @(posedge clk) begin
    if (wfq_tb.dut.core_reset === 1'b0) begin
      if (wfq_tb.dut.u_flow_ctx.sweep_done !== 1'b1) begin
        sweep_reads  += (read === 1'b1);
        sweep_writes += (write === 1'b1);
      end else if (!$onehot(wfq_tb.dut.slot_phase) || $isunknown({read, write})) begin
        unknown_phase++;
      end else begin
        for (int cycle = 0; cycle < 3; cycle++) begin
          if (wfq_tb.dut.slot_phase[cycle]) begin
            reads[cycle]  += read;
            writes[cycle] += write;
          end
        end
      end
    end
  end

  final begin
    $display("MEMMAP %m reads %0d %0d %0d writes %0d %0d %0d sweep %0d %0d unknown %0d",
             reads[0], reads[1], reads[2], writes[0], writes[1], writes[2], sweep_reads, sweep_writes, unknown_phase);
  end

endmodule
