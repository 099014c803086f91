// Raster merge

module top_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic [15:0]  landing_gclk,
  output logic [15:0]  landing_load,
  input  logic         chain_valid,
  input  logic [255:0] chain_data,
  input  logic         lane0_valid,
  input  logic [255:0] lane0_data,
  output logic [3:0]   grant,
  output logic         grant_row,
  output logic         bs_request,
  output logic         bs_row,
  output logic [1:0]   bs_boundary,
  input  logic         bs_done,
  input  logic [63:0]  bs_data,
  output logic         mrg_tvalid,
  input  logic         mrg_tready,
  output logic         mrg_tlast,
  output logic [511:0] mrg_tdata,
  output logic         record_sent,
  output logic [4:0]   error_flags
);

  // Grant side
  logic [1:0]   grant_lane;
  logic         row_parity;
  logic [4:0]   granted;
  logic [4:0]   headers;
  logic         width_known;
  logic [3:0]   last_col;
  logic         row_closing;
  logic         early_handover;
  logic         handover;
  logic [1:0]   outstanding;
  logic [1:0]   occupied;
  logic         grant_go;

  // Landing side
  logic [3:0]   chain_select;
  logic         arrive;
  logic [255:0] arrive_data;
  logic         write_slot;
  logic [2:0]   write_word;
  logic         header_arrive;
  logic         record_end;
  logic [255:0] landing_word [16];

  // Slots
  logic [1:0]   slot_valid;
  logic [3:0]   slot_words [2];
  logic [1:0]   slot_lane [2];
  logic [1:0]   slot_row;
  logic [1:0]   slot_needs_bs;

  // Output side
  logic         read_slot;
  logic [1:0]   beat;
  logic [3:0]   words_needed;
  logic         bs_ready;
  logic [63:0]  cross_bs;
  logic         previous_error;
  logic         issue;
  logic         slot_done;
  logic [255:0] word_low;
  logic [255:0] word_high;
  logic [1:0]   queue_filled;
  logic         sent;
  logic         sent_last;
  logic         sent_error;
  logic [1:0]   sent_tile;
  logic [7:0]   sent_pic_num;
  logic [1:0]   out_beat;
  logic [7:0]   row_pic_num;

  // Grant records while the landing buffer has room
  // Until the lane's first header gives the tile width, a grant can overshoot the row. The lane
  // drops unused permissions after the row's last record, and the merge returns them then.
  assign grant_go = ~row_closing
                  & (({1'b0, occupied} + {1'b0, outstanding}) < 3'd2)
                  & (~width_known | (granted <= {1'b0, last_col}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 4'd0;
      grant_row <= 1'b0;
    end else begin
      grant <= grant_go ? (4'd1 << grant_lane) : 4'd0;
      grant_row <= row_parity;
    end
  end

  // Land words from the chain or from lane 0
  // The source is known from the granted lane, so the late lane 0 pins pass one multiplexer
  // whose select is a register. Each copy of the select drives 64 bits.
  assign arrive = chain_valid | lane0_valid;

  for (genvar q = 0; q < 4; q++) begin : g_arrive
    assign arrive_data[64*q +: 64] = chain_select[q] ? chain_data[64*q +: 64] : lane0_data[64*q +: 64];
  end

  assign header_arrive = arrive & (write_word == 3'd0);
  assign record_end = arrive & (write_word == 3'd7);

  // Hand the grant on during the row's last record
  // A grant for lane 2 or 3 goes out when word 4 of that record lands, three cycles before word
  // 7. It turns the select of a chain stage only after the last word has passed the stage, and
  // the new lane's first word lands seven cycles after word 7. Grants for lanes 1 and 0 wait
  // for word 7, because chain_select must turn at the record end.
  assign handover = row_closing & arrive & (early_handover ? (write_word == 3'd4) : (write_word == 3'd7));

  for (genvar i = 0; i < 16; i++) begin : g_word
    logic [255:0] word_q;

    assign landing_load[i] = arrive & (write_slot == 1'(i / 8)) & (write_word == 3'(i % 8));

    always_ff @(posedge landing_gclk[i]) begin
      word_q <= arrive_data;
    end

    assign landing_word[i] = word_q;
  end

  // Follow the frame order from the headers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_lane <= 2'd0;
      chain_select <= 4'd0;
      row_parity <= 1'b0;
      granted <= 5'd0;
      headers <= 5'd0;
      width_known <= 1'b0;
      last_col <= 4'd0;
      row_closing <= 1'b0;
      early_handover <= 1'b0;
      outstanding <= 2'd0;
      write_slot <= 1'b0;
      write_word <= 3'd0;
    end else begin
      if (arrive) begin
        write_word <= write_word + 3'd1;
      end
      if (record_end) begin
        write_slot <= ~write_slot;
      end
      if (handover) begin
        grant_lane <= grant_lane + 2'd1;
        early_handover <= (grant_lane == 2'd0) | (grant_lane == 2'd1);
        chain_select <= {4{grant_lane != 2'd3}};
        row_parity <= row_parity ^ (grant_lane == 2'd3);
        granted <= 5'd0;
        headers <= 5'd0;
        width_known <= 1'b0;
        row_closing <= 1'b0;
        outstanding <= 2'd0;
      end else begin
        if (grant_go) begin
          granted <= granted + 5'd1;
        end
        if (header_arrive) begin
          headers <= headers + 5'd1;
          width_known <= 1'b1;
          if (!width_known) begin
            last_col <= arrive_data[31:28];
          end
          if (arrive_data[27:24] == arrive_data[31:28]) begin
            row_closing <= 1'b1;
          end
        end
        outstanding <= outstanding + {1'b0, grant_go} - {1'b0, header_arrive};
      end
    end
  end

  // Describe each slot at its header
  // The last word of a record can land in the cycle that its last beat leaves, so the clear of
  // the word count wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'd0;
      slot_words[0] <= 4'd0;
      slot_words[1] <= 4'd0;
      occupied <= 2'd0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_done & (read_slot == 1'(s))) begin
          slot_words[s] <= 4'd0;
        end else if (arrive & (write_slot == 1'(s))) begin
          slot_words[s] <= slot_words[s] + 4'd1;
        end
        if (header_arrive & (write_slot == 1'(s))) begin
          slot_valid[s] <= 1'b1;
        end else if (slot_done & (read_slot == 1'(s))) begin
          slot_valid[s] <= 1'b0;
        end
      end
      occupied <= occupied + {1'b0, header_arrive} - {1'b0, slot_done};
    end
  end

  // Note the lane and the ctu_y parity that keys the boundary result
  always_ff @(posedge clk) begin
    if (header_arrive) begin
      slot_lane[write_slot] <= grant_lane;
      slot_row[write_slot] <= arrive_data[16];
      slot_needs_bs[write_slot] <= (grant_lane != 2'd0) & (headers == 5'd0);
    end
  end

  // Fetch the cross-tile strengths of a tile's first record in the row
  assign bs_request = slot_valid[read_slot] & slot_needs_bs[read_slot] & ~bs_ready;
  assign bs_row = slot_row[read_slot];
  assign bs_boundary = slot_lane[read_slot] - 2'd1;

  // Start a record once the beats after it are sure to follow without gaps
  // A record's words arrive on consecutive cycles, so the word after the last landed one is on
  // the chain in this cycle. A beat whose high word is that one takes it straight from the
  // chain, which lets the last beat leave with word 7 and saves a cycle of record latency.
  assign words_needed = (beat == 2'd0) ? 4'd4 : {1'b0, beat, 1'b1};
  assign issue = slot_valid[read_slot]
               & (slot_words[read_slot] >= words_needed)
               & (~slot_needs_bs[read_slot] | bs_ready)
               & ~queue_filled[1];
  assign slot_done = issue & (beat == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
      beat <= 2'd0;
      bs_ready <= 1'b0;
    end else begin
      if (issue) begin
        beat <= beat + 2'd1;
      end
      if (slot_done) begin
        read_slot <= ~read_slot;
        bs_ready <= 1'b0;
      end else if (bs_done) begin
        bs_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bs_done) begin
      cross_bs <= bs_data;
    end
  end

  // Remember whether the record before this one was malformed
  // The engine pairs the columns as they arrive, before the lanes have checked their CTUs. The
  // record ahead of a tile's first record in a row is the west tile's last one of that row, so
  // its error bit and the record's own clear the strengths of a boundary with a malformed side.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_error <= 1'b0;
    end else if (issue & (beat == 2'd0)) begin
      previous_error <= landing_word[{read_slot, 3'd0}][64];
    end
  end

  // Assemble the beat, adding the tile and the cross-tile strengths to word 0
  always_comb begin
    word_low = landing_word[{read_slot, beat, 1'b0}];
    word_high = landing_word[{read_slot, beat, 1'b1}];
    if (slot_words[read_slot] == {1'b0, beat, 1'b1}) begin
      word_high = arrive_data;
    end
    if (beat == 2'd0) begin
      word_low[67:66] = slot_lane[read_slot];
      if (slot_needs_bs[read_slot]) begin
        word_low[191:128] = (previous_error | word_low[64]) ? 64'd0 : cross_bs;
      end
    end
  end

  top_outq #(
    .WIDTH (513),
    .DEPTH (2)
  ) u_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .push       (issue),
    .push_data  ({beat == 2'd3, word_high, word_low}),
    .filled     (queue_filled),
    .out_valid  (mrg_tvalid),
    .out_ready  (mrg_tready),
    .out_data   ({mrg_tlast, mrg_tdata})
  );

  // Report records and errors as they leave
  // The transfer is registered first, with the fields of word 0 that the counters need, so the
  // port's ready drives one register here. Tile 0's records lead each CTU row, so every other
  // record of the row is compared with the pic_num that tile 0 sent last.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
    end else begin
      sent <= mrg_tvalid & mrg_tready;
    end
  end

  always_ff @(posedge clk) begin
    sent_last <= mrg_tlast;
    sent_error <= mrg_tdata[64];
    sent_tile <= mrg_tdata[67:66];
    sent_pic_num <= mrg_tdata[7:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_beat <= 2'd0;
      record_sent <= 1'b0;
      error_flags <= 5'd0;
      row_pic_num <= 8'd0;
    end else begin
      if (sent) begin
        out_beat <= out_beat + 2'd1;
      end
      record_sent <= sent & sent_last;
      error_flags <= 5'd0;
      if (sent & (out_beat == 2'd0)) begin
        error_flags[3:0] <= sent_error ? (4'd1 << sent_tile) : 4'd0;
        error_flags[4] <= (sent_tile != 2'd0) & (sent_pic_num != row_pic_num);
        if (sent_tile == 2'd0) begin
          row_pic_num <= sent_pic_num;
        end
      end
    end
  end

endmodule
