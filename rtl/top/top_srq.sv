// Statistics reorder

module top_srq
  import tmc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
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
  logic [2:0]   beat_count [4];
  logic [223:0] assembled [4];
  logic [7:0]   write_pointer [4];
  logic [7:0]   read_pointer [4];
  logic [3:0]   word_ready;
  logic [3:0]   region_free;
  logic [3:0]   can_write;
  logic [3:0]   write_grant;
  logic         write_go;
  logic [1:0]   write_lane;
  logic         write_bank;
  logic [7:0]   write_addr;
  logic [255:0] write_word;
  logic         write_last;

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
  logic         inflight;
  logic         inflight_bank;
  logic         inflight_first;
  logic         inflight_last;
  logic [1:0]   inflight_lane;
  logic [2:0]   queue_filled;
  logic         queue_space;
  logic [255:0] read_word_data;
  logic [256:0] queue_word;

  // Banks
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [7:0]   bank_addr [2];
  logic [255:0] bank_rdata [2];

  // Read the oldest complete packet, one word a cycle
  // Up to three words wait in the output queue, counting the one in flight from the macro.
  assign queue_space = ~queue_filled[2] & ~(queue_filled[1] & inflight);
  assign packet_start = ~active & (done_count != 5'd0);
  assign read_go = active & queue_space;
  assign read_bank = active_pointer[0];
  assign read_addr = {active_lane, active_pointer[6:1]};
  assign done_pop = read_go & (read_word == 6'(STAT_WORDS - 1));

  // Collect beats into words
  for (genvar h = 0; h < 4; h++) begin : g_lane
    assign word_ready[h] = st_valid[h] & (beat_count[h] == 3'd7);
    assign region_free[h] = ((write_pointer[h] - read_pointer[h]) != 8'd128);
    assign can_write[h] = word_ready[h] & region_free[h]
                        & ~(read_go & (read_bank == write_pointer[h][0]));
    assign shift_load[h] = st_valid[h] & (beat_count[h] != 3'd7);
    assign st_ready[h] = (beat_count[h] != 3'd7) | write_grant[h];

    logic [223:0] beats_q;

    always_ff @(posedge shift_gclk[h]) begin
      beats_q <= {st_data[h], beats_q[223:32]};
    end

    assign assembled[h] = beats_q;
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
  assign write_word = {st_data[write_lane], assembled[write_lane]};
  assign write_last = st_last[write_lane];

  // Steer each bank
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_we[b] = write_go & (write_bank == 1'(b));
    assign bank_ce[b] = bank_we[b] | (read_go & (read_bank == 1'(b)));
    assign bank_addr[b] = bank_we[b] ? write_addr : read_addr;
  end

  tmc_sram_256x256 u_srq0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (write_word),
    .rdata   (bank_rdata[0])
  );

  tmc_sram_256x256 u_srq1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (write_word),
    .rdata   (bank_rdata[1])
  );

  // Advance pointers and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int h = 0; h < 4; h++) begin
        beat_count[h] <= 3'd0;
        write_pointer[h] <= 8'd0;
        read_pointer[h] <= 8'd0;
      end
      done_head <= 4'd0;
      done_tail <= 4'd0;
      done_count <= 5'd0;
      active <= 1'b0;
      active_lane <= 2'd0;
      active_pointer <= 7'd0;
      read_word <= 6'd0;
      inflight <= 1'b0;
    end else begin
      for (int h = 0; h < 4; h++) begin
        if (st_valid[h] & st_ready[h]) begin
          beat_count[h] <= beat_count[h] + 3'd1;
        end
        if (write_grant[h]) begin
          write_pointer[h] <= write_pointer[h] + 8'd1;
        end
      end
      if (packet_start) begin
        active <= 1'b1;
        active_lane <= done_lane[done_head];
        active_pointer <= read_pointer[done_lane[done_head]][6:0];
        done_head <= done_head + 4'd1;
      end else if (done_pop) begin
        active <= 1'b0;
      end
      if (read_go) begin
        read_pointer[active_lane] <= read_pointer[active_lane] + 8'd1;
        active_pointer <= active_pointer + 7'd1;
        read_word <= done_pop ? 6'd0 : read_word + 6'd1;
      end
      if (write_go & write_last) begin
        done_tail <= done_tail + 4'd1;
      end
      done_count <= done_count + {4'd0, write_go & write_last} - {4'd0, packet_start};
      inflight <= read_go;
    end
  end

  // Queue completed packets by lane
  always_ff @(posedge clk) begin
    if (write_go & write_last) begin
      done_lane[done_tail] <= write_lane;
    end
  end

  // Note the word in flight from the macro
  always_ff @(posedge clk) begin
    if (read_go) begin
      inflight_bank <= read_bank;
      inflight_first <= (read_word == 6'd0);
      inflight_last <= done_pop;
      inflight_lane <= active_lane;
    end
  end

  // Put the tile number into word 0
  always_comb begin
    read_word_data = bank_rdata[inflight_bank];
    if (inflight_first) begin
      read_word_data[67:66] = inflight_lane;
    end
  end

  assign queue_word = {inflight_last, read_word_data};

  top_outq #(
    .WIDTH (257),
    .DEPTH (3)
  ) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (inflight),
    .push_data (queue_word),
    .filled    (queue_filled),
    .out_valid (sts_tvalid),
    .out_ready (sts_tready),
    .out_data  ({sts_tlast, sts_tdata})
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
