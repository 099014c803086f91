// Elastic pipeline stage

module top_pipe #(
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             advance;

  assign in_ready = ~spare_valid;
  assign advance = out_ready | ~out_valid;

  // Move data forward, parking one beat when the output stalls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= spare_valid | in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid & ~spare_valid) begin
      spare_valid <= 1'b1;
    end
  end

  // Load the data registers
  always_ff @(posedge clk) begin
    if (advance & spare_valid) begin
      out_data <= spare_data;
    end else if (advance & in_valid) begin
      out_data <= in_data;
    end
    if (~advance & in_valid & ~spare_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
