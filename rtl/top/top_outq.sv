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

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH:0]   kept;
  logic [DEPTH-1:0] target;
  logic             pop;

  assign pop = filled[0] & out_ready;
  assign out_valid = filled[0];
  assign out_data = entry[0];

  // Find what each entry holds after the pop
  // The queue is filled from entry 0 upwards, so filled reads as a thermometer code.
  assign kept = pop ? {2'b00, filled[DEPTH-1:1]} : {1'b0, filled};

  // Put a new word into the first free entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_target
    if (i == 0) begin : g_first
      assign target[i] = push & ~kept[0];
    end else begin : g_rest
      assign target[i] = push & kept[i-1] & ~kept[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      filled <= kept[DEPTH-1:0] | target;
    end
  end

  // Shift entries towards the port
  // An entry is loaded only with a live word, so the port keeps its data while tvalid is low.
  // The top bit (tlast) is reset, so that no control output is unknown before the first word.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (pop & filled[i+1]) begin
          entry[i][WIDTH-2:0] <= entry[i+1][WIDTH-2:0];
        end else if (target[i]) begin
          entry[i][WIDTH-2:0] <= push_data[WIDTH-2:0];
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry[i][WIDTH-1] <= 1'b0;
        end else if (pop & filled[i+1]) begin
          entry[i][WIDTH-1] <= entry[i+1][WIDTH-1];
        end else if (target[i]) begin
          entry[i][WIDTH-1] <= push_data[WIDTH-1];
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (target[i]) begin
          entry[i][WIDTH-2:0] <= push_data[WIDTH-2:0];
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry[i][WIDTH-1] <= 1'b0;
        end else if (target[i]) begin
          entry[i][WIDTH-1] <= push_data[WIDTH-1];
        end
      end
    end
  end

endmodule
