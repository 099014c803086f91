// Statistics reorder

module top_srq
  import tmc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   shift_gclk,
  output logic [3:0]   shift_load,
  input  logic [3:0]   st_valid,
  output logic [3:0]   st_ready,
  input  logic [3:0]   st_last,
  input  logic [31:0]  st_data [4],
  output logic         sts_tvalid,
  input  logic         sts_tready,
  output logic         sts_tlast,
  output logic [255:0] sts_tdata,
  output logic         packet_sent
);

  // Word assembly, one region of 128 words for each lane
  logic [3:0]   take;
  logic [2:0]   beat_count [4];
  logic [2:0]   beat_count_next [4];
  logic [31:0]  beat [4];
  logic [3:0]   beat_last;
  logic [3:0]   beat_valid;
  logic [255:0] assembled [4];
  logic [3:0]   assembled_last;
  logic [3:0]   eighth;
  logic [3:0]   eighth_next;
  logic [3:0]   complete;
  logic [3:0]   busy_next;
  logic [255:0] word [4];
  logic [3:0]   word_last;
  logic [3:0]   word_full;
  logic [3:0]   word_full_next;
  logic [6:0]   write_pointer [4];
  logic [6:0]   read_pointer [4];
  logic [7:0]   region_count [4];
  logic [3:0]   region_full;
  logic [3:0]   can_write;
  logic [3:0]   write_grant;
  logic         write_go;
  logic [1:0]   write_lane;
  logic         write_bank;
  logic [7:0]   write_addr;
  logic         write_last;
  logic [255:0] write_word;

  // Completion order
  logic [1:0]   done_lane [16];
  logic [3:0]   done_head;
  logic [3:0]   done_tail;
  logic [4:0]   done_count;
  logic         done_pop;

  // Packet reader
  logic         active;
  logic [1:0]   active_lane;
  logic [6:0]   active_pointer;
  logic         packet_start;
  logic [5:0]   read_word;
  logic         read_go;
  logic         read_bank;
  logic [7:0]   read_addr;
  logic         fetch_valid;
  logic         fetch_bank;
  logic         fetch_first;
  logic         fetch_last;
  logic [1:0]   fetch_lane;
  logic         data_valid;
  logic         data_bank;
  logic         data_first;
  logic         data_last;
  logic [1:0]   data_lane;
  logic [1:0]   words_in_flight;
  logic [1:0]   queue_count;
  logic [2:0]   queue_filled;
  logic         queue_space;
  logic [255:0] read_word_data;
  logic [256:0] queue_word;

  // Bank controls, registered at the macro pins
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [7:0]   bank_addr [2];
  logic [255:0] bank_wdata;
  logic [255:0] bank_rdata [2];

  // Read the oldest complete packet, one word a cycle while the output queue has room
  // A word is read two cycles before it reaches the queue, so the words in flight count
  // against the queue's three entries as if the port took none meanwhile.
  assign queue_count = {1'b0, queue_filled[0]} + {1'b0, queue_filled[1]} + {1'b0, queue_filled[2]};
  assign words_in_flight = {1'b0, fetch_valid} + {1'b0, data_valid};
  assign queue_space = ({1'b0, queue_count} + {1'b0, words_in_flight}) < 3'd3;
  assign packet_start = ~active & (done_count != 5'd0);
  assign read_go = active & queue_space;
  assign read_bank = active_pointer[0];
  assign read_addr = {active_lane, active_pointer[6:1]};
  assign done_pop = read_go & (read_word == 6'(STAT_WORDS - 1));

  // Collect beats into words
  // Each beat first lands in a plain register, because the link's valid and data arrive from
  // far away. The beat shifts in on a gated clock in the next cycle, and two cycles after the
  // eighth beat the full word moves into the lane's word register. st_ready is a register. It
  // falls only when the next beat would be an eighth while an earlier word of the lane is still
  // on its way to the macro. The busy term leaves out this cycle's grant, which costs a cycle
  // of ready now and then and keeps the grant logic off the ready path.
  for (genvar h = 0; h < 4; h++) begin : g_lane
    assign take[h] = st_valid[h] & st_ready[h];
    assign beat_count_next[h] = beat_count[h] + {2'd0, take[h]};
    assign eighth_next[h] = take[h] & (beat_count[h] == 3'd7);
    assign shift_load[h] = beat_valid[h];
    assign word_full_next[h] = (word_full[h] & ~write_grant[h]) | complete[h];
    assign busy_next[h] = word_full[h] | complete[h] | eighth[h] | eighth_next[h];
    assign region_full[h] = region_count[h][7];
    assign can_write[h] = word_full[h] & ~region_full[h]
                        & ~(read_go & (read_bank == write_pointer[h][0]));

    logic [255:0] beats_q;

    always_ff @(posedge clk) begin
      beat[h] <= st_data[h];
      beat_last[h] <= st_last[h];
    end

    always_ff @(posedge shift_gclk[h]) begin
      beats_q <= {beat[h], beats_q[255:32]};
    end

    assign assembled[h] = beats_q;

    always_ff @(posedge clk) begin
      if (eighth[h]) begin
        assembled_last[h] <= beat_last[h];
      end
    end

    always_ff @(posedge clk) begin
      if (complete[h]) begin
        word[h] <= assembled[h];
        word_last[h] <= assembled_last[h];
      end
    end
  end

  // Grant one write a cycle, lowest lane first
  always_comb begin
    write_grant = 4'd0;
    write_lane = 2'd0;
    for (int h = 3; h >= 0; h--) begin
      if (can_write[h]) begin
        write_grant = 4'd1 << h;
        write_lane = 2'(h);
      end
    end
  end

  assign write_go = (can_write != 4'd0);
  assign write_bank = write_pointer[write_lane][0];
  assign write_addr = {write_lane, write_pointer[write_lane][6:1]};
  assign write_last = word_last[write_lane];

  // Select the granted word, zero when none is granted
  always_comb begin
    write_word = '0;
    for (int h = 0; h < 4; h++) begin
      if (write_grant[h]) begin
        write_word = write_word | word[h];
      end
    end
  end

  // Register every macro input
  // The macro clock arrives after the registers' and the macro needs 50 ps of hold, so the hold
  // buffers go on these register-to-pin paths, which have slack, and not on the grant logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= 2'd0;
      bank_we <= 2'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_we[b] <= write_go & (write_bank == 1'(b));
        bank_ce[b] <= (write_go & (write_bank == 1'(b))) | (read_go & (read_bank == 1'(b)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      bank_addr[b] <= (write_go & (write_bank == 1'(b))) ? write_addr : read_addr;
    end
    bank_wdata <= write_word;
  end

  tmc_sram_256x256 u_srq0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (bank_wdata),
    .rdata   (bank_rdata[0])
  );

  tmc_sram_256x256 u_srq1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (bank_wdata),
    .rdata   (bank_rdata[1])
  );

  // Advance pointers and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int h = 0; h < 4; h++) begin
        beat_count[h] <= 3'd0;
        write_pointer[h] <= 7'd0;
        read_pointer[h] <= 7'd0;
        region_count[h] <= 8'd0;
      end
      st_ready <= 4'd0;
      beat_valid <= 4'd0;
      eighth <= 4'd0;
      complete <= 4'd0;
      word_full <= 4'd0;
      done_head <= 4'd0;
      done_tail <= 4'd0;
      done_count <= 5'd0;
      active <= 1'b0;
      active_lane <= 2'd0;
      active_pointer <= 7'd0;
      read_word <= 6'd0;
    end else begin
      for (int h = 0; h < 4; h++) begin
        beat_count[h] <= beat_count_next[h];
        if (write_grant[h]) begin
          write_pointer[h] <= write_pointer[h] + 7'd1;
        end
        if (read_go & (active_lane == 2'(h))) begin
          read_pointer[h] <= read_pointer[h] + 7'd1;
        end
        region_count[h] <= region_count[h] + {7'd0, write_grant[h]}
                         - {7'd0, read_go & (active_lane == 2'(h))};
        st_ready[h] <= ~(busy_next[h] & (beat_count_next[h] == 3'd7));
      end
      beat_valid <= take;
      eighth <= eighth_next;
      complete <= eighth;
      word_full <= word_full_next;
      if (packet_start) begin
        active <= 1'b1;
        active_lane <= done_lane[done_head];
        active_pointer <= read_pointer[done_lane[done_head]];
        done_head <= done_head + 4'd1;
      end else if (done_pop) begin
        active <= 1'b0;
      end
      if (read_go) begin
        active_pointer <= active_pointer + 7'd1;
        read_word <= done_pop ? 6'd0 : read_word + 6'd1;
      end
      if (write_go & write_last) begin
        done_tail <= done_tail + 4'd1;
      end
      done_count <= done_count + {4'd0, write_go & write_last} - {4'd0, packet_start};
    end
  end

  // Queue completed packets by lane
  always_ff @(posedge clk) begin
    if (write_go & write_last) begin
      done_lane[done_tail] <= write_lane;
    end
  end

  // Follow each word read through the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      fetch_valid <= read_go;
      data_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= read_bank;
    fetch_first <= (read_word == 6'd0);
    fetch_last <= done_pop;
    fetch_lane <= active_lane;
    data_bank <= fetch_bank;
    data_first <= fetch_first;
    data_last <= fetch_last;
    data_lane <= fetch_lane;
  end

  // Put the tile number into word 0
  always_comb begin
    read_word_data = bank_rdata[data_bank];
    if (data_first) begin
      read_word_data[67:66] = data_lane;
    end
  end

  assign queue_word = {data_last, read_word_data};

  top_outq #(
    .WIDTH (257),
    .DEPTH (3)
  ) u_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .push       (data_valid),
    .push_data  (queue_word),
    .filled     (queue_filled),
    .out_valid  (sts_tvalid),
    .out_ready  (sts_tready),
    .out_data   ({sts_tlast, sts_tdata})
  );

  // Count packets on the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_sent <= 1'b0;
    end else begin
      packet_sent <= sts_tvalid & sts_tready & sts_tlast;
    end
  end

endmodule
