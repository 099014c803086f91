// Record chain stage

module top_rec_stage (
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

  // Pass records west
  // Only one lane holds permissions at a time, so the two sources never meet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= up_valid | local_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= up_valid ? up_data : local_data;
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
