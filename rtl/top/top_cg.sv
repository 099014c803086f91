// Top clock gates

module top_cg (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic [15:0] north_enable,
  input  logic [15:0] landing_enable,
  input  logic [3:0]  srq_enable,
  input  logic [11:0] edge_enable,
  output logic [15:0] north_gclk,
  output logic [15:0] landing_gclk,
  output logic [3:0]  srq_gclk,
  output logic [11:0] edge_gclk
);

  // Gate the north buffer entries
  for (genvar i = 0; i < 16; i++) begin : g_north
    tmc_cg u_cg (
      .clk     (core_clk),
      .enable  (north_enable[i]),
      .scan_en (scan_en),
      .gclk    (north_gclk[i])
    );
  end

  // Gate the landing buffer words
  for (genvar i = 0; i < 16; i++) begin : g_landing
    tmc_cg u_cg (
      .clk     (core_clk),
      .enable  (landing_enable[i]),
      .scan_en (scan_en),
      .gclk    (landing_gclk[i])
    );
  end

  // Gate the statistics word assemblers
  for (genvar i = 0; i < 4; i++) begin : g_srq
    tmc_cg u_cg (
      .clk     (core_clk),
      .enable  (srq_enable[i]),
      .scan_en (scan_en),
      .gclk    (srq_gclk[i])
    );
  end

  // Gate the edge column queue entries
  for (genvar i = 0; i < 12; i++) begin : g_edge
    tmc_cg u_cg (
      .clk     (core_clk),
      .enable  (edge_enable[i]),
      .scan_en (scan_en),
      .gclk    (edge_gclk[i])
    );
  end

endmodule
