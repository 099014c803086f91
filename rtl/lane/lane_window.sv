// Classification window

module lane_window (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         cg_enable,

  input  logic         px_valid,
  output logic         px_ready,
  input  logic [239:0] px_data,
  input  logic         px_first,
  input  logic         px_last,
  input  logic [3:0]   px_width8,
  input  logic [3:0]   px_height8,
  input  logic         px_left_avail,
  input  logic         px_top_avail,

  input  logic         packet_done,

  output logic         luma_slot,
  output logic         luma_valid,
  output logic         luma_parity,
  output logic [5:0]   luma_y,
  output logic [2:0]   luma_b,
  output logic [3:0]   luma_width8,
  output logic [3:0]   luma_height8,
  output logic         luma_first,
  output logic         luma_last,
  output logic         luma_at_left,
  output logic         luma_at_right,
  output logic         luma_at_top,
  output logic         luma_at_bottom,
  output logic         luma_left_avail,
  output logic         luma_top_avail,
  output logic [139:0] luma_up,
  output logic [139:0] luma_mid,
  output logic [139:0] luma_down,
  output logic [79:0]  luma_orig,

  output logic         above_valid,
  output logic         above_parity,
  output logic [5:0]   above_y,
  output logic [2:0]   above_b,
  output logic         above_last_b,
  output logic         above_last_row,
  output logic [3:0]   above_width8,
  output logic [3:0]   above_height8,

  output logic         chroma_valid,
  output logic         chroma_parity,
  output logic         chroma_first,
  output logic         chroma_last,
  output logic         chroma_at_left,
  output logic         chroma_at_right,
  output logic         chroma_at_top,
  output logic         chroma_at_bottom,
  output logic         chroma_left_avail,
  output logic         chroma_top_avail,
  output logic [79:0]  chroma_up,
  output logic [79:0]  chroma_mid,
  output logic [79:0]  chroma_down,
  output logic [39:0]  chroma_orig
);

  function automatic logic [2:0] last_index(input logic [3:0] count8);
    return 3'(count8 - 4'd1);
  endfunction

  // Register the input beat
  logic         s0_valid;
  logic         s0_waits_start;
  logic [239:0] s0_data;
  logic         s0_first;
  logic         s0_last;
  logic [3:0]   s0_width8;
  logic [3:0]   s0_height8;
  logic         s0_left;
  logic         s0_top;

  logic         start_ok;
  logic         start_ok_next;
  logic         beat_issue;
  logic         bubble_issue;
  logic         issue;
  logic [4:0]   tail_count;
  logic [3:0]   tail_width8;
  logic [1:0]   in_flight;
  logic         ctu_open;
  logic [4:0]   tail_count_next;
  logic [3:0]   tail_width8_next;
  logic [1:0]   in_flight_next;
  logic [3:0]   s0_width8_next;

  // Admit a new CTU only while at most one earlier CTU still owns statistics, and let it
  // overlap the previous tail only when both have the same width, because the delay lines
  // are one row long. Bubbles finish a tail only between CTUs, since a bubble inside a CTU
  // would break its raster.
  assign beat_issue = s0_valid && (!s0_first || start_ok);
  assign bubble_issue = !beat_issue && !ctu_open && (tail_count != 5'd0);
  assign issue = beat_issue || bubble_issue;
  assign px_ready = !s0_waits_start || start_ok;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s0_valid <= 1'b0;
      s0_waits_start <= 1'b0;
    end else if (px_ready) begin
      s0_valid <= px_valid;
      s0_waits_start <= px_valid && px_first;
    end
  end

  always_ff @(posedge core_clk) begin
    if (px_ready && px_valid) begin
      s0_data <= px_data;
      s0_first <= px_first;
      s0_last <= px_last;
      s0_width8 <= px_width8;
      s0_height8 <= px_height8;
      s0_left <= px_left_avail;
      s0_top <= px_top_avail;
    end
  end

  // Locate the beat in its CTU
  logic [5:0] issue_y;
  logic [2:0] issue_b;
  logic [5:0] beat_y;
  logic [2:0] beat_b;
  logic [5:0] beat_last_row;
  logic       beat_last_b;
  logic [5:0] next_y;
  logic [2:0] next_b;

  assign beat_y = s0_first ? 6'd0 : issue_y;
  assign beat_b = s0_first ? 3'd0 : issue_b;
  assign beat_last_row = {last_index(s0_height8), 3'b111};
  assign beat_last_b = (beat_b == last_index(s0_width8));

  always_comb begin
    if (beat_last_b) begin
      next_b = 3'd0;
      next_y = beat_y + 6'd1;
    end else begin
      next_b = beat_b + 3'd1;
      next_y = beat_y;
    end
  end

  // Follow the CTU sequence
  logic       cur_parity;
  logic [3:0] cur_column;
  logic       cur_lb_select;
  logic       beat_parity;
  logic [3:0] beat_column;
  logic       beat_lb_select;

  assign beat_parity = s0_first ? ~cur_parity : cur_parity;
  assign beat_column = s0_first ? (s0_left ? cur_column + 4'd1 : 4'd0) : cur_column;
  assign beat_lb_select = s0_first ? (s0_left ? cur_lb_select : ~cur_lb_select) : cur_lb_select;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issue_y <= 6'd0;
      issue_b <= 3'd0;
      cur_parity <= 1'b0;
      cur_column <= 4'd0;
      cur_lb_select <= 1'b0;
      tail_count <= 5'd0;
      tail_width8 <= 4'd0;
      in_flight <= 2'd0;
      ctu_open <= 1'b0;
      start_ok <= 1'b1;
    end else begin
      if (beat_issue) begin
        issue_y <= next_y;
        issue_b <= next_b;
        ctu_open <= !s0_last;
      end

      if (beat_issue && s0_first) begin
        cur_parity <= beat_parity;
        cur_column <= beat_column;
        cur_lb_select <= beat_lb_select;
      end

      tail_count <= tail_count_next;
      tail_width8 <= tail_width8_next;
      in_flight <= in_flight_next;
      start_ok <= start_ok_next;
    end
  end

  // Count the pushes that the last CTU still needs, and the CTUs between first beat and packet
  always_comb begin
    tail_count_next = tail_count;
    tail_width8_next = tail_width8;
    if (beat_issue && s0_last) begin
      tail_count_next = {s0_width8, 1'b1};
      tail_width8_next = s0_width8;
    end else if (issue && (tail_count != 5'd0)) begin
      tail_count_next = tail_count - 5'd1;
    end

    case ({beat_issue && s0_first, packet_done})
      2'b10: in_flight_next = in_flight + 2'd1;
      2'b01: in_flight_next = in_flight - 2'd1;
      default: in_flight_next = in_flight;
    endcase
  end

  // Decide a cycle ahead whether a first beat may issue, to keep px_ready shallow
  assign s0_width8_next = (px_ready && px_valid) ? px_width8 : s0_width8;
  assign start_ok_next = (in_flight_next != 2'd2)
    && ((tail_count_next == 5'd0) || (tail_width8_next == s0_width8_next));

  // Access the line buffer
  // Each CTU column has 16 words: word {column, 0, b} holds luma row 63 and chroma beat
  // 8 + b of chroma row 31, word {column, 1, b} holds chroma beat b of chroma row 31.
  // Rows H-2 and H-1 write the buffer of their CTU row, rows 0 and 1 read the other one.
  logic         lb_read;
  logic         lb_write;
  logic [7:0]   lb_addr;
  logic [127:0] lb_wdata;
  logic [127:0] lb_rdata0;
  logic [127:0] lb_rdata1;
  logic [127:0] lb_rdata;

  assign lb_read = beat_issue && s0_top && (beat_y[5:1] == 5'd0);
  assign lb_write = beat_issue && (beat_y[5:1] == beat_last_row[5:1]);
  assign lb_addr = {beat_column, ~beat_y[0], beat_b};
  assign lb_wdata = {8'd0, s0_data[199:160], s0_data[79:0]};

  tmc_sram_256x128 u_lb0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      ((lb_read && beat_lb_select) || (lb_write && !beat_lb_select)),
    .we      (lb_write && !beat_lb_select),
    .addr    (lb_addr),
    .wdata   (lb_wdata),
    .rdata   (lb_rdata0)
  );

  tmc_sram_256x128 u_lb1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      ((lb_read && !beat_lb_select) || (lb_write && beat_lb_select)),
    .we      (lb_write && beat_lb_select),
    .addr    (lb_addr),
    .wdata   (lb_wdata),
    .rdata   (lb_rdata1)
  );

  // Stage the push
  logic        s1_valid;
  logic        s1_beat;
  logic        s1_fresh;
  logic [79:0] s1_luma_r;
  logic [79:0] s1_luma_o;
  logic [39:0] s1_chroma_r;
  logic [39:0] s1_chroma_o;
  logic [14:0] s1_tag;
  logic [5:0]  s1_y;
  logic [2:0]  s1_b;
  logic [3:0]  s1_width8;
  logic [3:0]  s1_height8;
  logic        s1_first;
  logic        s1_top;
  logic        s1_last_b;
  logic        s1_read_lb1;
  logic        push;

  assign push = s1_valid;

  // Gate the datapath clock
  logic gclk;

  tmc_cg u_cg (
    .clk     (core_clk),
    .enable  (~cg_enable | s0_valid | s1_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
      s1_beat <= 1'b0;
      s1_fresh <= 1'b0;
    end else begin
      s1_valid <= issue;
      s1_beat <= beat_issue;
      s1_fresh <= beat_issue && s0_first && (tail_count == 5'd0);
    end
  end

  // Tag each beat: parity, y, b, last beat of the row, last row, last two rows, left, top
  always_ff @(posedge gclk) begin
    if (beat_issue) begin
      s1_luma_r <= s0_data[79:0];
      s1_luma_o <= s0_data[159:80];
      s1_chroma_r <= s0_data[199:160];
      s1_chroma_o <= s0_data[239:200];
      s1_tag <= {
        beat_parity, beat_y, beat_b, beat_last_b, beat_y == beat_last_row,
        beat_y[5:1] == beat_last_row[5:1], s0_left, s0_top
      };
      s1_y <= beat_y;
      s1_b <= beat_b;
      s1_width8 <= s0_width8;
      s1_height8 <= s0_height8;
      s1_first <= s0_first;
      s1_top <= s0_top;
      s1_last_b <= beat_last_b;
      s1_read_lb1 <= !beat_lb_select;
    end
  end

  // Select the buffer read; its data lands in window registers before any compare
  assign lb_rdata = s1_read_lb1 ? lb_rdata1 : lb_rdata0;

  // Keep CTU sizes by parity
  logic [3:0] param_width8 [2];
  logic [3:0] param_height8 [2];

  always_ff @(posedge gclk) begin
    if (beat_issue && s0_first) begin
      param_width8[beat_parity] <= s0_width8;
      param_height8[beat_parity] <= s0_height8;
    end
  end

  // Step the delay line slots
  // The delay lines are circular: every push writes the slot under the pointer, and the row
  // above sits W/8 slots back (2W/8 for chroma).
  logic [2:0] write_slot;
  logic [2:0] read_slot;
  logic [3:0] chroma_write_slot;
  logic [3:0] chroma_read_slot;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_slot <= 3'd0;
      read_slot <= 3'd0;
      chroma_write_slot <= 4'd0;
      chroma_read_slot <= 4'd0;
    end else if (push) begin
      write_slot <= write_slot + 3'd1;
      chroma_write_slot <= chroma_write_slot + 4'd1;
      if (s1_beat && s1_first) begin
        read_slot <= write_slot + 3'd1 - s1_width8[2:0];
        chroma_read_slot <= chroma_write_slot + 4'd1 - {s1_width8[2:0], 1'b0};
      end else begin
        read_slot <= read_slot + 3'd1;
        chroma_read_slot <= chroma_read_slot + 4'd1;
      end
    end
  end

  // Delay luma by one and two rows
  logic [79:0] d1_r [8];
  logic [79:0] d1_o [8];
  logic [79:0] d2_r [8];
  logic        d1_valid [8];
  logic [14:0] d1_tag [8];
  logic        d2_valid [8];
  logic [14:0] d2_tag [8];

  // Delay chroma by one and two chroma rows
  logic [39:0] cd1_r [16];
  logic [39:0] cd1_o [16];
  logic [39:0] cd2_r [16];
  logic        cd1_valid [16];
  logic [14:0] cd1_tag [16];
  logic [39:0] cd2_in;

  assign cd2_in = (s1_beat && s1_top && (s1_y[5:1] == 5'd0)) ? lb_rdata[119:80] : cd1_r[chroma_read_slot];

  always_ff @(posedge gclk) begin
    if (push) begin
      d1_r[write_slot] <= s1_luma_r;
      d1_o[write_slot] <= s1_luma_o;
      d1_tag[write_slot] <= s1_tag;
      d2_r[write_slot] <= d1_r[read_slot];
      d2_tag[write_slot] <= d1_tag[read_slot];
      cd1_r[chroma_write_slot] <= s1_chroma_r;
      cd1_o[chroma_write_slot] <= s1_chroma_o;
      cd1_tag[chroma_write_slot] <= s1_tag;
      cd2_r[chroma_write_slot] <= cd2_in;
    end
  end

  // Clear the tags of the old rows when a CTU starts without overlap, so that a longer
  // delay line cannot pick up beats left over from a narrower CTU.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int k = 0; k < 8; k++) begin
        d1_valid[k] <= 1'b0;
        d2_valid[k] <= 1'b0;
      end
      for (int k = 0; k < 16; k++) begin
        cd1_valid[k] <= 1'b0;
      end
    end else if (push) begin
      for (int k = 0; k < 8; k++) begin
        if (3'(k) == write_slot) begin
          d1_valid[k] <= s1_beat;
          d2_valid[k] <= d1_valid[read_slot] && !s1_fresh;
        end else if (s1_fresh) begin
          d1_valid[k] <= 1'b0;
          d2_valid[k] <= 1'b0;
        end
      end
      for (int k = 0; k < 16; k++) begin
        if (4'(k) == chroma_write_slot) begin
          cd1_valid[k] <= s1_beat;
        end else if (s1_fresh) begin
          cd1_valid[k] <= 1'b0;
        end
      end
    end
  end

  // Read the luma centre row
  logic       m_valid;
  logic       m_parity;
  logic [5:0] m_y;
  logic [2:0] m_b;
  logic       m_last_b;
  logic       m_last_row;
  logic       m_last_pair;
  logic       m_left;
  logic       m_top;
  logic       m_at_left;
  logic       m_at_top;
  logic       up_valid;

  assign m_valid = d1_valid[read_slot] && !s1_fresh;
  assign {m_parity, m_y, m_b, m_last_b, m_last_row, m_last_pair, m_left, m_top} = d1_tag[read_slot];
  assign m_at_left = (m_b == 3'd0);
  assign m_at_top = (m_y == 6'd0);
  assign up_valid = d2_valid[read_slot] && !s1_fresh;

  // Read the chroma centre row
  logic       cm_valid;
  logic       cm_parity;
  logic [5:0] cm_y;
  logic [2:0] cm_b;
  logic       cm_last_b;
  logic       cm_last_row;
  logic       cm_last_pair;
  logic       cm_left;
  logic       cm_top;
  logic       cm_at_left;
  logic       cm_at_top;

  assign cm_valid = cd1_valid[chroma_read_slot] && !s1_fresh;
  assign {cm_parity, cm_y, cm_b, cm_last_b, cm_last_row, cm_last_pair, cm_left, cm_top} = cd1_tag[chroma_read_slot];
  assign cm_at_left = !cm_y[0] && (cm_b == 3'd0);
  assign cm_at_top = (cm_y[5:1] == 5'd0);

  // Store the previous CTU's left columns
  // Every row end shifts its last samples in, so the previous CTU's row r sits H-1 shifts
  // deep when the current CTU reaches row r-1, whatever the width of either CTU. Rows are
  // read only while the centre and the newest beat belong to one CTU, so the newest beat's
  // height selects the depth.
  logic [29:0] luma_store [65];
  logic [19:0] chroma_store [33];
  logic [29:0] luma_store_h;
  logic [29:0] luma_store_h1;
  logic [19:0] chroma_store_h;
  logic [19:0] chroma_store_h1;

  always_ff @(posedge gclk) begin
    if (push && s1_beat && s1_last_b) begin
      luma_store[0] <= s1_luma_r[79:50];
      for (int k = 1; k < 65; k++) begin
        luma_store[k] <= luma_store[k-1];
      end
    end
    if (push && s1_beat && s1_last_b && s1_y[0]) begin
      chroma_store[0] <= {s1_chroma_r[39:30], s1_chroma_r[19:10]};
      for (int k = 1; k < 33; k++) begin
        chroma_store[k] <= chroma_store[k-1];
      end
    end
  end

  always_comb begin
    luma_store_h = luma_store[64];
    luma_store_h1 = luma_store[63];
    chroma_store_h = chroma_store[32];
    chroma_store_h1 = chroma_store[31];
    for (int k = 1; k < 8; k++) begin
      if (s1_height8 == 4'(k)) begin
        luma_store_h = luma_store[8 * k];
        luma_store_h1 = luma_store[8 * k - 1];
        chroma_store_h = chroma_store[4 * k];
        chroma_store_h1 = chroma_store[4 * k - 1];
      end
    end
  end

  // Keep the corner above the left columns
  logic [49:0] corner_next;
  logic [49:0] corner_cur;

  always_ff @(posedge gclk) begin
    if (push && s1_beat && s1_top && (s1_y == 6'd1) && (s1_b == 3'd7)) begin
      corner_next <= {lb_rdata[119:110], lb_rdata[99:90], lb_rdata[79:50]};
    end
    if (push && s1_beat && s1_first) begin
      corner_cur <= corner_next;
    end
  end

  // Chain the left columns of three rows
  logic [29:0] left_n;
  logic [29:0] left_m;
  logic [29:0] left_o;
  logic [19:0] chroma_left_n;
  logic [19:0] chroma_left_m;
  logic [19:0] chroma_left_o;

  always_ff @(posedge gclk) begin
    if (push && m_valid && m_at_left) begin
      if (m_at_top) begin
        left_o <= corner_cur[29:0];
        left_m <= luma_store_h;
      end else begin
        left_o <= left_m;
        left_m <= left_n;
      end
      left_n <= luma_store_h1;
    end
    if (push && cm_valid && cm_at_left) begin
      if (cm_at_top) begin
        chroma_left_o <= corner_cur[49:30];
        chroma_left_m <= chroma_store_h;
      end else begin
        chroma_left_o <= chroma_left_m;
        chroma_left_m <= chroma_left_n;
      end
      chroma_left_n <= chroma_store_h1;
    end
  end

  // Shift the luma columns
  // col2 is the newest, col1 the centre, col0 and right3 the three samples either side of it.
  // Rows and columns outside the available region are padded here with the nearest
  // available sample, which the edge statistics mask anyway.
  logic [79:0] new_n;
  logic [79:0] new_m;
  logic [79:0] new_o;
  logic [79:0] col2_n;
  logic [79:0] col2_m;
  logic [79:0] col2_mo;
  logic [79:0] col2_o;
  logic [79:0] col1_n;
  logic [79:0] col1_m;
  logic [79:0] col1_mo;
  logic [79:0] col1_o;
  logic [29:0] col0_n;
  logic [29:0] col0_m;
  logic [29:0] col0_o;
  logic [29:0] right3_n;
  logic [29:0] right3_m;
  logic [29:0] right3_o;

  assign new_m = d1_r[read_slot];
  assign new_n = m_last_row ? d1_r[read_slot] : s1_luma_r;
  assign new_o = (m_at_top && !m_top) ? d1_r[read_slot]
    : (s1_beat && s1_top && (s1_y == 6'd1)) ? lb_rdata[79:0] : d2_r[read_slot];

  logic        col2_valid;
  logic        col1_valid;
  logic        col2_up_valid;
  logic        col1_up_valid;
  logic [17:0] col2_tag;
  logic [17:0] col1_tag;
  logic [3:0]  col1_width8;
  logic [3:0]  col1_height8;
  logic [11:0] col2_up_tag;
  logic [11:0] col1_up_tag;
  logic [3:0]  col1_up_width8;
  logic [3:0]  col1_up_height8;
  logic [17:0] new_tag;
  logic [29:0] left_pad_n;
  logic [29:0] left_pad_m;
  logic [29:0] left_pad_o;

  // Flag the centre: parity, y, b, first, last, at left, at right, at top, at bottom, left, top
  assign new_tag = {
    m_parity, m_y, m_b,
    m_at_top && m_at_left, m_last_row && m_last_b,
    m_at_left, m_last_b, m_at_top, m_last_row,
    m_left, m_top
  };

  // Pad the left samples with the centre's first one without a left CTU
  always_comb begin
    if (!col2_tag[1]) begin
      left_pad_n = {3{col2_n[9:0]}};
      left_pad_m = {3{col2_m[9:0]}};
      left_pad_o = {3{col2_o[9:0]}};
    end else begin
      left_pad_m = left_m;
      left_pad_o = (col2_tag[3] && !col2_tag[0]) ? left_m : left_o;
      left_pad_n = col2_tag[2] ? left_m : left_n;
    end
  end

  always_ff @(posedge gclk) begin
    if (push) begin
      col2_n <= new_n;
      col2_m <= new_m;
      col2_mo <= d1_o[read_slot];
      col2_o <= new_o;
      col2_tag <= new_tag;
      col2_up_tag <= {d2_tag[read_slot][14:5], d2_tag[read_slot][4:3]};

      col1_n <= col2_n;
      col1_m <= col2_m;
      col1_mo <= col2_mo;
      col1_o <= col2_o;
      col1_tag <= col2_tag;
      col1_width8 <= param_width8[col2_tag[17]];
      col1_height8 <= param_height8[col2_tag[17]];
      col1_up_tag <= col2_up_tag;
      col1_up_width8 <= param_width8[col2_up_tag[11]];
      col1_up_height8 <= param_height8[col2_up_tag[11]];

      if (col2_valid && col2_tag[5]) begin
        col0_n <= left_pad_n;
        col0_m <= left_pad_m;
        col0_o <= left_pad_o;
      end else begin
        col0_n <= col1_n[79:50];
        col0_m <= col1_m[79:50];
        col0_o <= col1_o[79:50];
      end

      if (col2_valid && col2_tag[4]) begin
        right3_n <= {3{col2_n[79:70]}};
        right3_m <= {3{col2_m[79:70]}};
        right3_o <= {3{col2_o[79:70]}};
      end else begin
        right3_n <= new_n[29:0];
        right3_m <= new_m[29:0];
        right3_o <= new_o[29:0];
      end
    end
  end

  // Shift the chroma columns, Cb0 Cb1 Cr0 Cr1 in each
  logic [39:0] ccol2_n;
  logic [39:0] ccol2_m;
  logic [39:0] ccol2_mo;
  logic [39:0] ccol2_o;
  logic [39:0] ccol1_n;
  logic [39:0] ccol1_m;
  logic [39:0] ccol1_mo;
  logic [39:0] ccol1_o;
  logic [19:0] ccol0_n;
  logic [19:0] ccol0_m;
  logic [19:0] ccol0_o;

  logic        ccol2_valid;
  logic        ccol1_valid;
  logic [8:0]  ccol2_tag;
  logic [8:0]  ccol1_tag;
  logic [8:0]  new_chroma_tag;
  logic        new_chroma_at_right;

  assign new_chroma_at_right = cm_y[0] && cm_last_b;
  assign new_chroma_tag = {
    cm_parity,
    (cm_y == 6'd0) && (cm_b == 3'd0), cm_last_row && cm_last_b,
    cm_at_left, new_chroma_at_right, cm_at_top, cm_last_pair,
    cm_left, cm_top
  };

  always_ff @(posedge gclk) begin
    if (push) begin
      ccol2_n <= s1_chroma_r;
      ccol2_m <= cd1_r[chroma_read_slot];
      ccol2_mo <= cd1_o[chroma_read_slot];
      ccol2_o <= cd2_r[chroma_read_slot];
      ccol2_tag <= new_chroma_tag;

      ccol1_n <= ccol2_n;
      ccol1_m <= ccol2_m;
      ccol1_mo <= ccol2_mo;
      ccol1_o <= ccol2_o;
      ccol1_tag <= ccol2_tag;

      if (ccol2_valid && ccol2_tag[5]) begin
        ccol0_n <= chroma_left_n;
        ccol0_m <= chroma_left_m;
        ccol0_o <= chroma_left_o;
      end else begin
        ccol0_n <= {ccol1_n[39:30], ccol1_n[19:10]};
        ccol0_m <= {ccol1_m[39:30], ccol1_m[19:10]};
        ccol0_o <= {ccol1_o[39:30], ccol1_o[19:10]};
      end
    end
  end

  // Track column valids
  logic push_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      col2_valid <= 1'b0;
      col1_valid <= 1'b0;
      col2_up_valid <= 1'b0;
      col1_up_valid <= 1'b0;
      ccol2_valid <= 1'b0;
      ccol1_valid <= 1'b0;
      push_q <= 1'b0;
    end else begin
      push_q <= push;
      if (push) begin
        col2_valid <= m_valid;
        col1_valid <= col2_valid;
        col2_up_valid <= up_valid;
        col1_up_valid <= col2_up_valid;
        ccol2_valid <= cm_valid;
        ccol1_valid <= ccol2_valid;
      end
    end
  end

  // Present the luma centre
  assign luma_slot = push_q;
  assign luma_valid = push_q && col1_valid;
  assign {
    luma_parity, luma_y, luma_b,
    luma_first, luma_last,
    luma_at_left, luma_at_right, luma_at_top, luma_at_bottom,
    luma_left_avail, luma_top_avail
  } = col1_tag;
  assign luma_width8 = col1_width8;
  assign luma_height8 = col1_height8;
  assign luma_up = {right3_o, col1_o, col0_o};
  assign luma_mid = {right3_m, col1_m, col0_m};
  assign luma_down = {right3_n, col1_n, col0_n};
  assign luma_orig = col1_mo;

  // Present the row above
  assign above_valid = push_q && col1_up_valid;
  assign {above_parity, above_y, above_b, above_last_b, above_last_row} = col1_up_tag;
  assign above_width8 = col1_up_width8;
  assign above_height8 = col1_up_height8;

  // Present the chroma centre
  assign chroma_valid = push_q && ccol1_valid;
  assign {
    chroma_parity,
    chroma_first, chroma_last,
    chroma_at_left, chroma_at_right, chroma_at_top, chroma_at_bottom,
    chroma_left_avail, chroma_top_avail
  } = ccol1_tag;
  assign chroma_up = {ccol2_o[29:20], ccol1_o[39:20], ccol0_o[19:10], ccol2_o[9:0], ccol1_o[19:0], ccol0_o[9:0]};
  assign chroma_mid = {ccol2_m[29:20], ccol1_m[39:20], ccol0_m[19:10], ccol2_m[9:0], ccol1_m[19:0], ccol0_m[9:0]};
  assign chroma_down = {ccol2_n[29:20], ccol1_n[39:20], ccol0_n[19:10], ccol2_n[9:0], ccol1_n[19:0], ccol0_n[9:0]};
  assign chroma_orig = ccol1_mo;

endmodule
