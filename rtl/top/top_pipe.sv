// Statistics link stage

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

  logic             capture_valid;
  logic [WIDTH-1:0] capture_data;
  logic             ready_seen;
  logic             beat_present;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             write_index;
  logic             read_index;
  logic             read_index_next;
  logic             held;
  logic             use_entry0;
  logic             use_entry1;
  logic             push;
  logic             pop;
  logic [WIDTH-1:0] entry [2];

  // Capture the input every cycle
  // The source's valid and data come from far away, so they land in registers with no logic
  // ahead of them.
  always_ff @(posedge clk) begin
    capture_valid <= in_valid;
    capture_data <= in_data;
  end

  // A beat was taken if in_ready was high when it was captured
  assign beat_present = capture_valid & ready_seen;

  // Serve parked beats before the captured one
  assign held = (count != 2'd0);
  assign out_valid = held | beat_present;
  assign out_data = use_entry0 ? entry[0] : (use_entry1 ? entry[1] : capture_data);

  // Park the captured beat unless it passes straight on
  assign push = beat_present & (held | ~out_ready);
  assign pop = held & out_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign read_index_next = read_index ^ pop;

  // Raise in_ready by credit
  // in_ready is a register and the input lands in another, so beats still arrive for two
  // cycles after in_ready falls, and the two entries take them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_index <= 1'b0;
      read_index <= 1'b0;
      ready_seen <= 1'b0;
      in_ready <= 1'b0;
      use_entry0 <= 1'b0;
      use_entry1 <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_index <= ~write_index;
      end
      read_index <= read_index_next;
      use_entry0 <= (count_next != 2'd0) & ~read_index_next;
      use_entry1 <= (count_next != 2'd0) & read_index_next;
      ready_seen <= in_ready;
      in_ready <= (count_next == 2'd0) & out_ready;
    end
  end

  // Park beats
  // Every captured beat is copied into the free entry at the write index, and only a push
  // advances the index.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (beat_present & (write_index == 1'(i))) begin
        entry[i] <= capture_data;
      end
    end
  end

endmodule
