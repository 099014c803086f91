// Lane stand-in for top scan runs

module tmc_lane (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         dec_tvalid,
  output logic         dec_tready,
  input  logic         dec_tlast,
  input  logic [255:0] dec_tdata,
  input  logic         smp_tvalid,
  output logic         smp_tready,
  input  logic         smp_tlast,
  input  logic [255:0] smp_tdata,
  input  logic         rec_grant,
  input  logic         rec_grant_row,
  output logic         rec_valid,
  output logic         rec_last,
  output logic [255:0] rec_data,
  output logic         st_valid,
  input  logic         st_ready,
  output logic         st_last,
  output logic [31:0]  st_data,
  output logic         edgel_valid,
  input  logic         edgel_ready,
  output logic         edgel_last,
  output logic [127:0] edgel_data,
  output logic         edger_valid,
  input  logic         edger_ready,
  output logic         edger_last,
  output logic [127:0] edger_data,
  input  logic         reg_in_valid,
  input  logic [47:0]  reg_in_data,
  output logic         reg_out_valid,
  output logic [47:0]  reg_out_data
);

  // One flop in each chain, so that the top's wiring of every lane chain shows as length 1
  always_ff @(posedge core_clk) begin
    if (scan_en) begin
      scan_out <= scan_in;
    end
  end

  assign dec_tready = 1'b0;
  assign smp_tready = 1'b0;
  assign rec_valid = 1'b0;
  assign rec_last = 1'b0;
  assign rec_data = '0;
  assign st_valid = 1'b0;
  assign st_last = 1'b0;
  assign st_data = '0;
  assign edgel_valid = 1'b0;
  assign edgel_last = 1'b0;
  assign edgel_data = '0;
  assign edger_valid = 1'b0;
  assign edger_last = 1'b0;
  assign edger_data = '0;
  assign reg_out_valid = 1'b0;
  assign reg_out_data = '0;

endmodule
