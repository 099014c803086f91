// SRAM wrapper, 256x128

module tmc_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [  7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Hold the macro idle during scan shift
  logic macro_ce;

  assign macro_ce = ce & ~scan_en;

  fakeram_256x128 u_mem (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
