// ALF block classification

module lane_alf
  import tmc_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         cg_enable,

  input  logic         luma_valid,
  input  logic         luma_parity,
  input  logic [5:0]   luma_y,
  input  logic [3:0]   luma_column,
  input  logic [3:0]   luma_width8,
  input  logic [3:0]   luma_height8,
  input  logic         luma_last,
  input  logic         luma_at_top,
  input  logic         luma_at_bottom,
  input  logic [10*LUMA_PER_CYCLE+59:0] luma_up,
  input  logic [10*LUMA_PER_CYCLE+59:0] luma_mid,
  input  logic [10*LUMA_PER_CYCLE+59:0] luma_down,

  output logic         alf_valid,
  output logic [7:0]   alf_index,
  output logic [4:0]   alf_class,
  output logic [1:0]   alf_transpose,
  output logic         alf_last,
  output logic         alf_parity,
  output logic [3:0]   alf_width8,
  output logic [3:0]   alf_height8
);

  // Refuse other sizes, because a step must hold exactly one block column for the
  // classifier below, which takes one block a cycle
  if (LUMA_PER_CYCLE != 4) begin : g_step_check
    $error("lane_alf needs LUMA_PER_CYCLE = 4");
  end

  // Form 2 centre - side_a - side_b, from -2046 to 2046; its magnitude follows a stage later
  function automatic logic [11:0] laplacian(
    input logic [9:0] centre,
    input logic [9:0] side_a,
    input logic [9:0] side_b
  );
    return {1'b0, centre, 1'b0} - {2'b00, side_a} - {2'b00, side_b};
  endfunction

  // Take the one's complement magnitude; the missing one is added as a separate carry
  function automatic logic [10:0] ones_magnitude(input logic [11:0] value);
    return value[11] ? ~value[10:0] : value[10:0];
  endfunction

  // Gate the datapath clock
  logic gclk;
  logic l0_valid;
  logic l1_valid;
  logic g_valid;
  logic l2_valid;
  logic c_valid;
  logic l4_valid;
  logic l5_valid;
  logic p_valid;
  logic l6_valid;

  tmc_cg u_cg (
    .clk     (core_clk),
    .enable  (~cg_enable | luma_valid | l0_valid | l1_valid | g_valid | l2_valid | c_valid | l4_valid
              | l5_valid | p_valid | l6_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Align the rows to the block's positions
  // The centre row is sampled where x + y is even. The extra row is row -1 at the top of a
  // CTU (the centre row itself without a row above) and row H at the bottom, sampled on the
  // other columns. Its own row above is itself, because of the clamp, and the centre row lies
  // below it. The padding row, which fills block rows -2 and H+1, takes the centre's columns.
  // The top row is even and the bottom row odd, so the row parity picks rows and columns.
  // It does so here, ahead of a register, because it steers every sample of the Laplacians.
  logic       odd_row;
  logic [9:0] extra_row [10];
  logic [9:0] main_up [9];
  logic [9:0] main_mid [9];
  logic [9:0] main_down [9];
  logic [9:0] extra_mid [9];
  logic [9:0] extra_below [9];
  logic [9:0] third_mid [9];
  logic       l0_parity;
  logic [5:0] l0_y;
  logic [3:0] l0_column;
  logic [3:0] l0_width8;
  logic [3:0] l0_height8;
  logic       l0_last;
  logic       l0_extra_used;
  logic       l0_at_bottom;

  assign odd_row = luma_y[0];

  always_comb begin
    for (int w = 0; w < 10; w++) begin
      extra_row[w] = odd_row ? luma_mid[10*w +: 10] : luma_up[10*w +: 10];
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 9; k++) begin
      main_up[k] <= odd_row ? luma_up[10*(k+1) +: 10] : luma_up[10*k +: 10];
      main_mid[k] <= odd_row ? luma_mid[10*(k+1) +: 10] : luma_mid[10*k +: 10];
      main_down[k] <= odd_row ? luma_down[10*(k+1) +: 10] : luma_down[10*k +: 10];
      extra_mid[k] <= odd_row ? extra_row[k] : extra_row[k+1];
      extra_below[k] <= odd_row ? luma_mid[10*k +: 10] : luma_mid[10*(k+1) +: 10];
      third_mid[k] <= odd_row ? extra_row[k+1] : extra_row[k];
    end
    l0_parity <= luma_parity;
    l0_y <= luma_y;
    l0_column <= luma_column;
    l0_width8 <= luma_width8;
    l0_height8 <= luma_height8;
    l0_last <= luma_last;
    l0_extra_used <= luma_at_top || luma_at_bottom;
    l0_at_bottom <= luma_at_bottom;
  end

  // Compute V H D0 D1 of the centre and extra rows, and H of the padding row
  logic [11:0] main_lap [4][4];
  logic [11:0] extra_lap [4][4];
  logic [11:0] third_lap [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      main_lap[j][0] = laplacian(main_mid[2*j+1], main_up[2*j+1], main_down[2*j+1]);
      main_lap[j][1] = laplacian(main_mid[2*j+1], main_mid[2*j], main_mid[2*j+2]);
      main_lap[j][2] = laplacian(main_mid[2*j+1], main_up[2*j], main_down[2*j+2]);
      main_lap[j][3] = laplacian(main_mid[2*j+1], main_up[2*j+2], main_down[2*j]);
      extra_lap[j][0] = laplacian(extra_mid[2*j+1], extra_mid[2*j+1], extra_below[2*j+1]);
      extra_lap[j][1] = laplacian(extra_mid[2*j+1], extra_mid[2*j], extra_mid[2*j+2]);
      extra_lap[j][2] = laplacian(extra_mid[2*j+1], extra_mid[2*j], extra_below[2*j+2]);
      extra_lap[j][3] = laplacian(extra_mid[2*j+1], extra_mid[2*j+2], extra_below[2*j]);
      third_lap[j] = laplacian(third_mid[2*j+1], third_mid[2*j], third_mid[2*j+2]);
    end
  end

  // Register the Laplacians, the extra and padding rows cleared away from the CTU's top and
  // bottom rows
  logic [11:0] l1_main [4][4];
  logic [11:0] l1_extra [4][4];
  logic [11:0] l1_third [4];
  logic        l1_parity;
  logic [5:0]  l1_y;
  logic [3:0]  l1_column;
  logic [3:0]  l1_width8;
  logic [3:0]  l1_height8;
  logic        l1_last;
  logic        l1_at_bottom;

  always_ff @(posedge gclk) begin
    l1_main <= main_lap;
    for (int j = 0; j < 4; j++) begin
      for (int d = 0; d < 4; d++) begin
        l1_extra[j][d] <= l0_extra_used ? extra_lap[j][d] : 12'd0;
      end
      l1_third[j] <= l0_extra_used ? third_lap[j] : 12'd0;
    end
    l1_parity <= l0_parity;
    l1_y <= l0_y;
    l1_column <= l0_column;
    l1_width8 <= l0_width8;
    l1_height8 <= l0_height8;
    l1_last <= l0_last;
    l1_at_bottom <= l0_at_bottom;
  end

  // Sum each set of four Laplacians
  logic [12:0] main_group [4];
  logic [12:0] extra_group [4];
  logic [12:0] third_group;

  always_comb begin
    third_group = 13'd0;
    for (int j = 0; j < 4; j++) begin
      third_group = third_group + 13'(ones_magnitude(l1_third[j])) + 13'(l1_third[j][11]);
    end
    for (int d = 0; d < 4; d++) begin
      main_group[d] = 13'd0;
      extra_group[d] = 13'd0;
      for (int j = 0; j < 4; j++) begin
        main_group[d] = main_group[d] + 13'(ones_magnitude(l1_main[j][d])) + 13'(l1_main[j][d][11]);
        extra_group[d] = extra_group[d] + 13'(ones_magnitude(l1_extra[j][d])) + 13'(l1_extra[j][d][11]);
      end
    end
  end

  // Register the group sums
  logic [12:0] g_main [4];
  logic [12:0] g_extra [4];
  logic [12:0] g_third;
  logic        g_parity;
  logic [5:0]  g_y;
  logic [3:0]  g_column;
  logic [3:0]  g_width8;
  logic [3:0]  g_height8;
  logic        g_last;
  logic        g_at_bottom;

  always_ff @(posedge gclk) begin
    g_main <= main_group;
    g_extra <= extra_group;
    g_third <= third_group;
    g_parity <= l1_parity;
    g_y <= l1_y;
    g_column <= l1_column;
    g_width8 <= l1_width8;
    g_height8 <= l1_height8;
    g_last <= l1_last;
    g_at_bottom <= l1_at_bottom;
  end

  // Add up the row's contribution to the block
  // The padding row has no vertical term.
  logic [14:0] contribution [4];

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      contribution[d] = 15'(g_main[d]) + 15'(g_extra[d]) + ((d != 0) ? 15'(g_third) : 15'd0);
    end
  end

  // Register the contribution and read the block column's row groups
  // Rows 4g-2 to 4g+1 form group g, and block row r sums groups r and r+1. Each block column
  // keeps the group in progress and the one before it, so block row r completes at the end
  // of group r+1, one block a cycle along row 4r+5, and the last block row at row H-1.
  // A step reads its column a cycle before the step ahead of it writes, and that step is
  // always in another column, so no write is missed.
  logic [59:0] group_now [16];
  logic [59:0] group_before [16];
  logic        group_starts;
  logic [14:0] l2_contribution [4];
  logic [59:0] l2_now;
  logic [63:0] l2_base;
  logic        l2_parity;
  logic [3:0]  l2_column;
  logic [3:0]  l2_width8;
  logic [3:0]  l2_height8;
  logic        l2_last;
  logic        l2_group_end;
  logic        l2_completes;
  logic [3:0]  l2_complete_row;

  assign group_starts = (g_y[1:0] == 2'd2) || (g_y == 6'd0);

  always_ff @(posedge gclk) begin
    l2_contribution <= contribution;
    l2_parity <= g_parity;
    l2_column <= g_column;
    l2_width8 <= g_width8;
    l2_height8 <= g_height8;
    l2_last <= g_last;
    l2_now <= group_starts ? 60'd0 : group_now[g_column];
    for (int d = 0; d < 4; d++) begin
      l2_base[16*d +: 16] <= {1'b0, group_before[g_column][15*d +: 15]}
        + {1'b0, group_starts ? 15'd0 : group_now[g_column][15*d +: 15]};
    end
    l2_group_end <= (g_y[1:0] == 2'd1) || g_at_bottom;
    l2_completes <= ((g_y[1:0] == 2'd1) && (g_y != 6'd1)) || g_at_bottom;
    l2_complete_row <= g_at_bottom ? g_y[5:2] : g_y[5:2] - 4'd1;
  end

  // Accumulate row groups
  logic [59:0] group_next;
  logic        complete;

  assign complete = l2_valid && l2_completes;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      group_next[15*d +: 15] = l2_now[15*d +: 15] + l2_contribution[d];
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 16; k++) begin
      if (l2_valid && (l2_column == 4'(k))) begin
        group_now[k] <= group_next;
      end
      if (l2_valid && l2_group_end && (l2_column == 4'(k))) begin
        group_before[k] <= group_next;
      end
    end
  end

  // Complete the block
  logic [15:0] c_sum [4];
  logic [7:0]  c_index;
  logic        c_last;
  logic        c_parity;
  logic [3:0]  c_width8;
  logic [3:0]  c_height8;

  always_ff @(posedge gclk) begin
    for (int d = 0; d < 4; d++) begin
      c_sum[d] <= l2_base[16*d +: 16] + {1'b0, l2_contribution[d]};
    end
    c_index <= {l2_complete_row, l2_column};
    c_last <= l2_last;
    c_parity <= l2_parity;
    c_width8 <= l2_width8;
    c_height8 <= l2_height8;
  end

  // Order the direction pairs
  logic        v_above_h;
  logic        d0_above_d1;
  logic [16:0] activity_sum;
  logic [3:0]  activity;
  logic [2:0]  activity_class;

  assign v_above_h = c_sum[0] > c_sum[1];
  assign d0_above_d1 = c_sum[2] > c_sum[3];
  assign activity_sum = {1'b0, c_sum[0]} + {1'b0, c_sum[1]};
  assign activity = (activity_sum[16:7] > 10'd15) ? 4'd15 : activity_sum[10:7];

  always_comb begin
    case (activity)
      4'd0: activity_class = 3'd0;
      4'd1: activity_class = 3'd1;
      4'd2, 4'd3, 4'd4, 4'd5, 4'd6: activity_class = 3'd2;
      4'd15: activity_class = 3'd4;
      default: activity_class = 3'd3;
    endcase
  end

  logic [15:0] l4_hv1;
  logic [15:0] l4_hv0;
  logic [15:0] l4_d1;
  logic [15:0] l4_d0;
  logic [1:0]  l4_dir_hv;
  logic [1:0]  l4_dir_d;
  logic [2:0]  l4_activity;
  logic [7:0]  l4_index;
  logic        l4_last;
  logic        l4_parity;
  logic [3:0]  l4_width8;
  logic [3:0]  l4_height8;

  always_ff @(posedge gclk) begin
    l4_hv1 <= v_above_h ? c_sum[0] : c_sum[1];
    l4_hv0 <= v_above_h ? c_sum[1] : c_sum[0];
    l4_dir_hv <= v_above_h ? 2'd1 : 2'd3;
    l4_d1 <= d0_above_d1 ? c_sum[2] : c_sum[3];
    l4_d0 <= d0_above_d1 ? c_sum[3] : c_sum[2];
    l4_dir_d <= d0_above_d1 ? 2'd0 : 2'd2;
    l4_activity <= activity_class;
    l4_index <= c_index;
    l4_last <= c_last;
    l4_parity <= c_parity;
    l4_width8 <= c_width8;
    l4_height8 <= c_height8;
  end

  // Form partial cross products
  logic [19:0] l5_cross_d_part [4];
  logic [19:0] l5_cross_hv_part [4];
  logic [15:0] l5_hv1;
  logic [15:0] l5_hv0;
  logic [15:0] l5_d1;
  logic [15:0] l5_d0;
  logic [1:0]  l5_dir_hv;
  logic [1:0]  l5_dir_d;
  logic [2:0]  l5_activity;
  logic [7:0]  l5_index;
  logic        l5_last;
  logic        l5_parity;
  logic [3:0]  l5_width8;
  logic [3:0]  l5_height8;

  always_ff @(posedge gclk) begin
    for (int q = 0; q < 4; q++) begin
      l5_cross_d_part[q] <= l4_d1 * l4_hv0[4*q +: 4];
      l5_cross_hv_part[q] <= l4_hv1 * l4_d0[4*q +: 4];
    end
    l5_hv1 <= l4_hv1;
    l5_hv0 <= l4_hv0;
    l5_d1 <= l4_d1;
    l5_d0 <= l4_d0;
    l5_dir_hv <= l4_dir_hv;
    l5_dir_d <= l4_dir_d;
    l5_activity <= l4_activity;
    l5_index <= l4_index;
    l5_last <= l4_last;
    l5_parity <= l4_parity;
    l5_width8 <= l4_width8;
    l5_height8 <= l4_height8;
  end

  // Add up the cross products
  logic [31:0] cross_d;
  logic [31:0] cross_hv;

  always_comb begin
    cross_d = 32'd0;
    cross_hv = 32'd0;
    for (int q = 0; q < 4; q++) begin
      cross_d = cross_d + ({12'd0, l5_cross_d_part[q]} << (4*q));
      cross_hv = cross_hv + ({12'd0, l5_cross_hv_part[q]} << (4*q));
    end
  end

  logic [31:0] p_cross_d;
  logic [31:0] p_cross_hv;
  logic [15:0] p_hv1;
  logic [15:0] p_hv0;
  logic [15:0] p_d1;
  logic [15:0] p_d0;
  logic [1:0]  p_dir_hv;
  logic [1:0]  p_dir_d;
  logic [2:0]  p_activity;
  logic [7:0]  p_index;
  logic        p_last;
  logic        p_parity;
  logic [3:0]  p_width8;
  logic [3:0]  p_height8;

  always_ff @(posedge gclk) begin
    p_cross_d <= cross_d;
    p_cross_hv <= cross_hv;
    p_hv1 <= l5_hv1;
    p_hv0 <= l5_hv0;
    p_d1 <= l5_d1;
    p_d0 <= l5_d0;
    p_dir_hv <= l5_dir_hv;
    p_dir_d <= l5_dir_d;
    p_activity <= l5_activity;
    p_index <= l5_index;
    p_last <= l5_last;
    p_parity <= l5_parity;
    p_width8 <= l5_width8;
    p_height8 <= l5_height8;
  end

  // Choose main and secondary direction
  logic diagonal_wins;

  assign diagonal_wins = p_cross_d > p_cross_hv;

  logic [15:0] l6_hvd1;
  logic [15:0] l6_hvd0;
  logic [1:0]  l6_dir1;
  logic [1:0]  l6_dir2;
  logic [2:0]  l6_activity;
  logic [7:0]  l6_index;
  logic        l6_last;
  logic        l6_parity;
  logic [3:0]  l6_width8;
  logic [3:0]  l6_height8;

  always_ff @(posedge gclk) begin
    l6_hvd1 <= diagonal_wins ? p_d1 : p_hv1;
    l6_hvd0 <= diagonal_wins ? p_d0 : p_hv0;
    l6_dir1 <= diagonal_wins ? p_dir_d : p_dir_hv;
    l6_dir2 <= diagonal_wins ? p_dir_hv : p_dir_d;
    l6_activity <= p_activity;
    l6_index <= p_index;
    l6_last <= p_last;
    l6_parity <= p_parity;
    l6_width8 <= p_width8;
    l6_height8 <= p_height8;
  end

  // Derive strength, class and transpose
  logic [1:0]  strength;
  logic [4:0]  block_class;
  logic [1:0]  transpose;
  logic [19:0] nine_hvd0;

  assign nine_hvd0 = {1'b0, l6_hvd0, 3'd0} + {4'd0, l6_hvd0};

  always_comb begin
    if ({3'd0, l6_hvd1, 1'b0} > nine_hvd0) begin
      strength = 2'd2;
    end else if ({1'b0, l6_hvd1} > {l6_hvd0, 1'b0}) begin
      strength = 2'd1;
    end else begin
      strength = 2'd0;
    end

    if (strength == 2'd0) begin
      block_class = {2'd0, l6_activity};
    end else begin
      block_class = {2'd0, l6_activity} + 5'd5 * ({3'd0, l6_dir1[0], 1'b0} + {3'd0, strength});
    end

    case ({l6_dir1, l6_dir2[1]})
      3'd1: transpose = 2'd1;
      3'd3: transpose = 2'd2;
      3'd4: transpose = 2'd2;
      3'd5: transpose = 2'd3;
      3'd6: transpose = 2'd1;
      3'd7: transpose = 2'd3;
      default: transpose = 2'd0;
    endcase
  end

  always_ff @(posedge gclk) begin
    alf_index <= l6_index;
    alf_class <= block_class;
    alf_transpose <= transpose;
    alf_last <= l6_last;
    alf_parity <= l6_parity;
    alf_width8 <= l6_width8;
    alf_height8 <= l6_height8;
  end

  // Advance stage valids
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      l0_valid <= 1'b0;
      l1_valid <= 1'b0;
      g_valid <= 1'b0;
      l2_valid <= 1'b0;
      c_valid <= 1'b0;
      l4_valid <= 1'b0;
      l5_valid <= 1'b0;
      p_valid <= 1'b0;
      l6_valid <= 1'b0;
      alf_valid <= 1'b0;
    end else begin
      l0_valid <= luma_valid;
      l1_valid <= l0_valid;
      g_valid <= l1_valid;
      l2_valid <= g_valid;
      c_valid <= complete;
      l4_valid <= c_valid;
      l5_valid <= l4_valid;
      p_valid <= l5_valid;
      l6_valid <= p_valid;
      alf_valid <= l6_valid;
    end
  end

endmodule
