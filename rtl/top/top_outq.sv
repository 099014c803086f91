// Output queue

module top_outq #(
  parameter int WIDTH = 513,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic [DEPTH-1:0] filled,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]      entry [DEPTH];
  logic [DEPTH-1:0]      kept;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;
  logic [INDEX_BITS:0]   write_sum;
  logic [INDEX_BITS-1:0] write_index;
  logic                  pop;

  // Entries stay in place and a read index walks over them, so the port's ready reaches only the
  // index and the fill level, never the wide entry registers.
  assign pop = filled[0] & out_ready;
  assign out_valid = filled[0];
  assign out_data = entry[read_index];

  // Count the filled entries
  // The queue fills as a thermometer code.
  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + {{INDEX_BITS{1'b0}}, filled[i]};
    end
  end

  // Find the entry behind the last one
  assign write_sum = {1'b0, read_index} + count;
  assign write_index = (write_sum >= (INDEX_BITS + 1)'(DEPTH)) ? INDEX_BITS'(write_sum - (INDEX_BITS + 1)'(DEPTH))
                                                             : write_sum[INDEX_BITS-1:0];

  // Track the fill level
  assign kept = pop ? {1'b0, filled[DEPTH-1:1]} : filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (push) begin
      filled <= {kept[DEPTH-2:0], 1'b1};
    end else begin
      filled <= kept;
    end
  end

  // Advance the read index
  // An emptied queue keeps its index, so the port keeps its data while tvalid is low and the next
  // word is written where the port already points.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
    end else if (pop && (filled[1] || push)) begin
      read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
    end
  end

  // Write each word into the entry behind the last
  // The top bit (tlast) is reset, so that no control output is unknown before the first word.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && write_index == INDEX_BITS'(i)) begin
        entry[i][WIDTH-2:0] <= push_data[WIDTH-2:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry[i][WIDTH-1] <= 1'b0;
      end else if (push && write_index == INDEX_BITS'(i)) begin
        entry[i][WIDTH-1] <= push_data[WIDTH-1];
      end
    end
  end

endmodule
