// Record chain stage

module top_rec_stage #(
  parameter int LOCAL_LANE = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         up_valid,
  input  logic [255:0] up_data,
  input  logic         local_valid,
  input  logic [255:0] local_data,
  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic [3:0]   grant_in,
  input  logic         grant_row_in,
  output logic [3:0]   grant_out,
  output logic         grant_row_out
);

  logic       grant_up;
  logic       grant_local;
  logic [3:0] select_up;

  // Steer the data by the lane that holds the grants
  // Only one lane holds permissions at a time, and the merge grants the next lane only so late
  // in the current lane's last record that its last word has passed this stage when the first
  // grant arrives. A select register set by the grants passing east therefore tells the two
  // sources apart before the first word arrives, and the late lane pins reach the data
  // registers through one multiplexer. Each copy of the select drives 64 bits.
  assign grant_up = (grant_in[3:LOCAL_LANE+1] != '0);
  assign grant_local = grant_in[LOCAL_LANE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_up <= 4'd0;
    end else if (grant_up) begin
      select_up <= 4'hf;
    end else if (grant_local) begin
      select_up <= 4'h0;
    end
  end

  // Pass records west
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= up_valid | local_valid;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    always_ff @(posedge clk) begin
      out_data[64*q +: 64] <= select_up[q] ? up_data[64*q +: 64] : local_data[64*q +: 64];
    end
  end

  // Pass grants east
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_out <= 4'd0;
      grant_row_out <= 1'b0;
    end else begin
      grant_out <= grant_in;
      grant_row_out <= grant_row_in;
    end
  end

endmodule
