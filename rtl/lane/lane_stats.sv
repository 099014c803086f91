// Statistics accumulators and packet port

module lane_stats
  import tmc_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic          cg_enable,

  input  logic          eo_luma_valid,
  input  logic          eo_luma_first,
  input  logic          eo_luma_last,
  input  logic          eo_luma_parity,
  input  logic [52*LUMA_PER_CYCLE-1:0] eo_luma_sum,
  input  logic [12*LUMA_PER_CYCLE-1:0] eo_luma_count,
  input  logic          eo_chroma_valid,
  input  logic [7:0]    eo_chroma_first,
  input  logic          eo_chroma_last,
  input  logic          eo_chroma_parity,
  input  logic [32*(LUMA_PER_CYCLE/4+10)-1:0] eo_chroma_sum,
  input  logic [32*(LUMA_PER_CYCLE/4)-1:0]    eo_chroma_count,

  input  logic          bo_luma_valid,
  input  logic          bo_luma_first,
  input  logic [104*LUMA_PER_CYCLE-1:0] bo_luma_sum,
  input  logic [24*LUMA_PER_CYCLE-1:0]  bo_luma_count,
  input  logic          bo_chroma_valid,
  input  logic          bo_chroma_first,
  input  logic [64*(LUMA_PER_CYCLE/4+10)-1:0] bo_chroma_sum,
  input  logic [64*(LUMA_PER_CYCLE/4)-1:0]    bo_chroma_count,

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

  // Size the step inputs
  localparam int GROUPS = LUMA_PER_CYCLE / 4;
  localparam int CHROMA_PART_BITS = LUMA_PER_CYCLE / 4 + 10;
  localparam int CHROMA_PART_COUNT_BITS = LUMA_PER_CYCLE / 4;

  // Mark the packet sections
  localparam int SAO_FIRST_BEAT = 8;
  localparam int ALF_FIRST_BEAT = 224;
  localparam int LAST_BEAT = 279;

  // Place the pairs of the shift chain: luma sizes up to the last luma band pair, chroma after
  localparam int WIDE_PAIRS = 40;
  localparam int NARROW_PAIRS = 32;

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
  logic [3:0] shadow_width8;
  logic [3:0] shadow_height8;
  logic luma_move;
  logic chroma_move;
  logic alf_move;
  logic sending;
  logic from_shadow;
  logic sao_shift;
  logic alf_shift;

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

  // Open the copy's clock for the whole of its own packet rather than for each shift. The shift
  // follows st_ready, which arrives too late for the clock gate, and every copy register keeps
  // its own enable.
  tmc_cg u_cg_shadow (
    .clk     (core_clk),
    .enable  (~cg_enable | luma_move | chroma_move | alf_move | (sending & from_shadow)),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  // Add up the step sums
  // The units upstream hold zero sums and clear their first flags whenever their valids are
  // low, from their first step after reset on, so the accumulators run without an enable.
  // Whatever they add before that step is cleared by it.
  logic [LUMA_SUM_BITS-1:0]     luma_add_sum [48];
  logic [LUMA_COUNT_BITS-1:0]   luma_add_count [48];
  logic [CHROMA_SUM_BITS-1:0]   chroma_add_sum [96];
  logic [CHROMA_COUNT_BITS-1:0] chroma_add_count [96];

  always_comb begin
    for (int e = 0; e < 48; e++) begin
      luma_add_sum[e] = '0;
      luma_add_count[e] = '0;
      for (int h = 0; h < GROUPS; h++) begin
        if (e < 16) begin
          luma_add_sum[e] = luma_add_sum[e] + LUMA_SUM_BITS'(signed'(eo_luma_sum[13*(GROUPS*e+h) +: 13]));
          luma_add_count[e] = luma_add_count[e] + LUMA_COUNT_BITS'(eo_luma_count[3*(GROUPS*e+h) +: 3]);
        end else begin
          luma_add_sum[e] = luma_add_sum[e]
            + LUMA_SUM_BITS'(signed'(bo_luma_sum[13*(GROUPS*(e-16)+h) +: 13]));
          luma_add_count[e] = luma_add_count[e]
            + LUMA_COUNT_BITS'(bo_luma_count[3*(GROUPS*(e-16)+h) +: 3]);
        end
      end
    end
    for (int e = 0; e < 32; e++) begin
      chroma_add_sum[e] = CHROMA_SUM_BITS'(signed'(eo_chroma_sum[CHROMA_PART_BITS*e +: CHROMA_PART_BITS]));
      chroma_add_count[e] = CHROMA_COUNT_BITS'(eo_chroma_count[CHROMA_PART_COUNT_BITS*e +: CHROMA_PART_COUNT_BITS]);
    end
    for (int bin = 0; bin < 64; bin++) begin
      chroma_add_sum[32+bin] = CHROMA_SUM_BITS'(signed'(bo_chroma_sum[CHROMA_PART_BITS*bin +: CHROMA_PART_BITS]));
      chroma_add_count[32+bin] = CHROMA_COUNT_BITS'(bo_chroma_count[CHROMA_PART_COUNT_BITS*bin +: CHROMA_PART_COUNT_BITS]);
    end
  end

  // Accumulate in two parts
  // The carry out of the low part reaches the high part a cycle later, and the high part is
  // cleared a cycle after a CTU's first step, which keeps the wide fan-out of the first step
  // off the long adders. A total is the high part plus the pending carry, times the low
  // part's range, plus the low part. The copy keeps the three, and only the head of the
  // copy adds them, so a packet costs four small adders instead of one for every entry.
  // The carry is only right while a step sum fits in SUM_LOW_BITS + 1 signed bits. A luma step
  // sum has 13 bits for each group of four samples, so the low part is as short as that allows
  // and its ripple adder stays off the lane's worst paths.
  localparam int SUM_LOW_BITS = 12 + $clog2(GROUPS);
  localparam int COUNT_LOW_BITS = 4;
  localparam int LUMA_SUM_HIGH_BITS = LUMA_SUM_BITS - SUM_LOW_BITS;
  localparam int LUMA_COUNT_HIGH_BITS = LUMA_COUNT_BITS - COUNT_LOW_BITS;
  localparam int CHROMA_SUM_HIGH_BITS = CHROMA_SUM_BITS - SUM_LOW_BITS;
  localparam int CHROMA_COUNT_HIGH_BITS = CHROMA_COUNT_BITS - COUNT_LOW_BITS;
  localparam int LUMA_ENTRY_BITS = LUMA_COUNT_HIGH_BITS + 1 + COUNT_LOW_BITS + LUMA_SUM_HIGH_BITS + 2 + SUM_LOW_BITS;
  localparam int CHROMA_ENTRY_BITS = CHROMA_COUNT_HIGH_BITS + 1 + COUNT_LOW_BITS + CHROMA_SUM_HIGH_BITS + 2 + SUM_LOW_BITS;

  logic                            luma_first [48];
  logic                            luma_first_late [48];
  logic                            eo_luma_first_late;
  logic                            bo_luma_first_late;
  logic [SUM_LOW_BITS:0]           luma_low_next [48];
  logic [SUM_LOW_BITS-1:0]         luma_low [48];
  logic [LUMA_SUM_HIGH_BITS-1:0]   luma_high [48];
  logic [1:0]                      luma_carry [48];
  logic [COUNT_LOW_BITS:0]         luma_count_low_next [48];
  logic [COUNT_LOW_BITS-1:0]       luma_count_low [48];
  logic [LUMA_COUNT_HIGH_BITS-1:0] luma_count_high [48];
  logic                            luma_count_carry [48];

  always_comb begin
    for (int e = 0; e < 48; e++) begin
      luma_first[e] = (e < 16) ? eo_luma_first : bo_luma_first;
      luma_first_late[e] = (e < 16) ? eo_luma_first_late : bo_luma_first_late;
      luma_low_next[e] = (luma_first[e] ? '0 : {1'b0, luma_low[e]}) + {1'b0, luma_add_sum[e][SUM_LOW_BITS-1:0]};
      luma_count_low_next[e] = (luma_first[e] ? '0 : {1'b0, luma_count_low[e]})
        + {1'b0, luma_add_count[e][COUNT_LOW_BITS-1:0]};
    end
  end

  always_ff @(posedge luma_clk) begin
    eo_luma_first_late <= eo_luma_first;
    bo_luma_first_late <= bo_luma_first;
    for (int e = 0; e < 48; e++) begin
      luma_low[e] <= luma_low_next[e][SUM_LOW_BITS-1:0];
      luma_carry[e] <= {1'b0, luma_low_next[e][SUM_LOW_BITS]} - {1'b0, luma_add_sum[e][LUMA_SUM_BITS-1]};
      luma_high[e] <= (luma_first_late[e] ? '0 : luma_high[e]) + LUMA_SUM_HIGH_BITS'(signed'(luma_carry[e]));
      luma_count_low[e] <= luma_count_low_next[e][COUNT_LOW_BITS-1:0];
      luma_count_carry[e] <= luma_count_low_next[e][COUNT_LOW_BITS];
      luma_count_high[e] <= (luma_first_late[e] ? '0 : luma_count_high[e])
        + LUMA_COUNT_HIGH_BITS'(luma_count_carry[e]);
    end
  end

  logic                              chroma_first [96];
  logic                              chroma_first_late [96];
  logic [7:0]                        eo_chroma_first_late;
  logic                              bo_chroma_first_late;
  logic [SUM_LOW_BITS:0]             chroma_low_next [96];
  logic [SUM_LOW_BITS-1:0]           chroma_low [96];
  logic [CHROMA_SUM_HIGH_BITS-1:0]   chroma_high [96];
  logic [1:0]                        chroma_carry [96];
  logic [COUNT_LOW_BITS:0]           chroma_count_low_next [96];
  logic [COUNT_LOW_BITS-1:0]         chroma_count_low [96];
  logic [CHROMA_COUNT_HIGH_BITS-1:0] chroma_count_high [96];
  logic                              chroma_count_carry [96];

  always_comb begin
    for (int e = 0; e < 96; e++) begin
      chroma_first[e] = (e < 32) ? eo_chroma_first[e/4] : bo_chroma_first;
      chroma_first_late[e] = (e < 32) ? eo_chroma_first_late[e/4] : bo_chroma_first_late;
      chroma_low_next[e] = (chroma_first[e] ? '0 : {1'b0, chroma_low[e]})
        + {1'b0, chroma_add_sum[e][SUM_LOW_BITS-1:0]};
      chroma_count_low_next[e] = (chroma_first[e] ? '0 : {1'b0, chroma_count_low[e]})
        + {1'b0, chroma_add_count[e][COUNT_LOW_BITS-1:0]};
    end
  end

  always_ff @(posedge chroma_clk) begin
    eo_chroma_first_late <= eo_chroma_first;
    bo_chroma_first_late <= bo_chroma_first;
    for (int e = 0; e < 96; e++) begin
      chroma_low[e] <= chroma_low_next[e][SUM_LOW_BITS-1:0];
      chroma_carry[e] <= {1'b0, chroma_low_next[e][SUM_LOW_BITS]} - {1'b0, chroma_add_sum[e][CHROMA_SUM_BITS-1]};
      chroma_high[e] <= (chroma_first_late[e] ? '0 : chroma_high[e])
        + CHROMA_SUM_HIGH_BITS'(signed'(chroma_carry[e]));
      chroma_count_low[e] <= chroma_count_low_next[e][COUNT_LOW_BITS-1:0];
      chroma_count_carry[e] <= chroma_count_low_next[e][COUNT_LOW_BITS];
      chroma_count_high[e] <= (chroma_first_late[e] ? '0 : chroma_count_high[e])
        + CHROMA_COUNT_HIGH_BITS'(chroma_count_carry[e]);
    end
  end

  // Store ALF results by block
  logic [6:0] alf_entry [256];

  always_ff @(posedge alf_clk) begin
    for (int b = 0; b < 256; b++) begin
      if (alf_valid && (alf_index == 8'(b))) begin
        alf_entry[b] <= {alf_transpose, alf_class};
      end
    end
  end

  // Pack entries: count high part, count carry, count low part, sum high part, sum carry,
  // sum low part
  // Chroma edge entries sit in chain places that luma band entries pass through, so they
  // are widened there.
  logic [LUMA_ENTRY_BITS-1:0]   luma_entry [48];
  logic [CHROMA_ENTRY_BITS-1:0] chroma_entry [96];

  function automatic logic [LUMA_ENTRY_BITS-1:0] widen(input logic [CHROMA_ENTRY_BITS-1:0] entry);
    logic [CHROMA_COUNT_HIGH_BITS-1:0] count_high;
    logic [COUNT_LOW_BITS:0]           count_rest;
    logic [CHROMA_SUM_HIGH_BITS-1:0]   sum_high;
    logic [SUM_LOW_BITS+1:0]           sum_rest;
    {count_high, count_rest, sum_high, sum_rest} = entry;
    return {
      LUMA_COUNT_HIGH_BITS'(count_high), count_rest,
      LUMA_SUM_HIGH_BITS'(signed'(sum_high)), sum_rest
    };
  endfunction

  always_comb begin
    for (int e = 0; e < 48; e++) begin
      luma_entry[e] = {
        luma_count_high[e], luma_count_carry[e], luma_count_low[e],
        luma_high[e], luma_carry[e], luma_low[e]
      };
    end
    for (int e = 0; e < 96; e++) begin
      chroma_entry[e] = {
        chroma_count_high[e], chroma_count_carry[e], chroma_count_low[e],
        chroma_high[e], chroma_carry[e], chroma_low[e]
      };
    end
  end

  // Pack the ALF entries in packet order
  logic [1791:0] alf_field;

  always_comb begin
    for (int b = 0; b < 256; b++) begin
      alf_field[7*b +: 7] = alf_entry[b];
    end
  end

  // Shift the finished copy toward the port, one entry pair every three SAO beats
  logic [2*LUMA_ENTRY_BITS-1:0]   wide_pair [WIDE_PAIRS];
  logic [2*CHROMA_ENTRY_BITS-1:0] narrow_pair [NARROW_PAIRS];
  logic [31:0]                    alf_word [56];

  always_ff @(posedge shadow_clk) begin
    for (int p = 0; p < WIDE_PAIRS; p++) begin
      if ((p < 8) && luma_move) begin
        wide_pair[p] <= {luma_entry[2*p+1], luma_entry[2*p]};
      end else if ((p >= 24) && luma_move) begin
        wide_pair[p] <= {luma_entry[2*p-31], luma_entry[2*p-32]};
      end else if ((p >= 8) && (p < 24) && chroma_move) begin
        wide_pair[p] <= {widen(chroma_entry[2*p-15]), widen(chroma_entry[2*p-16])};
      end else if (sao_shift) begin
        if (p < WIDE_PAIRS - 1) begin
          wide_pair[p] <= wide_pair[p+1];
        end else begin
          wide_pair[p] <= {
            widen(narrow_pair[0][2*CHROMA_ENTRY_BITS-1:CHROMA_ENTRY_BITS]),
            widen(narrow_pair[0][CHROMA_ENTRY_BITS-1:0])
          };
        end
      end
    end
    for (int p = 0; p < NARROW_PAIRS; p++) begin
      if (chroma_move) begin
        narrow_pair[p] <= {chroma_entry[32+2*p+1], chroma_entry[32+2*p]};
      end else if (sao_shift && (p < NARROW_PAIRS - 1)) begin
        narrow_pair[p] <= narrow_pair[p+1];
      end
    end
    if (alf_move) begin
      shadow_width8 <= alf_done_width8;
      shadow_height8 <= alf_done_height8;
    end
    for (int w = 0; w < 56; w++) begin
      if (alf_move) begin
        alf_word[w] <= alf_field[32*w +: 32];
      end else if (alf_shift && (w < 55)) begin
        alf_word[w] <= alf_word[w+1];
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
  logic        body_zero;
  logic        start;
  logic        emit;
  logic        last_beat;
  logic        in_sao;
  logic        in_alf;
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
  assign in_sao = (beat >= 9'(SAO_FIRST_BEAT)) && (beat < 9'(ALF_FIRST_BEAT));
  assign in_alf = (beat >= 9'(ALF_FIRST_BEAT));

  // Shift the copy only in its own packet, because substitutes can go out while it waits
  assign sao_shift = emit && from_shadow && in_sao && (phase == 2'd2);
  assign alf_shift = emit && from_shadow && in_alf;

  // Clear the blocks outside the valid area as the ALF words leave
  // A word holds bits of up to six entries, from entry alf_base on, and its bit j belongs to
  // entry alf_base + (alf_offset + j) / 7.
  logic [7:0]  alf_base;
  logic [2:0]  alf_offset;
  logic [5:0]  alf_entry_valid;
  logic [31:0] alf_mask;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      logic [7:0] entry;
      entry = alf_base + 8'(k);
      alf_entry_valid[k] = ({1'b0, entry[3:0]} < {shadow_width8, 1'b0}) && ({1'b0, entry[7:4]} < {shadow_height8, 1'b0});
    end
    for (int j = 0; j < 32; j++) begin
      alf_mask[j] = ((32'(alf_offset) + j % 7) >= 7) ? alf_entry_valid[j / 7 + 1] : alf_entry_valid[j / 7];
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      alf_base <= 8'd0;
      alf_offset <= 3'd0;
    end else if (alf_shift) begin
      if (alf_offset >= 3'd3) begin
        alf_base <= alf_base + 8'd5;
        alf_offset <= alf_offset - 3'd3;
      end else begin
        alf_base <= alf_base + 8'd4;
        alf_offset <= alf_offset + 3'd4;
      end
    end
  end

  // Add up the parts of the head pair, then split it into beats, sums sign-extended and
  // counts zero-extended
  function automatic logic [LUMA_COUNT_BITS+LUMA_SUM_BITS-1:0] total(input logic [LUMA_ENTRY_BITS-1:0] entry);
    logic [LUMA_COUNT_HIGH_BITS-1:0] count_high;
    logic                            count_carry;
    logic [COUNT_LOW_BITS-1:0]       count_low;
    logic [LUMA_SUM_HIGH_BITS-1:0]   sum_high;
    logic [1:0]                      sum_carry;
    logic [SUM_LOW_BITS-1:0]         sum_low;
    {count_high, count_carry, count_low, sum_high, sum_carry, sum_low} = entry;
    return {
      count_high + LUMA_COUNT_HIGH_BITS'(count_carry), count_low,
      sum_high + LUMA_SUM_HIGH_BITS'(signed'(sum_carry)), sum_low
    };
  endfunction

  assign {head_count0, head_sum0} = total(wide_pair[0][LUMA_ENTRY_BITS-1:0]);
  assign {head_count1, head_sum1} = total(wide_pair[0][2*LUMA_ENTRY_BITS-1:LUMA_ENTRY_BITS]);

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
    end else if (in_sao) begin
      beat_data = sao_beat;
    end else begin
      beat_data = alf_word[0] & alf_mask;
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
      end else if (emit) begin
        beat <= beat + 9'd1;
        if (in_sao) begin
          phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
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

`ifndef SYNTHESIS
  // Check the shadow hand-over from the first sampled reset on
  // Registers and the reset input may start in any state, so the process waits for a reset
  // before its first check. A flag for this could itself start set.
  always begin
    @(posedge core_clk iff !core_rst_n);
    forever begin
      @(posedge core_clk);
      if (core_rst_n) begin
        // A CTU's first centre must never clear totals that are still waiting for the shadow
        assert (!(eo_luma_valid && eo_luma_first) || !luma_done || luma_move);
        assert (!(eo_chroma_valid && eo_chroma_first[0]) || !chroma_done || chroma_move);
        assert (!(alf_valid && alf_done) || alf_move);
      end
    end
  end
`endif

endmodule
