// SAO edge statistics

module lane_sao_eo
  import tmc_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         cg_enable,

  input  logic         luma_valid,
  input  logic         luma_first,
  input  logic         luma_last,
  input  logic         luma_parity,
  input  logic         luma_at_left,
  input  logic         luma_at_right,
  input  logic         luma_at_top,
  input  logic         luma_at_bottom,
  input  logic         luma_left_avail,
  input  logic         luma_top_avail,
  input  logic [10*LUMA_PER_CYCLE+59:0] luma_up,
  input  logic [10*LUMA_PER_CYCLE+59:0] luma_mid,
  input  logic [10*LUMA_PER_CYCLE+59:0] luma_down,
  input  logic [10*LUMA_PER_CYCLE-1:0]  luma_orig,

  input  logic         chroma_valid,
  input  logic         chroma_first,
  input  logic         chroma_last,
  input  logic         chroma_parity,
  input  logic         chroma_at_left,
  input  logic         chroma_at_right,
  input  logic         chroma_at_top,
  input  logic         chroma_at_bottom,
  input  logic         chroma_left_avail,
  input  logic         chroma_top_avail,
  input  logic [5*LUMA_PER_CYCLE+39:0] chroma_up,
  input  logic [5*LUMA_PER_CYCLE+39:0] chroma_mid,
  input  logic [5*LUMA_PER_CYCLE+39:0] chroma_down,
  input  logic [5*LUMA_PER_CYCLE-1:0]  chroma_orig,

  output logic         eo_luma_valid,
  output logic         eo_luma_first,
  output logic         eo_luma_last,
  output logic         eo_luma_parity,
  output logic [52*LUMA_PER_CYCLE-1:0] eo_luma_sum,
  output logic [12*LUMA_PER_CYCLE-1:0] eo_luma_count,

  output logic         eo_chroma_valid,
  output logic [7:0]   eo_chroma_first,
  output logic         eo_chroma_last,
  output logic         eo_chroma_parity,
  output logic [32*(LUMA_PER_CYCLE/4+10)-1:0] eo_chroma_sum,
  output logic [32*(LUMA_PER_CYCLE/4)-1:0]    eo_chroma_count
);

  // Size the sums, luma in groups of four samples and chroma over a plane's samples of a step
  localparam int GROUPS = LUMA_PER_CYCLE / 4;
  localparam int PLANE_SAMPLES = LUMA_PER_CYCLE / 4;
  localparam int ROW_SAMPLES = LUMA_PER_CYCLE + 6;
  localparam int PLANE_ROW_SAMPLES = PLANE_SAMPLES + 2;
  localparam int CHROMA_PART_BITS = PLANE_SAMPLES + 10;
  localparam int CHROMA_COUNT_BITS = PLANE_SAMPLES;

  // Decode categories 1 to 4 one hot from the order against both neighbours
  function automatic logic [3:0] category_of(
    input logic less_a,
    input logic more_a,
    input logic less_b,
    input logic more_b
  );
    logic equal_a;
    logic equal_b;
    equal_a = !less_a && !more_a;
    equal_b = !less_b && !more_b;
    category_of[0] = less_a && less_b;
    category_of[1] = (less_a && equal_b) || (equal_a && less_b);
    category_of[2] = (more_a && equal_b) || (equal_a && more_b);
    category_of[3] = more_a && more_b;
  endfunction

  function automatic logic [3:0] category(
    input logic [9:0] centre,
    input logic [9:0] side_a,
    input logic [9:0] side_b
  );
    return category_of(centre < side_a, centre > side_a, centre < side_b, centre > side_b);
  endfunction

  function automatic logic [9:0] sample(input logic [10*ROW_SAMPLES-1:0] row, input int column);
    return row[10*column +: 10];
  endfunction

  // Sum the selected differences of four samples
  function automatic logic [12:0] masked_sum4(input logic [43:0] diff, input logic [3:0] hit);
    logic [11:0] pair_sum [2];
    for (int j = 0; j < 2; j++) begin
      pair_sum[j] = ({12{hit[2*j]}} & {diff[22*j+10], diff[22*j +: 11]})
        + ({12{hit[2*j+1]}} & {diff[22*j+21], diff[22*j+11 +: 11]});
    end
    return {pair_sum[0][11], pair_sum[0]} + {pair_sum[1][11], pair_sum[1]};
  endfunction

  // Gate the datapath clock
  // Keep the clock on for a cycle after a step leaves, so that the output registers load the
  // zero sums and first flags of an empty step. The accumulators add them without an enable,
  // and with gating off they would add a held step twice.
  logic gclk;
  logic a_luma_valid;
  logic a_chroma_valid;

  tmc_cg u_cg (
    .clk     (core_clk),
    .enable  (~cg_enable | luma_valid | chroma_valid | a_luma_valid | a_chroma_valid | eo_luma_valid
              | eo_chroma_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Classify luma samples
  // A step that is not valid classifies nothing, so its sums below are zero.
  logic        left_ok;
  logic        right_ok;
  logic        vertical_ok;
  logic [3:0]  luma_category [4][LUMA_PER_CYCLE];
  logic [10:0] luma_diff [LUMA_PER_CYCLE];
  logic        luma_horizontal_ok [LUMA_PER_CYCLE];
  logic [9:0]  luma_centre [LUMA_PER_CYCLE];
  logic        pair_less [LUMA_PER_CYCLE+1];
  logic        pair_more [LUMA_PER_CYCLE+1];

  assign left_ok = !luma_at_left || luma_left_avail;
  assign right_ok = !luma_at_right;
  assign vertical_ok = luma_valid && (!luma_at_top || luma_top_avail) && !luma_at_bottom;

  // Compare each horizontal pair once, for the sample on either side
  always_comb begin
    for (int p = 0; p <= LUMA_PER_CYCLE; p++) begin
      pair_less[p] = sample(luma_mid, p + 2) < sample(luma_mid, p + 3);
      pair_more[p] = sample(luma_mid, p + 2) > sample(luma_mid, p + 3);
    end
    for (int i = 0; i < LUMA_PER_CYCLE; i++) begin
      luma_horizontal_ok[i] = luma_valid && (i > 0 || left_ok) && (i < LUMA_PER_CYCLE - 1 || right_ok);
      luma_centre[i] = sample(luma_mid, i + 3);
      luma_category[0][i] = luma_horizontal_ok[i]
        ? category_of(pair_more[i], pair_less[i], pair_less[i+1], pair_more[i+1]) : 4'd0;
      luma_category[1][i] = vertical_ok
        ? category(luma_centre[i], sample(luma_up, i + 3), sample(luma_down, i + 3)) : 4'd0;
      luma_category[2][i] = (vertical_ok && luma_horizontal_ok[i])
        ? category(luma_centre[i], sample(luma_up, i + 2), sample(luma_down, i + 4)) : 4'd0;
      luma_category[3][i] = (vertical_ok && luma_horizontal_ok[i])
        ? category(luma_centre[i], sample(luma_up, i + 4), sample(luma_down, i + 2)) : 4'd0;
      luma_diff[i] = {1'b0, luma_orig[10*i +: 10]} - {1'b0, luma_centre[i]};
    end
  end

  // Classify chroma samples, Cb then Cr
  logic        chroma_left_ok;
  logic        chroma_right_ok;
  logic        chroma_vertical_ok;
  logic [3:0]  chroma_category [2][4][PLANE_SAMPLES];
  logic [10:0] chroma_diff [2][PLANE_SAMPLES];
  logic        chroma_horizontal_ok [PLANE_SAMPLES];
  logic [9:0]  chroma_row_up [2][PLANE_ROW_SAMPLES];
  logic [9:0]  chroma_row_mid [2][PLANE_ROW_SAMPLES];
  logic [9:0]  chroma_row_down [2][PLANE_ROW_SAMPLES];

  assign chroma_left_ok = !chroma_at_left || chroma_left_avail;
  assign chroma_right_ok = !chroma_at_right;
  assign chroma_vertical_ok = chroma_valid && (!chroma_at_top || chroma_top_avail) && !chroma_at_bottom;

  always_comb begin
    for (int i = 0; i < PLANE_SAMPLES; i++) begin
      chroma_horizontal_ok[i] = chroma_valid && (i > 0 || chroma_left_ok)
        && (i < PLANE_SAMPLES - 1 || chroma_right_ok);
    end
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < PLANE_ROW_SAMPLES; j++) begin
        chroma_row_up[c][j] = chroma_up[10*(PLANE_ROW_SAMPLES*c + j) +: 10];
        chroma_row_mid[c][j] = chroma_mid[10*(PLANE_ROW_SAMPLES*c + j) +: 10];
        chroma_row_down[c][j] = chroma_down[10*(PLANE_ROW_SAMPLES*c + j) +: 10];
      end
    end
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < PLANE_SAMPLES; i++) begin
        chroma_category[c][0][i] = chroma_horizontal_ok[i]
          ? category(chroma_row_mid[c][i+1], chroma_row_mid[c][i], chroma_row_mid[c][i+2]) : 4'd0;
        chroma_category[c][1][i] = chroma_vertical_ok
          ? category(chroma_row_mid[c][i+1], chroma_row_up[c][i+1], chroma_row_down[c][i+1]) : 4'd0;
        chroma_category[c][2][i] = (chroma_vertical_ok && chroma_horizontal_ok[i])
          ? category(chroma_row_mid[c][i+1], chroma_row_up[c][i], chroma_row_down[c][i+2]) : 4'd0;
        chroma_category[c][3][i] = (chroma_vertical_ok && chroma_horizontal_ok[i])
          ? category(chroma_row_mid[c][i+1], chroma_row_up[c][i+2], chroma_row_down[c][i]) : 4'd0;
        chroma_diff[c][i] = {1'b0, chroma_orig[10*(PLANE_SAMPLES*c + i) +: 10]} - {1'b0, chroma_row_mid[c][i+1]};
      end
    end
  end

  // Register categories and differences
  logic [3:0]  a_luma_category [4][LUMA_PER_CYCLE];
  logic [10:0] a_luma_diff [LUMA_PER_CYCLE];
  logic        a_luma_first;
  logic        a_luma_last;
  logic        a_luma_parity;
  logic [3:0]  a_chroma_category [2][4][PLANE_SAMPLES];
  logic [10:0] a_chroma_diff [2][PLANE_SAMPLES];
  logic        a_chroma_first;
  logic        a_chroma_last;
  logic        a_chroma_parity;

  always_ff @(posedge gclk) begin
    a_luma_category <= luma_category;
    a_luma_diff <= luma_diff;
    a_luma_first <= luma_valid && luma_first;
    a_luma_last <= luma_valid && luma_last;
    a_luma_parity <= luma_parity;
    a_chroma_category <= chroma_category;
    a_chroma_diff <= chroma_diff;
    a_chroma_first <= chroma_valid && chroma_first;
    a_chroma_last <= chroma_valid && chroma_last;
    a_chroma_parity <= chroma_parity;
  end

  // Sum each entry over the step's samples, luma in groups of four
  logic [12:0] luma_sum [16][GROUPS];
  logic [2:0]  luma_count [16][GROUPS];
  logic [CHROMA_PART_BITS-1:0]  chroma_sum [32];
  logic [CHROMA_COUNT_BITS-1:0] chroma_count [32];
  logic [11*LUMA_PER_CYCLE-1:0] luma_diff_word;
  logic [LUMA_PER_CYCLE-1:0]    luma_hit_word [16];

  always_comb begin
    for (int i = 0; i < LUMA_PER_CYCLE; i++) begin
      luma_diff_word[11*i +: 11] = a_luma_diff[i];
    end
    for (int k = 0; k < 4; k++) begin
      for (int cat = 0; cat < 4; cat++) begin
        for (int i = 0; i < LUMA_PER_CYCLE; i++) begin
          luma_hit_word[4*k + cat][i] = a_luma_category[k][i][cat];
        end
        for (int h = 0; h < GROUPS; h++) begin
          luma_sum[4*k + cat][h] = masked_sum4(luma_diff_word[44*h +: 44], luma_hit_word[4*k + cat][4*h +: 4]);
          luma_count[4*k + cat][h] = 3'(luma_hit_word[4*k + cat][4*h]) + 3'(luma_hit_word[4*k + cat][4*h+1])
            + 3'(luma_hit_word[4*k + cat][4*h+2]) + 3'(luma_hit_word[4*k + cat][4*h+3]);
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 4; k++) begin
        for (int cat = 0; cat < 4; cat++) begin
          chroma_sum[16*c + 4*k + cat] = '0;
          chroma_count[16*c + 4*k + cat] = '0;
          for (int i = 0; i < PLANE_SAMPLES; i++) begin
            if (a_chroma_category[c][k][i][cat]) begin
              chroma_sum[16*c + 4*k + cat] = chroma_sum[16*c + 4*k + cat]
                + CHROMA_PART_BITS'(signed'(a_chroma_diff[c][i]));
              chroma_count[16*c + 4*k + cat] = chroma_count[16*c + 4*k + cat] + 1'b1;
            end
          end
        end
      end
    end
  end

  // Register entry sums
  always_ff @(posedge gclk) begin
    for (int e = 0; e < 16; e++) begin
      for (int h = 0; h < GROUPS; h++) begin
        eo_luma_sum[13*(GROUPS*e+h) +: 13] <= luma_sum[e][h];
        eo_luma_count[3*(GROUPS*e+h) +: 3] <= luma_count[e][h];
      end
    end
    eo_luma_first <= a_luma_first;
    eo_luma_last <= a_luma_last;
    eo_luma_parity <= a_luma_parity;
    for (int e = 0; e < 32; e++) begin
      eo_chroma_sum[CHROMA_PART_BITS*e +: CHROMA_PART_BITS] <= chroma_sum[e];
      eo_chroma_count[CHROMA_COUNT_BITS*e +: CHROMA_COUNT_BITS] <= chroma_count[e];
    end
    // Copy the first flag once for each group of four chroma entries, because one flop
    // driving all 32 entries' accumulator selects was the lane's worst path
    eo_chroma_first <= {8{a_chroma_first}};
    eo_chroma_last <= a_chroma_last;
    eo_chroma_parity <= a_chroma_parity;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      a_luma_valid <= 1'b0;
      a_chroma_valid <= 1'b0;
      eo_luma_valid <= 1'b0;
      eo_chroma_valid <= 1'b0;
    end else begin
      a_luma_valid <= luma_valid;
      a_chroma_valid <= chroma_valid;
      eo_luma_valid <= a_luma_valid;
      eo_chroma_valid <= a_chroma_valid;
    end
  end

endmodule
