// SAO band statistics

module lane_sao_bo
  import tmc_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         cg_enable,

  input  logic         luma_valid,
  input  logic         luma_first,
  input  logic [10*LUMA_PER_CYCLE+59:0] luma_mid,
  input  logic [10*LUMA_PER_CYCLE-1:0]  luma_orig,

  input  logic         chroma_valid,
  input  logic         chroma_first,
  input  logic [5*LUMA_PER_CYCLE+39:0] chroma_mid,
  input  logic [5*LUMA_PER_CYCLE-1:0]  chroma_orig,

  output logic         bo_luma_valid,
  output logic         bo_luma_first,
  output logic [104*LUMA_PER_CYCLE-1:0] bo_luma_sum,
  output logic [24*LUMA_PER_CYCLE-1:0]  bo_luma_count,

  output logic         bo_chroma_valid,
  output logic         bo_chroma_first,
  output logic [64*(LUMA_PER_CYCLE/4+10)-1:0] bo_chroma_sum,
  output logic [64*(LUMA_PER_CYCLE/4)-1:0]    bo_chroma_count
);

  // Size the sums, luma in groups of four samples and chroma over a plane's samples of a step
  localparam int GROUPS = LUMA_PER_CYCLE / 4;
  localparam int PLANE_SAMPLES = LUMA_PER_CYCLE / 4;
  localparam int PLANE_ROW_SAMPLES = PLANE_SAMPLES + 2;
  localparam int CHROMA_PART_BITS = PLANE_SAMPLES + 10;
  localparam int CHROMA_COUNT_BITS = PLANE_SAMPLES;

  // Split the bins among index copies
  localparam int LUMA_COPIES = 2;
  localparam int LUMA_COPY_BINS = 32 / LUMA_COPIES;
  localparam int CHROMA_COPIES = 2;
  localparam int CHROMA_COPY_BINS = 32 / CHROMA_COPIES;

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
  // zero sums and first flags of an empty step, which the accumulators add without an enable
  logic gclk;
  logic a_luma_valid;
  logic a_chroma_valid;

  tmc_cg u_cg (
    .clk     (core_clk),
    .enable  (~cg_enable | luma_valid | chroma_valid | a_luma_valid | a_chroma_valid | bo_luma_valid
              | bo_chroma_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Find band and difference
  logic [4:0]  luma_band [LUMA_PER_CYCLE];
  logic [10:0] luma_diff [LUMA_PER_CYCLE];
  logic [4:0]  chroma_band [2][PLANE_SAMPLES];
  logic [10:0] chroma_diff [2][PLANE_SAMPLES];

  always_comb begin
    for (int i = 0; i < LUMA_PER_CYCLE; i++) begin
      luma_band[i] = luma_mid[10*(i+3) + 5 +: 5];
      luma_diff[i] = {1'b0, luma_orig[10*i +: 10]} - {1'b0, luma_mid[10*(i+3) +: 10]};
    end
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < PLANE_SAMPLES; i++) begin
        chroma_band[c][i] = chroma_mid[10*(PLANE_ROW_SAMPLES*c + i + 1) + 5 +: 5];
        chroma_diff[c][i] = {1'b0, chroma_orig[10*(PLANE_SAMPLES*c + i) +: 10]}
          - {1'b0, chroma_mid[10*(PLANE_ROW_SAMPLES*c + i + 1) +: 10]};
      end
    end
  end

  // Register one copy of band and difference for each group of bins
  // Bands are decoded ahead of the register, one hot within each copy, and a step that is
  // not valid hits no bin.
  logic [LUMA_COPY_BINS-1:0]   a_luma_hit [LUMA_COPIES][LUMA_PER_CYCLE];
  logic [10:0]                 a_luma_diff [LUMA_COPIES][LUMA_PER_CYCLE];
  logic                        a_luma_first;
  logic [CHROMA_COPY_BINS-1:0] a_chroma_hit [2][CHROMA_COPIES][PLANE_SAMPLES];
  logic [10:0]                 a_chroma_diff [2][CHROMA_COPIES][PLANE_SAMPLES];
  logic                        a_chroma_first;

  always_ff @(posedge gclk) begin
    for (int g = 0; g < LUMA_COPIES; g++) begin
      for (int i = 0; i < LUMA_PER_CYCLE; i++) begin
        for (int k = 0; k < LUMA_COPY_BINS; k++) begin
          a_luma_hit[g][i][k] <= luma_valid && (luma_band[i] == 5'(LUMA_COPY_BINS*g + k));
        end
        a_luma_diff[g][i] <= luma_diff[i];
      end
    end
    a_luma_first <= luma_valid && luma_first;
    for (int c = 0; c < 2; c++) begin
      for (int g = 0; g < CHROMA_COPIES; g++) begin
        for (int i = 0; i < PLANE_SAMPLES; i++) begin
          for (int k = 0; k < CHROMA_COPY_BINS; k++) begin
            a_chroma_hit[c][g][i][k] <= chroma_valid && (chroma_band[c][i] == 5'(CHROMA_COPY_BINS*g + k));
          end
          a_chroma_diff[c][g][i] <= chroma_diff[c][i];
        end
      end
    end
    a_chroma_first <= chroma_valid && chroma_first;
  end

  // Sum each bin over the step's samples, luma in groups of four
  logic [12:0]                  luma_sum [32][GROUPS];
  logic [2:0]                   luma_count [32][GROUPS];
  logic [CHROMA_PART_BITS-1:0]  chroma_sum [2][32];
  logic [CHROMA_COUNT_BITS-1:0] chroma_count [2][32];
  logic [11*LUMA_PER_CYCLE-1:0] luma_diff_word [LUMA_COPIES];
  logic [LUMA_PER_CYCLE-1:0]    luma_hit_word [32];

  always_comb begin
    for (int g = 0; g < LUMA_COPIES; g++) begin
      for (int i = 0; i < LUMA_PER_CYCLE; i++) begin
        luma_diff_word[g][11*i +: 11] = a_luma_diff[g][i];
      end
    end
    for (int bin = 0; bin < 32; bin++) begin
      for (int i = 0; i < LUMA_PER_CYCLE; i++) begin
        luma_hit_word[bin][i] = a_luma_hit[bin / LUMA_COPY_BINS][i][bin % LUMA_COPY_BINS];
      end
      for (int h = 0; h < GROUPS; h++) begin
        luma_sum[bin][h] = masked_sum4(luma_diff_word[bin / LUMA_COPY_BINS][44*h +: 44], luma_hit_word[bin][4*h +: 4]);
        luma_count[bin][h] = 3'(luma_hit_word[bin][4*h]) + 3'(luma_hit_word[bin][4*h+1])
          + 3'(luma_hit_word[bin][4*h+2]) + 3'(luma_hit_word[bin][4*h+3]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int bin = 0; bin < 32; bin++) begin
        chroma_sum[c][bin] = '0;
        chroma_count[c][bin] = '0;
        for (int i = 0; i < PLANE_SAMPLES; i++) begin
          if (a_chroma_hit[c][bin / CHROMA_COPY_BINS][i][bin % CHROMA_COPY_BINS]) begin
            chroma_sum[c][bin] = chroma_sum[c][bin]
              + CHROMA_PART_BITS'(signed'(a_chroma_diff[c][bin / CHROMA_COPY_BINS][i]));
            chroma_count[c][bin] = chroma_count[c][bin] + 1'b1;
          end
        end
      end
    end
  end

  // Register bin sums ahead of the accumulators
  always_ff @(posedge gclk) begin
    for (int bin = 0; bin < 32; bin++) begin
      for (int h = 0; h < GROUPS; h++) begin
        bo_luma_sum[13*(GROUPS*bin+h) +: 13] <= luma_sum[bin][h];
        bo_luma_count[3*(GROUPS*bin+h) +: 3] <= luma_count[bin][h];
      end
    end
    bo_luma_first <= a_luma_first;
    for (int c = 0; c < 2; c++) begin
      for (int bin = 0; bin < 32; bin++) begin
        bo_chroma_sum[CHROMA_PART_BITS*(32*c + bin) +: CHROMA_PART_BITS] <= chroma_sum[c][bin];
        bo_chroma_count[CHROMA_COUNT_BITS*(32*c + bin) +: CHROMA_COUNT_BITS] <= chroma_count[c][bin];
      end
    end
    bo_chroma_first <= a_chroma_first;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      a_luma_valid <= 1'b0;
      a_chroma_valid <= 1'b0;
      bo_luma_valid <= 1'b0;
      bo_chroma_valid <= 1'b0;
    end else begin
      a_luma_valid <= luma_valid;
      a_chroma_valid <= chroma_valid;
      bo_luma_valid <= a_luma_valid;
      bo_chroma_valid <= a_chroma_valid;
    end
  end

endmodule
