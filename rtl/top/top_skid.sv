// North input buffer

module top_skid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic [1:0]   entry_gclk,
  output logic [1:0]   entry_load,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_last,
  input  logic [255:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [255:0] out_data
);

  logic         capture_valid;
  logic         capture_last;
  logic [255:0] capture_data;
  logic         ready_seen;
  logic         beat_present;
  logic [1:0]   count;
  logic [1:0]   count_if_ready;
  logic [1:0]   count_if_stall;
  logic         write_index;
  logic         read_index;
  logic         held;
  logic         read_index_if_ready;
  logic [3:0]   use_entry0;
  logic [3:0]   use_entry1;
  logic         push;
  logic [1:0]   entry_last;
  logic [255:0] entry_data [2];

  // Capture the port every cycle
  always_ff @(posedge clk) begin
    capture_valid <= in_valid;
    capture_last <= in_last;
    capture_data <= in_data;
  end

  // A beat was taken if tready was high when it was captured
  assign beat_present = capture_valid & ready_seen;

  // Serve parked beats before the captured one
  // The mux selects are registers of their own, one copy for each 64 bits, because the lane
  // pin leaves little of the cycle for a select tree.
  assign held = (count != 2'd0);
  assign out_valid = held | beat_present;
  assign out_last = use_entry0[0] ? entry_last[0] : (use_entry1[0] ? entry_last[1] : capture_last);

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    assign out_data[64*q +: 64] = use_entry0[q] ? entry_data[0][64*q +: 64]
                                : (use_entry1[q] ? entry_data[1][64*q +: 64] : capture_data[64*q +: 64]);
  end

  // Park the captured beat unless it passes straight on
  // The lane's tready arrives late, so the next state is worked out for both of its values and
  // tready only selects between them.
  assign push = beat_present & (held | ~out_ready);
  assign count_if_ready = count + {1'b0, beat_present & held} - {1'b0, held};
  assign count_if_stall = count + {1'b0, beat_present};
  assign read_index_if_ready = read_index ^ held;

  // Copy every captured beat into the entry at the write index
  // That entry is free whenever a beat is present, so the copy needs no term of the lane's
  // tready, which reaches the clock gates late. Only a push advances the write index.
  assign entry_load[0] = beat_present & ~write_index;
  assign entry_load[1] = beat_present & write_index;

  // Count parked beats and raise tready by credit
  // tready is a register and the port lands in another, so beats still arrive for two cycles
  // after tready falls, and the two entries take them. tready rises only while no beat is
  // parked and the lane was ready in the cycle before. A lane that takes a beat every second
  // cycle then paces the source in its own phase, and a CTU's last beat reaches the lane in the
  // cycle after the port instead of waiting behind a standing queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_index <= 1'b0;
      read_index <= 1'b0;
      ready_seen <= 1'b0;
      in_ready <= 1'b0;
      use_entry0 <= 4'd0;
      use_entry1 <= 4'd0;
    end else begin
      if (out_ready) begin
        count <= count_if_ready;
        read_index <= read_index_if_ready;
        use_entry0 <= {4{(count_if_ready != 2'd0) & ~read_index_if_ready}};
        use_entry1 <= {4{(count_if_ready != 2'd0) & read_index_if_ready}};
        in_ready <= (count_if_ready == 2'd0);
      end else begin
        count <= count_if_stall;
        use_entry0 <= {4{(count_if_stall != 2'd0) & ~read_index}};
        use_entry1 <= {4{(count_if_stall != 2'd0) & read_index}};
        in_ready <= 1'b0;
      end
      if (push) begin
        write_index <= ~write_index;
      end
      ready_seen <= in_ready;
    end

    // Drop tready at the second edge of a core reset, an edge ahead of the rest of the buffer
    if (!port_rst_n) begin
      in_ready <= 1'b0;
    end
  end

  // Park entries on gated clocks
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic         last_q;
    logic [255:0] data_q;

    always_ff @(posedge entry_gclk[i]) begin
      last_q <= capture_last;
      data_q <= capture_data;
    end

    assign entry_last[i] = last_q;
    assign entry_data[i] = data_q;
  end

endmodule
