// ----------------------------------------------------------------------------
// memmap_bind.sv
// Access counters bound to both macro wrappers
// ----------------------------------------------------------------------------

bind wfq_sram_sp256x32 memmap_count u_memmap_count (
  .clk   (clk),
  .read  (enable && !write_enable),
  .write (enable && write_enable)
);

bind wfq_sram_2p128x64 memmap_count u_memmap_count (
  .clk   (clk),
  .read  (read_enable),
  .write (write_enable)
);
