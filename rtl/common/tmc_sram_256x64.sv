// SRAM wrapper, 256x64

module tmc_sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [  7:0] addr,
  input  logic [ 63:0] wdata,
  output logic [ 63:0] rdata
);

  // Hold the macro idle during scan shift
  logic macro_ce;

  assign macro_ce = ce & ~scan_en;

  fakeram_256x64 u_mem (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
