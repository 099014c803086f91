// Skewed clock case

module skewed_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire [11:0] late_clk;
  wire first_qn;

  BUFx2_ASAP7_75t_R delay_0 (.A(clk), .Y(late_clk[0]));
  BUFx2_ASAP7_75t_R delay_1 (.A(late_clk[0]), .Y(late_clk[1]));
  BUFx2_ASAP7_75t_R delay_2 (.A(late_clk[1]), .Y(late_clk[2]));
  BUFx2_ASAP7_75t_R delay_3 (.A(late_clk[2]), .Y(late_clk[3]));
  BUFx2_ASAP7_75t_R delay_4 (.A(late_clk[3]), .Y(late_clk[4]));
  BUFx2_ASAP7_75t_R delay_5 (.A(late_clk[4]), .Y(late_clk[5]));
  BUFx2_ASAP7_75t_R delay_6 (.A(late_clk[5]), .Y(late_clk[6]));
  BUFx2_ASAP7_75t_R delay_7 (.A(late_clk[6]), .Y(late_clk[7]));
  BUFx2_ASAP7_75t_R delay_8 (.A(late_clk[7]), .Y(late_clk[8]));
  BUFx2_ASAP7_75t_R delay_9 (.A(late_clk[8]), .Y(late_clk[9]));
  BUFx2_ASAP7_75t_R delay_10 (.A(late_clk[9]), .Y(late_clk[10]));
  BUFx2_ASAP7_75t_R delay_11 (.A(late_clk[10]), .Y(late_clk[11]));
  DFFHQNx1_ASAP7_75t_R first_reg (.CLK(clk), .D(d), .QN(first_qn));
  DFFHQNx1_ASAP7_75t_R last_reg (.CLK(late_clk[11]), .D(first_qn), .QN(q));
endmodule

module skewed_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire in_qn;
  wire block_q;

  DFFHQNx1_ASAP7_75t_R in_reg (.CLK(clk), .D(d), .QN(in_qn));
  skewed_block u_block (.clk(clk), .d(in_qn), .q(block_q));
  DFFHQNx1_ASAP7_75t_R out_reg (.CLK(clk), .D(block_q), .QN(q));
endmodule
