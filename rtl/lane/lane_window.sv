// Classification window

module lane_window
  import tmc_pkg::*;
(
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

  output logic         luma_valid,
  output logic         luma_parity,
  output logic [5:0]   luma_y,
  output logic [3:0]   luma_column,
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
  output logic [10*LUMA_PER_CYCLE+59:0] luma_up,
  output logic [10*LUMA_PER_CYCLE+59:0] luma_mid,
  output logic [10*LUMA_PER_CYCLE+59:0] luma_down,
  output logic [10*LUMA_PER_CYCLE-1:0]  luma_orig,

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
  output logic [5*LUMA_PER_CYCLE+39:0] chroma_up,
  output logic [5*LUMA_PER_CYCLE+39:0] chroma_mid,
  output logic [5*LUMA_PER_CYCLE+39:0] chroma_down,
  output logic [5*LUMA_PER_CYCLE-1:0]  chroma_orig
);

  // Size the steps that a beat is split into
  localparam int STEPS = 8 / LUMA_PER_CYCLE;
  localparam int LUMA_STEP_BITS = 10 * LUMA_PER_CYCLE;
  localparam int PLANE_STEP_BITS = 10 * CHROMA_PER_CYCLE / 2;

  function automatic logic [2:0] last_index(input logic [3:0] count8);
    return 3'(count8 - 4'd1);
  endfunction

  // Register the input beat
  logic         s0_valid;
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
  logic         issue_open;
  logic [1:0]   issue_wait;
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
  // would break its raster. A push feeds the columns for STEPS cycles, so the next one waits.
  assign issue_open = (issue_wait == 2'd0);
  assign beat_issue = s0_valid && issue_open && (!s0_first || start_ok);
  assign bubble_issue = issue_open && !beat_issue && !ctu_open && (tail_count != 5'd0);
  assign issue = beat_issue || bubble_issue;
  assign px_ready = !s0_valid || (issue_open && (!s0_first || start_ok));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s0_valid <= 1'b0;
    end else if (px_ready) begin
      s0_valid <= px_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issue_wait <= 2'd0;
    end else if (issue) begin
      issue_wait <= 2'(STEPS - 1);
    end else if (!issue_open) begin
      issue_wait <= issue_wait - 2'd1;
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

  logic [1:0]  step_next;

  // Gate the datapath clock
  logic gclk;

  tmc_cg u_cg (
    .clk     (core_clk),
    .enable  (~cg_enable | s0_valid | s1_valid | (step_next != 2'd0)),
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
      end
      for (int k = 0; k < 16; k++) begin
        cd1_valid[k] <= 1'b0;
      end
    end else if (push) begin
      for (int k = 0; k < 8; k++) begin
        if (3'(k) == write_slot) begin
          d1_valid[k] <= s1_beat;
        end else if (s1_fresh) begin
          d1_valid[k] <= 1'b0;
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

  assign m_valid = d1_valid[read_slot] && !s1_fresh;
  assign {m_parity, m_y, m_b, m_last_b, m_last_row, m_last_pair, m_left, m_top} = d1_tag[read_slot];
  assign m_at_left = (m_b == 3'd0);
  assign m_at_top = (m_y == 6'd0);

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

  // Step through the pushed beat
  // Only 4 and 8 split a beat into equal steps.
  logic       step;
  logic [1:0] step_index;
  logic       step_q;
  logic       step_first_part;
  logic       step_last_part;

  assign step = push || (step_next != 2'd0);
  assign step_index = push ? 2'd0 : step_next;
  assign step_first_part = (step_index == 2'd0);
  assign step_last_part = (step_index == 2'(STEPS - 1));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      step_next <= 2'd0;
      step_q <= 1'b0;
    end else begin
      step_q <= step;
      if (step) begin
        step_next <= step_last_part ? 2'd0 : step_index + 2'd1;
      end
    end
  end

  // Pick the rows of the push
  // Rows outside the available region are padded here with the nearest available sample,
  // which the edge statistics mask anyway.
  logic [79:0] new_n;
  logic [79:0] new_m;
  logic [79:0] new_mo;
  logic [79:0] new_o;
  logic [39:0] new_chroma_n;
  logic [39:0] new_chroma_m;
  logic [39:0] new_chroma_mo;
  logic [39:0] new_chroma_o;

  assign new_m = d1_r[read_slot];
  assign new_mo = d1_o[read_slot];
  assign new_n = m_last_row ? d1_r[read_slot] : s1_luma_r;
  assign new_o = (m_at_top && !m_top) ? d1_r[read_slot]
    : (s1_beat && s1_top && (s1_y == 6'd1)) ? lb_rdata[79:0] : d2_r[read_slot];
  assign new_chroma_n = s1_chroma_r;
  assign new_chroma_m = cd1_r[chroma_read_slot];
  assign new_chroma_mo = cd1_o[chroma_read_slot];
  assign new_chroma_o = cd2_r[chroma_read_slot];

  // Hold the later steps of the beat
  // Chroma steps carry Cb in the low half and Cr in the high half.
  logic [LUMA_STEP_BITS-1:0]    step_n;
  logic [LUMA_STEP_BITS-1:0]    step_m;
  logic [LUMA_STEP_BITS-1:0]    step_mo;
  logic [LUMA_STEP_BITS-1:0]    step_o;
  logic [2*PLANE_STEP_BITS-1:0] step_chroma_n;
  logic [2*PLANE_STEP_BITS-1:0] step_chroma_m;
  logic [2*PLANE_STEP_BITS-1:0] step_chroma_mo;
  logic [2*PLANE_STEP_BITS-1:0] step_chroma_o;
  logic [14:0]                  step_raw_tag;
  logic [14:0]                  step_raw_chroma_tag;
  logic                         step_valid;
  logic                         step_chroma_valid;

  function automatic logic [2*PLANE_STEP_BITS-1:0] first_chroma(input logic [39:0] beat);
    return {beat[20 +: PLANE_STEP_BITS], beat[0 +: PLANE_STEP_BITS]};
  endfunction

  function automatic logic [2*PLANE_STEP_BITS-1:0] second_chroma(input logic [39:0] beat);
    return {beat[39 -: PLANE_STEP_BITS], beat[19 -: PLANE_STEP_BITS]};
  endfunction

  generate
    if (STEPS == 1) begin : g_whole
      assign step_n = new_n;
      assign step_m = new_m;
      assign step_mo = new_mo;
      assign step_o = new_o;
      assign step_chroma_n = first_chroma(new_chroma_n);
      assign step_chroma_m = first_chroma(new_chroma_m);
      assign step_chroma_mo = first_chroma(new_chroma_mo);
      assign step_chroma_o = first_chroma(new_chroma_o);
      assign step_raw_tag = d1_tag[read_slot];
      assign step_raw_chroma_tag = cd1_tag[chroma_read_slot];
      assign step_valid = m_valid;
      assign step_chroma_valid = cm_valid;
    end else begin : g_halves
      logic [LUMA_STEP_BITS-1:0]    rest_n;
      logic [LUMA_STEP_BITS-1:0]    rest_m;
      logic [LUMA_STEP_BITS-1:0]    rest_mo;
      logic [LUMA_STEP_BITS-1:0]    rest_o;
      logic [2*PLANE_STEP_BITS-1:0] rest_chroma_n;
      logic [2*PLANE_STEP_BITS-1:0] rest_chroma_m;
      logic [2*PLANE_STEP_BITS-1:0] rest_chroma_mo;
      logic [2*PLANE_STEP_BITS-1:0] rest_chroma_o;
      logic [14:0]                  rest_tag;
      logic [14:0]                  rest_chroma_tag;
      logic                         rest_valid;
      logic                         rest_chroma_valid;

      always_ff @(posedge gclk) begin
        if (push) begin
          rest_n <= new_n[79 -: LUMA_STEP_BITS];
          rest_m <= new_m[79 -: LUMA_STEP_BITS];
          rest_mo <= new_mo[79 -: LUMA_STEP_BITS];
          rest_o <= new_o[79 -: LUMA_STEP_BITS];
          rest_chroma_n <= second_chroma(new_chroma_n);
          rest_chroma_m <= second_chroma(new_chroma_m);
          rest_chroma_mo <= second_chroma(new_chroma_mo);
          rest_chroma_o <= second_chroma(new_chroma_o);
          rest_tag <= d1_tag[read_slot];
          rest_chroma_tag <= cd1_tag[chroma_read_slot];
          rest_valid <= m_valid;
          rest_chroma_valid <= cm_valid;
        end
      end

      assign step_n = push ? new_n[LUMA_STEP_BITS-1:0] : rest_n;
      assign step_m = push ? new_m[LUMA_STEP_BITS-1:0] : rest_m;
      assign step_mo = push ? new_mo[LUMA_STEP_BITS-1:0] : rest_mo;
      assign step_o = push ? new_o[LUMA_STEP_BITS-1:0] : rest_o;
      assign step_chroma_n = push ? first_chroma(new_chroma_n) : rest_chroma_n;
      assign step_chroma_m = push ? first_chroma(new_chroma_m) : rest_chroma_m;
      assign step_chroma_mo = push ? first_chroma(new_chroma_mo) : rest_chroma_mo;
      assign step_chroma_o = push ? first_chroma(new_chroma_o) : rest_chroma_o;
      assign step_raw_tag = push ? d1_tag[read_slot] : rest_tag;
      assign step_raw_chroma_tag = push ? cd1_tag[chroma_read_slot] : rest_chroma_tag;
      assign step_valid = push ? m_valid : rest_valid;
      assign step_chroma_valid = push ? cm_valid : rest_chroma_valid;
    end
  endgenerate

  // Flag the luma step: parity, y, column, first, last, at left, at right, at top, at bottom,
  // left, top
  localparam int TAG_BITS = 19;

  logic [TAG_BITS-1:0] step_tag;
  logic                s_parity;
  logic [5:0]          s_y;
  logic [2:0]          s_b;
  logic                s_last_b;
  logic                s_last_row;
  logic                s_last_pair;
  logic                s_left;
  logic                s_top;
  logic [3:0]          s_column;
  logic                s_at_left;
  logic                s_at_right;

  assign {s_parity, s_y, s_b, s_last_b, s_last_row, s_last_pair, s_left, s_top} = step_raw_tag;
  assign s_column = (STEPS == 1) ? {1'b0, s_b} : {s_b, step_index[0]};
  assign s_at_left = (s_b == 3'd0) && step_first_part;
  assign s_at_right = s_last_b && step_last_part;
  assign step_tag = {
    s_parity, s_y, s_column,
    (s_y == 6'd0) && s_at_left, s_last_row && s_at_right,
    s_at_left, s_at_right, s_y == 6'd0, s_last_row,
    s_left, s_top
  };

  // Flag the chroma step: parity, first, last, at left, at right, at top, at bottom, left, top
  logic [8:0] step_chroma_tag;
  logic       sc_parity;
  logic [5:0] sc_y;
  logic [2:0] sc_b;
  logic       sc_last_b;
  logic       sc_last_row;
  logic       sc_last_pair;
  logic       sc_left;
  logic       sc_top;

  assign {sc_parity, sc_y, sc_b, sc_last_b, sc_last_row, sc_last_pair, sc_left, sc_top} = step_raw_chroma_tag;
  assign step_chroma_tag = {
    sc_parity,
    (sc_y == 6'd0) && (sc_b == 3'd0) && step_first_part,
    sc_last_row && sc_last_b && step_last_part,
    !sc_y[0] && (sc_b == 3'd0) && step_first_part,
    sc_y[0] && sc_last_b && step_last_part,
    sc_y[5:1] == 5'd0, sc_last_pair,
    sc_left, sc_top
  };

  // Shift the luma columns
  // col2 is the newest step, col1 the centre, col0 and right3 the three samples either side.
  logic [LUMA_STEP_BITS-1:0] col2_n;
  logic [LUMA_STEP_BITS-1:0] col2_m;
  logic [LUMA_STEP_BITS-1:0] col2_mo;
  logic [LUMA_STEP_BITS-1:0] col2_o;
  logic [LUMA_STEP_BITS-1:0] col1_n;
  logic [LUMA_STEP_BITS-1:0] col1_m;
  logic [LUMA_STEP_BITS-1:0] col1_mo;
  logic [LUMA_STEP_BITS-1:0] col1_o;
  logic [29:0]               col0_n;
  logic [29:0]               col0_m;
  logic [29:0]               col0_o;
  logic [29:0]               right3_n;
  logic [29:0]               right3_m;
  logic [29:0]               right3_o;
  logic                      col2_valid;
  logic                      col1_valid;
  logic [TAG_BITS-1:0]       col2_tag;
  logic [TAG_BITS-1:0]       col1_tag;
  logic [3:0]                col1_width8;
  logic [3:0]                col1_height8;
  logic [29:0]               left_pad_n;
  logic [29:0]               left_pad_m;
  logic [29:0]               left_pad_o;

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
    if (step) begin
      col2_n <= step_n;
      col2_m <= step_m;
      col2_mo <= step_mo;
      col2_o <= step_o;
      col2_tag <= step_tag;

      col1_n <= col2_n;
      col1_m <= col2_m;
      col1_mo <= col2_mo;
      col1_o <= col2_o;
      col1_tag <= col2_tag;
      col1_width8 <= param_width8[col2_tag[TAG_BITS-1]];
      col1_height8 <= param_height8[col2_tag[TAG_BITS-1]];

      if (col2_valid && col2_tag[5]) begin
        col0_n <= left_pad_n;
        col0_m <= left_pad_m;
        col0_o <= left_pad_o;
      end else begin
        col0_n <= col1_n[LUMA_STEP_BITS-1 -: 30];
        col0_m <= col1_m[LUMA_STEP_BITS-1 -: 30];
        col0_o <= col1_o[LUMA_STEP_BITS-1 -: 30];
      end

      if (col2_valid && col2_tag[4]) begin
        right3_n <= {3{col2_n[LUMA_STEP_BITS-1 -: 10]}};
        right3_m <= {3{col2_m[LUMA_STEP_BITS-1 -: 10]}};
        right3_o <= {3{col2_o[LUMA_STEP_BITS-1 -: 10]}};
      end else begin
        right3_n <= step_n[29:0];
        right3_m <= step_m[29:0];
        right3_o <= step_o[29:0];
      end
    end
  end

  // Shift the chroma columns
  logic [2*PLANE_STEP_BITS-1:0] ccol2_n;
  logic [2*PLANE_STEP_BITS-1:0] ccol2_m;
  logic [2*PLANE_STEP_BITS-1:0] ccol2_mo;
  logic [2*PLANE_STEP_BITS-1:0] ccol2_o;
  logic [2*PLANE_STEP_BITS-1:0] ccol1_n;
  logic [2*PLANE_STEP_BITS-1:0] ccol1_m;
  logic [2*PLANE_STEP_BITS-1:0] ccol1_mo;
  logic [2*PLANE_STEP_BITS-1:0] ccol1_o;
  logic [19:0]                  ccol0_n;
  logic [19:0]                  ccol0_m;
  logic [19:0]                  ccol0_o;
  logic                         ccol2_valid;
  logic                         ccol1_valid;
  logic [8:0]                   ccol2_tag;
  logic [8:0]                   ccol1_tag;

  function automatic logic [19:0] last_chroma(input logic [2*PLANE_STEP_BITS-1:0] part);
    return {part[2*PLANE_STEP_BITS-1 -: 10], part[PLANE_STEP_BITS-1 -: 10]};
  endfunction

  always_ff @(posedge gclk) begin
    if (step) begin
      ccol2_n <= step_chroma_n;
      ccol2_m <= step_chroma_m;
      ccol2_mo <= step_chroma_mo;
      ccol2_o <= step_chroma_o;
      ccol2_tag <= step_chroma_tag;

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
        ccol0_n <= last_chroma(ccol1_n);
        ccol0_m <= last_chroma(ccol1_m);
        ccol0_o <= last_chroma(ccol1_o);
      end
    end
  end

  // Track column valids
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      col2_valid <= 1'b0;
      col1_valid <= 1'b0;
      ccol2_valid <= 1'b0;
      ccol1_valid <= 1'b0;
    end else if (step) begin
      col2_valid <= step_valid;
      col1_valid <= col2_valid;
      ccol2_valid <= step_chroma_valid;
      ccol1_valid <= ccol2_valid;
    end
  end

  // Present the luma centre
  assign luma_valid = step_q && col1_valid;
  assign {
    luma_parity, luma_y, luma_column,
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

  // Present the chroma centre, Cb then Cr, each with one neighbour on either side
  assign chroma_valid = step_q && ccol1_valid;
  assign {
    chroma_parity,
    chroma_first, chroma_last,
    chroma_at_left, chroma_at_right, chroma_at_top, chroma_at_bottom,
    chroma_left_avail, chroma_top_avail
  } = ccol1_tag;
  assign chroma_up = {
    ccol2_o[PLANE_STEP_BITS +: 10], ccol1_o[2*PLANE_STEP_BITS-1 -: PLANE_STEP_BITS], ccol0_o[19:10],
    ccol2_o[9:0], ccol1_o[PLANE_STEP_BITS-1:0], ccol0_o[9:0]
  };
  assign chroma_mid = {
    ccol2_m[PLANE_STEP_BITS +: 10], ccol1_m[2*PLANE_STEP_BITS-1 -: PLANE_STEP_BITS], ccol0_m[19:10],
    ccol2_m[9:0], ccol1_m[PLANE_STEP_BITS-1:0], ccol0_m[9:0]
  };
  assign chroma_down = {
    ccol2_n[PLANE_STEP_BITS +: 10], ccol1_n[2*PLANE_STEP_BITS-1 -: PLANE_STEP_BITS], ccol0_n[19:10],
    ccol2_n[9:0], ccol1_n[PLANE_STEP_BITS-1:0], ccol0_n[9:0]
  };
  assign chroma_orig = ccol1_mo;

endmodule
