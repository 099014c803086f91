// Statistics accumulators and packet port

module lane_stats (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic          cg_enable,

  input  logic          eo_luma_valid,
  input  logic          eo_luma_first,
  input  logic          eo_luma_last,
  input  logic          eo_luma_parity,
  input  logic [415:0]  eo_luma_sum,
  input  logic [95:0]   eo_luma_count,
  input  logic          eo_chroma_valid,
  input  logic          eo_chroma_first,
  input  logic          eo_chroma_last,
  input  logic          eo_chroma_parity,
  input  logic [383:0]  eo_chroma_sum,
  input  logic [63:0]   eo_chroma_count,

  input  logic          bo_luma_valid,
  input  logic          bo_luma_first,
  input  logic [831:0]  bo_luma_sum,
  input  logic [191:0]  bo_luma_count,
  input  logic          bo_chroma_valid,
  input  logic          bo_chroma_first,
  input  logic [767:0]  bo_chroma_sum,
  input  logic [127:0]  bo_chroma_count,

  input  logic          alf_valid,
  input  logic [7:0]    alf_index,
  input  logic [4:0]    alf_class,
  input  logic [1:0]    alf_transpose,
  input  logic          alf_last,
  input  logic          alf_parity,
  input  logic [3:0]    alf_width8,
  input  logic [3:0]    alf_height8,

  input  logic          close_valid,
  output logic          close_ready,
  input  logic [71:0]   close_info,

  output logic          st_valid,
  input  logic          st_ready,
  output logic          st_last,
  output logic [31:0]   st_data,

  output logic          packet_done
);

  // Size the accumulators for 4,096 luma and 1,024 samples of each chroma plane
  localparam int LUMA_SUM_BITS = 23;
  localparam int LUMA_COUNT_BITS = 13;
  localparam int CHROMA_SUM_BITS = 21;
  localparam int CHROMA_COUNT_BITS = 11;
  localparam int ENTRY_BITS = LUMA_SUM_BITS + LUMA_COUNT_BITS;

  // Mark the packet sections
  localparam int SAO_FIRST_BEAT = 8;
  localparam int ALF_FIRST_BEAT = 224;
  localparam int LAST_BEAT = 279;

  // Track shadow ownership
  logic shadow_luma;
  logic shadow_chroma;
  logic shadow_alf;
  logic shadow_owner;
  logic shadow_any;
  logic shadow_full;
  logic luma_done;
  logic luma_done_parity;
  logic chroma_done;
  logic chroma_done_parity;
  logic alf_done;
  logic alf_done_parity;
  logic [3:0] alf_done_width8;
  logic [3:0] alf_done_height8;
  logic luma_move;
  logic chroma_move;
  logic alf_move;
  logic sending;

  assign shadow_any = shadow_luma || shadow_chroma || shadow_alf;
  assign shadow_full = shadow_luma && shadow_chroma && shadow_alf;
  assign luma_move = luma_done && (!shadow_any || (shadow_owner == luma_done_parity));
  assign chroma_move = chroma_done && (!shadow_any || (shadow_owner == chroma_done_parity));
  assign alf_move = alf_done && (!shadow_any || (shadow_owner == alf_done_parity));

  // Gate the clocks
  logic luma_clk;
  logic chroma_clk;
  logic alf_clk;
  logic shadow_clk;

  tmc_cg u_cg_luma (
    .clk     (core_clk),
    .enable  (~cg_enable | eo_luma_valid | bo_luma_valid),
    .scan_en (scan_en),
    .gclk    (luma_clk)
  );

  tmc_cg u_cg_chroma (
    .clk     (core_clk),
    .enable  (~cg_enable | eo_chroma_valid | bo_chroma_valid),
    .scan_en (scan_en),
    .gclk    (chroma_clk)
  );

  tmc_cg u_cg_alf (
    .clk     (core_clk),
    .enable  (~cg_enable | alf_valid),
    .scan_en (scan_en),
    .gclk    (alf_clk)
  );

  tmc_cg u_cg_shadow (
    .clk     (core_clk),
    .enable  (~cg_enable | luma_move | chroma_move | alf_move),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  // Widen the cycle sums, luma in halves
  logic [LUMA_SUM_BITS-1:0]     luma_add_sum [48];
  logic [LUMA_COUNT_BITS-1:0]   luma_add_count [48];
  logic [LUMA_SUM_BITS-1:0]     luma_half_sum [48];
  logic [LUMA_COUNT_BITS-1:0]   luma_half_count [48];
  logic [CHROMA_SUM_BITS-1:0]   chroma_add_sum [96];
  logic [CHROMA_COUNT_BITS-1:0] chroma_add_count [96];

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      luma_add_sum[e] = {{(LUMA_SUM_BITS-13){eo_luma_sum[26*e+12]}}, eo_luma_sum[26*e +: 13]};
      luma_add_count[e] = {{(LUMA_COUNT_BITS-3){1'b0}}, eo_luma_count[6*e +: 3]};
      luma_half_sum[e] = {{(LUMA_SUM_BITS-13){eo_luma_sum[26*e+25]}}, eo_luma_sum[26*e+13 +: 13]};
      luma_half_count[e] = {{(LUMA_COUNT_BITS-3){1'b0}}, eo_luma_count[6*e+3 +: 3]};
    end
    for (int bin = 0; bin < 32; bin++) begin
      luma_add_sum[16+bin] = {{(LUMA_SUM_BITS-13){bo_luma_sum[26*bin+12]}}, bo_luma_sum[26*bin +: 13]};
      luma_add_count[16+bin] = {{(LUMA_COUNT_BITS-3){1'b0}}, bo_luma_count[6*bin +: 3]};
      luma_half_sum[16+bin] = {{(LUMA_SUM_BITS-13){bo_luma_sum[26*bin+25]}}, bo_luma_sum[26*bin+13 +: 13]};
      luma_half_count[16+bin] = {{(LUMA_COUNT_BITS-3){1'b0}}, bo_luma_count[6*bin+3 +: 3]};
    end
    for (int e = 0; e < 32; e++) begin
      chroma_add_sum[e] = {{(CHROMA_SUM_BITS-12){eo_chroma_sum[12*e+11]}}, eo_chroma_sum[12*e +: 12]};
      chroma_add_count[e] = {{(CHROMA_COUNT_BITS-2){1'b0}}, eo_chroma_count[2*e +: 2]};
    end
    for (int bin = 0; bin < 64; bin++) begin
      chroma_add_sum[32+bin] = {{(CHROMA_SUM_BITS-12){bo_chroma_sum[12*bin+11]}}, bo_chroma_sum[12*bin +: 12]};
      chroma_add_count[32+bin] = {{(CHROMA_COUNT_BITS-2){1'b0}}, bo_chroma_count[2*bin +: 2]};
    end
  end

  // Accumulate luma, edge entries then bands
  logic [LUMA_SUM_BITS-1:0]   luma_sum [48];
  logic [LUMA_COUNT_BITS-1:0] luma_count [48];

  always_ff @(posedge luma_clk) begin
    for (int e = 0; e < 16; e++) begin
      if (eo_luma_valid) begin
        luma_sum[e] <= (eo_luma_first ? '0 : luma_sum[e]) + luma_add_sum[e] + luma_half_sum[e];
        luma_count[e] <= (eo_luma_first ? '0 : luma_count[e]) + luma_add_count[e] + luma_half_count[e];
      end
    end
    for (int e = 16; e < 48; e++) begin
      if (bo_luma_valid) begin
        luma_sum[e] <= (bo_luma_first ? '0 : luma_sum[e]) + luma_add_sum[e] + luma_half_sum[e];
        luma_count[e] <= (bo_luma_first ? '0 : luma_count[e]) + luma_add_count[e] + luma_half_count[e];
      end
    end
  end

  // Accumulate chroma, edge entries then bands
  // The first centre of a CTU selects behind the adder, so its wide fan-out overlaps the carry.
  logic [CHROMA_SUM_BITS-1:0]   chroma_sum [96];
  logic [CHROMA_COUNT_BITS-1:0] chroma_count [96];

  always_ff @(posedge chroma_clk) begin
    for (int e = 0; e < 96; e++) begin
      if ((e < 32) ? eo_chroma_valid : bo_chroma_valid) begin
        chroma_sum[e] <= ((e < 32) ? eo_chroma_first : bo_chroma_first)
          ? chroma_add_sum[e] : chroma_sum[e] + chroma_add_sum[e];
        chroma_count[e] <= ((e < 32) ? eo_chroma_first : bo_chroma_first)
          ? chroma_add_count[e] : chroma_count[e] + chroma_add_count[e];
      end
    end
  end

  // Store ALF results by block
  logic [6:0] alf_entry [256];

  always_ff @(posedge alf_clk) begin
    if (alf_valid) begin
      alf_entry[alf_index] <= {alf_transpose, alf_class};
    end
  end

  // Pack entries, count above sum
  logic [ENTRY_BITS-1:0] luma_entry [48];
  logic [ENTRY_BITS-1:0] chroma_entry [96];

  always_comb begin
    for (int e = 0; e < 48; e++) begin
      luma_entry[e] = {luma_count[e], luma_sum[e]};
    end
    for (int e = 0; e < 96; e++) begin
      chroma_entry[e] = {
        {(LUMA_COUNT_BITS-CHROMA_COUNT_BITS){1'b0}}, chroma_count[e],
        {(LUMA_SUM_BITS-CHROMA_SUM_BITS){chroma_sum[e][CHROMA_SUM_BITS-1]}}, chroma_sum[e]
      };
    end
  end

  // Clear blocks outside the valid area
  logic [1791:0] alf_field;

  always_comb begin
    for (int b = 0; b < 256; b++) begin
      if ((5'(b % 16) < {alf_done_width8, 1'b0}) && (5'(b / 16) < {alf_done_height8, 1'b0})) begin
        alf_field[7*b +: 7] = alf_entry[b];
      end else begin
        alf_field[7*b +: 7] = 7'd0;
      end
    end
  end

  // Hold the packet body: 72 entry pairs in packet order, then the ALF words
  logic [2*ENTRY_BITS-1:0] pair [72];
  logic [31:0]             alf_word [56];

  always_ff @(posedge shadow_clk) begin
    if (luma_move) begin
      for (int p = 0; p < 8; p++) begin
        pair[p] <= {luma_entry[2*p+1], luma_entry[2*p]};
      end
      for (int p = 0; p < 16; p++) begin
        pair[24+p] <= {luma_entry[16+2*p+1], luma_entry[16+2*p]};
      end
    end
    if (chroma_move) begin
      for (int p = 0; p < 16; p++) begin
        pair[8+p] <= {chroma_entry[2*p+1], chroma_entry[2*p]};
      end
      for (int p = 0; p < 32; p++) begin
        pair[40+p] <= {chroma_entry[32+2*p+1], chroma_entry[32+2*p]};
      end
    end
    if (alf_move) begin
      for (int w = 0; w < 56; w++) begin
        alf_word[w] <= alf_field[32*w +: 32];
      end
    end
  end

  // Hold one close
  logic        close_held;
  logic [71:0] close_held_info;

  assign close_ready = !close_held;

  // Sequence the packet beats
  logic [8:0]  beat;
  logic [1:0]  phase;
  logic [6:0]  pair_index;
  logic [5:0]  word_index;
  logic [2*ENTRY_BITS-1:0] head_pair;
  logic        body_zero;
  logic        from_shadow;
  logic        start;
  logic        emit;
  logic        last_beat;
  logic [31:0] beat_data;
  logic [31:0] sao_beat;
  logic [22:0] head_sum0;
  logic [12:0] head_count0;
  logic [22:0] head_sum1;
  logic [12:0] head_count1;

  assign start = !sending && close_held && (close_held_info[65] || shadow_full);
  assign emit = sending && (!st_valid || st_ready);
  assign last_beat = (beat == 9'(LAST_BEAT));
  assign packet_done = emit && last_beat && from_shadow;

  // Split the current pair into beats, sums sign-extended and counts zero-extended
  assign head_pair = pair[pair_index];
  assign {head_count0, head_sum0} = head_pair[ENTRY_BITS-1:0];
  assign {head_count1, head_sum1} = head_pair[2*ENTRY_BITS-1:ENTRY_BITS];

  always_comb begin
    case (phase)
      2'd0: sao_beat = {{9{head_sum0[22]}}, head_sum0};
      2'd1: sao_beat = {head_sum1[15:0], 3'd0, head_count0};
      default: sao_beat = {3'd0, head_count1, {9{head_sum1[22]}}, head_sum1[22:16]};
    endcase
  end

  always_comb begin
    if (beat < 9'(SAO_FIRST_BEAT)) begin
      case (beat[2:0])
        3'd0: beat_data = close_held_info[31:0];
        3'd1: beat_data = close_held_info[63:32];
        3'd2: beat_data = {24'd0, close_held_info[71:64]};
        default: beat_data = 32'd0;
      endcase
    end else if (body_zero) begin
      beat_data = 32'd0;
    end else if (beat < 9'(ALF_FIRST_BEAT)) begin
      beat_data = sao_beat;
    end else begin
      beat_data = alf_word[word_index];
    end
  end

  always_ff @(posedge core_clk) begin
    if (close_valid && close_ready) begin
      close_held_info <= close_info;
    end
    if (start) begin
      body_zero <= close_held_info[64] || close_held_info[65];
      from_shadow <= !close_held_info[65];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      close_held <= 1'b0;
      sending <= 1'b0;
      beat <= 9'd0;
      phase <= 2'd0;
      pair_index <= 7'd0;
      word_index <= 6'd0;
      st_valid <= 1'b0;
      st_last <= 1'b0;
      st_data <= 32'd0;
    end else begin
      if (close_valid && close_ready) begin
        close_held <= 1'b1;
      end else if (emit && last_beat) begin
        close_held <= 1'b0;
      end

      if (start) begin
        sending <= 1'b1;
        beat <= 9'd0;
        phase <= 2'd0;
        pair_index <= 7'd0;
        word_index <= 6'd0;
      end else if (emit) begin
        beat <= beat + 9'd1;
        if (beat >= 9'(SAO_FIRST_BEAT)) begin
          phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
        end
        if ((beat >= 9'(SAO_FIRST_BEAT)) && (phase == 2'd2)) begin
          pair_index <= pair_index + 7'd1;
        end
        if (beat >= 9'(ALF_FIRST_BEAT)) begin
          word_index <= word_index + 6'd1;
        end
        if (last_beat) begin
          sending <= 1'b0;
        end
      end

      // Hold data and last while no beat is offered
      if (emit) begin
        st_valid <= 1'b1;
        st_data <= beat_data;
        st_last <= last_beat;
      end else if (st_ready) begin
        st_valid <= 1'b0;
      end
    end
  end

  // Update completion and shadow state
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      luma_done <= 1'b0;
      chroma_done <= 1'b0;
      alf_done <= 1'b0;
      shadow_luma <= 1'b0;
      shadow_chroma <= 1'b0;
      shadow_alf <= 1'b0;
      shadow_owner <= 1'b0;
    end else begin
      if (eo_luma_valid && eo_luma_last) begin
        luma_done <= 1'b1;
      end else if (luma_move) begin
        luma_done <= 1'b0;
      end
      if (eo_chroma_valid && eo_chroma_last) begin
        chroma_done <= 1'b1;
      end else if (chroma_move) begin
        chroma_done <= 1'b0;
      end
      if (alf_valid && alf_last) begin
        alf_done <= 1'b1;
      end else if (alf_move) begin
        alf_done <= 1'b0;
      end

      if (packet_done) begin
        shadow_luma <= 1'b0;
        shadow_chroma <= 1'b0;
        shadow_alf <= 1'b0;
      end else begin
        if (luma_move) begin
          shadow_luma <= 1'b1;
          shadow_owner <= luma_done_parity;
        end
        if (chroma_move) begin
          shadow_chroma <= 1'b1;
          shadow_owner <= chroma_done_parity;
        end
        if (alf_move) begin
          shadow_alf <= 1'b1;
          shadow_owner <= alf_done_parity;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (eo_luma_valid && eo_luma_last) begin
      luma_done_parity <= eo_luma_parity;
    end
    if (eo_chroma_valid && eo_chroma_last) begin
      chroma_done_parity <= eo_chroma_parity;
    end
    if (alf_valid && alf_last) begin
      alf_done_parity <= alf_parity;
      alf_done_width8 <= alf_width8;
      alf_done_height8 <= alf_height8;
    end
  end

  // A CTU's first centre must never clear totals that are still waiting for the shadow
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (eo_luma_valid && eo_luma_first) |-> (!luma_done || luma_move));
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (eo_chroma_valid && eo_chroma_first) |-> (!chroma_done || chroma_move));
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (alf_valid && alf_done) |-> alf_move);

endmodule
