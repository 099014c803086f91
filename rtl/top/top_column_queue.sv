// Edge column entry queue

module top_column_queue #(
  parameter int WIDTH = 84
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       entry_gclk,
  output logic [1:0]       entry_load,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  input  logic             head_pop,
  output logic [WIDTH-1:0] head_data
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             accept;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] back_q;

  // Take an entry in every cycle that the queue had room at the last edge
  // in_ready is a register, because the lane samples it at its port.
  assign accept = in_valid & in_ready;
  assign count_next = count + {1'b0, accept} - {1'b0, head_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= (count_next != 2'd2);
    end
  end

  // Keep the oldest entry in the head register
  // The head feeds the compare stage without a select, and the back entry moves forward on a
  // pop. No entry arrives while both are full, because in_ready is then low.
  assign entry_load[0] = (accept & ((count == 2'd0) | ((count == 2'd1) & head_pop)))
                       | (head_pop & (count == 2'd2));
  assign entry_load[1] = accept & (count == 2'd1) & ~head_pop;

  always_ff @(posedge entry_gclk[0]) begin
    head_q <= (count == 2'd2) ? back_q : in_data;
  end

  always_ff @(posedge entry_gclk[1]) begin
    back_q <= in_data;
  end

  assign head_valid = (count != 2'd0);
  assign head_data = head_q;

endmodule
