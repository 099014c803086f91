// SRAM wrapper, 64x256

module tmc_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [  5:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // Hold the macro idle during scan shift
  logic macro_ce;

  assign macro_ce = ce & ~scan_en;

  fakeram7_64x256 u_mem (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
