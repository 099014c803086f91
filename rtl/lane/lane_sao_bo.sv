// SAO band statistics

module lane_sao_bo (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic          cg_enable,

  input  logic          luma_valid,
  input  logic          luma_first,
  input  logic [139:0]  luma_mid,
  input  logic [79:0]   luma_orig,

  input  logic          chroma_valid,
  input  logic          chroma_first,
  input  logic [79:0]   chroma_mid,
  input  logic [39:0]   chroma_orig,

  output logic          bo_luma_valid,
  output logic          bo_luma_first,
  output logic [831:0]  bo_luma_sum,
  output logic [191:0]  bo_luma_count,

  output logic          bo_chroma_valid,
  output logic          bo_chroma_first,
  output logic [767:0]  bo_chroma_sum,
  output logic [127:0]  bo_chroma_count
);

  // Split the bins among index copies
  localparam int LUMA_GROUPS = 2;
  localparam int LUMA_GROUP_BINS = 32 / LUMA_GROUPS;
  localparam int CHROMA_GROUPS = 2;
  localparam int CHROMA_GROUP_BINS = 32 / CHROMA_GROUPS;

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
  logic gclk;
  logic a_luma_valid;
  logic a_chroma_valid;

  tmc_cg u_cg (
    .clk     (core_clk),
    .enable  (~cg_enable | luma_valid | chroma_valid | a_luma_valid | a_chroma_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Find band and difference
  logic [4:0]  luma_band [8];
  logic [10:0] luma_diff [8];
  logic [4:0]  chroma_band [2][2];
  logic [10:0] chroma_diff [2][2];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      luma_band[i] = luma_mid[10*(i+3) + 5 +: 5];
      luma_diff[i] = {1'b0, luma_orig[10*i +: 10]} - {1'b0, luma_mid[10*(i+3) +: 10]};
    end
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 2; i++) begin
        chroma_band[c][i] = chroma_mid[40*c + 10*(i+1) + 5 +: 5];
        chroma_diff[c][i] = {1'b0, chroma_orig[20*c + 10*i +: 10]} - {1'b0, chroma_mid[40*c + 10*(i+1) +: 10]};
      end
    end
  end

  // Register one copy of band and difference for each group of bins
  // Luma bands are decoded ahead of the register, one hot within each group, because eight
  // samples meet in every bin.
  logic [LUMA_GROUP_BINS-1:0] a_luma_hit [LUMA_GROUPS][8];
  logic [10:0] a_luma_diff [LUMA_GROUPS][8];
  logic        a_luma_first;
  logic [4:0]  a_chroma_band [2][CHROMA_GROUPS][2];
  logic [10:0] a_chroma_diff [2][CHROMA_GROUPS][2];
  logic        a_chroma_first;

  always_ff @(posedge gclk) begin
    if (luma_valid) begin
      for (int g = 0; g < LUMA_GROUPS; g++) begin
        for (int i = 0; i < 8; i++) begin
          for (int k = 0; k < LUMA_GROUP_BINS; k++) begin
            a_luma_hit[g][i][k] <= (luma_band[i] == 5'(LUMA_GROUP_BINS*g + k));
          end
          a_luma_diff[g][i] <= luma_diff[i];
        end
      end
      a_luma_first <= luma_first;
    end
    if (chroma_valid) begin
      for (int c = 0; c < 2; c++) begin
        for (int g = 0; g < CHROMA_GROUPS; g++) begin
          for (int i = 0; i < 2; i++) begin
            a_chroma_band[c][g][i] <= chroma_band[c][i];
            a_chroma_diff[c][g][i] <= chroma_diff[c][i];
          end
        end
      end
      a_chroma_first <= chroma_first;
    end
  end

  // Sum each bin over the cycle's samples, luma in two halves of four samples
  // The accumulator adds both halves, which keeps this stage to two adder levels.
  logic [12:0] luma_sum [32][2];
  logic [2:0]  luma_count [32][2];
  logic [11:0] chroma_sum [2][32];
  logic [1:0]  chroma_count [2][32];

  logic [87:0] luma_diff_word [LUMA_GROUPS];
  logic [7:0]  luma_hit_word [32];

  always_comb begin
    for (int g = 0; g < LUMA_GROUPS; g++) begin
      for (int i = 0; i < 8; i++) begin
        luma_diff_word[g][11*i +: 11] = a_luma_diff[g][i];
      end
    end
    for (int bin = 0; bin < 32; bin++) begin
      for (int i = 0; i < 8; i++) begin
        luma_hit_word[bin][i] = a_luma_hit[bin / LUMA_GROUP_BINS][i][bin % LUMA_GROUP_BINS];
      end
      for (int h = 0; h < 2; h++) begin
        luma_sum[bin][h] = masked_sum4(luma_diff_word[bin / LUMA_GROUP_BINS][44*h +: 44], luma_hit_word[bin][4*h +: 4]);
        luma_count[bin][h] = 3'(luma_hit_word[bin][4*h]) + 3'(luma_hit_word[bin][4*h+1])
          + 3'(luma_hit_word[bin][4*h+2]) + 3'(luma_hit_word[bin][4*h+3]);
      end
    end
  end


  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int bin = 0; bin < 32; bin++) begin
        chroma_sum[c][bin] = 12'd0;
        chroma_count[c][bin] = 2'd0;
        for (int i = 0; i < 2; i++) begin
          if (a_chroma_band[c][bin / CHROMA_GROUP_BINS][i] == 5'(bin)) begin
            chroma_sum[c][bin] = chroma_sum[c][bin]
              + {a_chroma_diff[c][bin / CHROMA_GROUP_BINS][i][10], a_chroma_diff[c][bin / CHROMA_GROUP_BINS][i]};
            chroma_count[c][bin] = chroma_count[c][bin] + 2'd1;
          end
        end
      end
    end
  end

  // Register bin sums ahead of the accumulators
  always_ff @(posedge gclk) begin
    if (a_luma_valid) begin
      for (int bin = 0; bin < 32; bin++) begin
        for (int h = 0; h < 2; h++) begin
          bo_luma_sum[13*(2*bin+h) +: 13] <= luma_sum[bin][h];
          bo_luma_count[3*(2*bin+h) +: 3] <= luma_count[bin][h];
        end
      end
      bo_luma_first <= a_luma_first;
    end
    if (a_chroma_valid) begin
      for (int c = 0; c < 2; c++) begin
        for (int bin = 0; bin < 32; bin++) begin
          bo_chroma_sum[12*(32*c + bin) +: 12] <= chroma_sum[c][bin];
          bo_chroma_count[2*(32*c + bin) +: 2] <= chroma_count[c][bin];
        end
      end
      bo_chroma_first <= a_chroma_first;
    end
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
