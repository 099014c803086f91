// ALF block classification

module lane_alf (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         cg_enable,

  input  logic         luma_slot,
  input  logic         luma_valid,
  input  logic         luma_parity,
  input  logic [5:0]   luma_y,
  input  logic [2:0]   luma_b,
  input  logic [3:0]   luma_width8,
  input  logic [3:0]   luma_height8,
  input  logic         luma_at_top,
  input  logic         luma_at_bottom,
  input  logic [139:0] luma_up,
  input  logic [139:0] luma_mid,
  input  logic [139:0] luma_down,

  input  logic         above_valid,
  input  logic         above_parity,
  input  logic [5:0]   above_y,
  input  logic [2:0]   above_b,
  input  logic         above_last_b,
  input  logic         above_last_row,
  input  logic [3:0]   above_width8,
  input  logic [3:0]   above_height8,

  output logic         alf_valid,
  output logic [7:0]   alf_index,
  output logic [4:0]   alf_class,
  output logic [1:0]   alf_transpose,
  output logic         alf_last,
  output logic         alf_parity,
  output logic [3:0]   alf_width8,
  output logic [3:0]   alf_height8
);

  function automatic logic [2:0] last_index(input logic [3:0] count8);
    return 3'(count8 - 4'd1);
  endfunction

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
  logic l1_center;
  logic l1_drain;
  logic g_center;
  logic g_drain;
  logic l2_center;
  logic l2_drain;
  logic c_valid;
  logic l4_valid;
  logic l5_valid;
  logic p_valid;
  logic l6_valid;

  tmc_cg u_cg (
    .clk     (core_clk),
    .enable  (~cg_enable | luma_slot | l1_center | l1_drain | g_center | g_drain | l2_center | l2_drain
              | c_valid | l4_valid | l5_valid | p_valid | l6_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Unpack the padded rows
  logic [9:0] up_row [14];
  logic [9:0] mid_row [14];
  logic [9:0] down_row [14];

  always_comb begin
    for (int c = 0; c < 14; c++) begin
      up_row[c] = luma_up[10*c +: 10];
      mid_row[c] = luma_mid[10*c +: 10];
      down_row[c] = luma_down[10*c +: 10];
    end
  end

  // Select the centre and extra rows
  // The extra row is row -1 at the top of a CTU (the centre row itself without a row
  // above), and the centre row repeated at the bottom, which gives the padded rows -1, -2,
  // H and H+1. The top row is even and the bottom row odd, so the row parity picks it.
  // Columns are shifted by the parity so that the centre row is sampled where x + y is
  // even and the extra row on the other columns.
  logic [9:0] main_up_shifted [13];
  logic [9:0] main_mid_shifted [13];
  logic [9:0] main_down_shifted [13];
  logic [9:0] extra_up_shifted [13];
  logic [9:0] extra_down_shifted [13];
  logic [9:0] third_shifted [13];

  always_comb begin
    for (int c = 0; c < 13; c++) begin
      main_up_shifted[c] = luma_y[0] ? up_row[c+1] : up_row[c];
      main_mid_shifted[c] = luma_y[0] ? mid_row[c+1] : mid_row[c];
      main_down_shifted[c] = luma_y[0] ? down_row[c+1] : down_row[c];
      extra_up_shifted[c] = luma_y[0] ? mid_row[c] : up_row[c+1];
      extra_down_shifted[c] = luma_y[0] ? mid_row[c] : mid_row[c+1];
      third_shifted[c] = luma_y[0] ? mid_row[c+1] : up_row[c];
    end
  end

  // Compute V H D0 D1 of the centre and extra rows, and H of the row that pads block rows
  // -2 and H+1 on the centre's columns
  logic [11:0] main_lap [6][4];
  logic [11:0] extra_lap [6][4];
  logic [11:0] third_lap [6];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      main_lap[i][0] = laplacian(main_mid_shifted[2*i+1], main_up_shifted[2*i+1], main_down_shifted[2*i+1]);
      main_lap[i][1] = laplacian(main_mid_shifted[2*i+1], main_mid_shifted[2*i], main_mid_shifted[2*i+2]);
      main_lap[i][2] = laplacian(main_mid_shifted[2*i+1], main_up_shifted[2*i], main_down_shifted[2*i+2]);
      main_lap[i][3] = laplacian(main_mid_shifted[2*i+1], main_up_shifted[2*i+2], main_down_shifted[2*i]);
      extra_lap[i][0] = laplacian(extra_up_shifted[2*i+1], extra_up_shifted[2*i+1], extra_down_shifted[2*i+1]);
      extra_lap[i][1] = laplacian(extra_up_shifted[2*i+1], extra_up_shifted[2*i], extra_up_shifted[2*i+2]);
      extra_lap[i][2] = laplacian(extra_up_shifted[2*i+1], extra_up_shifted[2*i], extra_down_shifted[2*i+2]);
      extra_lap[i][3] = laplacian(extra_up_shifted[2*i+1], extra_up_shifted[2*i+2], extra_down_shifted[2*i]);
      third_lap[i] = laplacian(third_shifted[2*i+1], third_shifted[2*i], third_shifted[2*i+2]);
    end
  end

  // Drain the pair completed a row earlier
  logic       drain;
  logic [3:0] drain_row;
  logic       drain_last;

  assign drain = above_valid && (above_last_row || ((above_y[1:0] == 2'd1) && (above_y[5:2] != 4'd0)));
  assign drain_row = above_last_row ? above_y[5:2] : above_y[5:2] - 4'd1;
  assign drain_last = above_last_row && above_last_b;

  // Register the Laplacians
  logic [11:0] l1_main [6][4];
  logic [11:0] l1_extra_lap [6][4];
  logic [11:0] l1_third [6];
  logic        l1_extra;
  logic        l1_parity;
  logic [5:0]  l1_y;
  logic [2:0]  l1_b;
  logic [3:0]  l1_width8;
  logic [3:0]  l1_height8;
  logic [3:0]  l1_drain_row;
  logic [2:0]  l1_drain_b;
  logic        l1_drain_last;
  logic        l1_drain_parity;
  logic [3:0]  l1_drain_width8;
  logic [3:0]  l1_drain_height8;

  always_ff @(posedge gclk) begin
    if (luma_valid) begin
      for (int i = 0; i < 6; i++) begin
        for (int d = 0; d < 4; d++) begin
          l1_main[i][d] <= main_lap[i][d];
          l1_extra_lap[i][d] <= extra_lap[i][d];
        end
        l1_third[i] <= third_lap[i];
      end
      l1_extra <= luma_at_top || luma_at_bottom;
      l1_parity <= luma_parity;
      l1_y <= luma_y;
      l1_b <= luma_b;
      l1_width8 <= luma_width8;
      l1_height8 <= luma_height8;
    end
    if (drain) begin
      l1_drain_row <= drain_row;
      l1_drain_b <= above_b;
      l1_drain_last <= drain_last;
      l1_drain_parity <= above_parity;
      l1_drain_width8 <= above_width8;
      l1_drain_height8 <= above_height8;
    end
  end

  // Sum each group of four Laplacians
  logic [12:0] main_group [2][4];
  logic [12:0] extra_group [2][4];
  logic [12:0] third_group [2];

  always_comb begin
    for (int block = 0; block < 2; block++) begin
      third_group[block] = 13'd0;
      for (int i = 2*block; i < 2*block + 4; i++) begin
        third_group[block] = third_group[block] + 13'(ones_magnitude(l1_third[i])) + 13'(l1_third[i][11]);
      end
      for (int d = 0; d < 4; d++) begin
        main_group[block][d] = 13'd0;
        extra_group[block][d] = 13'd0;
        for (int i = 2*block; i < 2*block + 4; i++) begin
          main_group[block][d] = main_group[block][d] + 13'(ones_magnitude(l1_main[i][d]))
            + 13'(l1_main[i][d][11]);
          extra_group[block][d] = extra_group[block][d] + 13'(ones_magnitude(l1_extra_lap[i][d]))
            + 13'(l1_extra_lap[i][d][11]);
        end
      end
    end
  end

  // Register group sums and bank read slots
  logic [12:0] g_main [2][4];
  logic [12:0] g_extra [2][4];
  logic [12:0] g_third [2];
  logic [7:0]  g_read_slot [2];
  logic        g_extra_used;
  logic        g_parity;
  logic [5:0]  g_y;
  logic [2:0]  g_b;
  logic [3:0]  g_width8;
  logic [3:0]  g_height8;
  logic [3:0]  g_drain_row;
  logic [2:0]  g_drain_b;
  logic        g_drain_last;
  logic        g_drain_parity;
  logic [3:0]  g_drain_width8;
  logic [3:0]  g_drain_height8;

  always_ff @(posedge gclk) begin
    if (l1_center) begin
      for (int block = 0; block < 2; block++) begin
        for (int d = 0; d < 4; d++) begin
          g_main[block][d] <= main_group[block][d];
          g_extra[block][d] <= extra_group[block][d];
        end
        g_third[block] <= third_group[block];
      end
      g_extra_used <= l1_extra;
      g_parity <= l1_parity;
      g_y <= l1_y;
      g_b <= l1_b;
      g_width8 <= l1_width8;
      g_height8 <= l1_height8;
    end
    if (l1_center || l1_drain) begin
      for (int k = 0; k < 2; k++) begin
        g_read_slot[k] <= 8'd1 << ((l1_drain && (l1_drain_row[0] == 1'(k))) ? l1_drain_b : l1_b);
      end
    end
    if (l1_drain) begin
      g_drain_row <= l1_drain_row;
      g_drain_b <= l1_drain_b;
      g_drain_last <= l1_drain_last;
      g_drain_parity <= l1_drain_parity;
      g_drain_width8 <= l1_drain_width8;
      g_drain_height8 <= l1_drain_height8;
    end
  end

  // Add up the row's contribution to each block
  // The extra and padding rows count only at the top and bottom of the CTU, and the padding
  // row has no vertical term.
  logic [14:0] contribution [2][4];

  always_comb begin
    for (int block = 0; block < 2; block++) begin
      for (int d = 0; d < 4; d++) begin
        contribution[block][d] = 15'(g_main[block][d]);
        if (g_extra_used) begin
          contribution[block][d] = contribution[block][d] + 15'(g_extra[block][d])
            + ((d != 0) ? 15'(g_third[block]) : 15'd0);
        end
      end
    end
  end

  // Register the contributions
  logic [7:0]  l2_read_slot [2];
  logic [14:0] l2_contribution [2][4];
  logic        l2_parity;
  logic [5:0]  l2_y;
  logic [2:0]  l2_b;
  logic [3:0]  l2_width8;
  logic [3:0]  l2_height8;
  logic [3:0]  l2_drain_row;
  logic [2:0]  l2_drain_b;
  logic        l2_drain_last;
  logic        l2_drain_parity;
  logic [3:0]  l2_drain_width8;
  logic [3:0]  l2_drain_height8;

  always_ff @(posedge gclk) begin
    if (g_center) begin
      for (int block = 0; block < 2; block++) begin
        for (int d = 0; d < 4; d++) begin
          l2_contribution[block][d] <= contribution[block][d];
        end
      end
      l2_parity <= g_parity;
      l2_y <= g_y;
      l2_b <= g_b;
      l2_width8 <= g_width8;
      l2_height8 <= g_height8;
    end
    if (g_center || g_drain) begin
      l2_read_slot <= g_read_slot;
    end
    if (g_drain) begin
      l2_drain_row <= g_drain_row;
      l2_drain_b <= g_drain_b;
      l2_drain_last <= g_drain_last;
      l2_drain_parity <= g_drain_parity;
      l2_drain_width8 <= g_drain_width8;
      l2_drain_height8 <= g_drain_height8;
    end
  end

  // Accumulate block rows
  // Row y adds to block rows y/4 and, for y mod 4 below 2, y/4 - 1, else y/4 + 1, so two
  // banks alternate by block row. Each entry holds the pair of blocks of one beat column:
  // V H D0 D1 of block 2b in bits 63:0, of block 2b+1 in bits 127:64.
  logic [127:0] bank [2][8];
  logic [127:0] bank_read [2];
  logic [127:0] current_read;
  logic [127:0] other_read;
  logic [127:0] current_next;
  logic [127:0] other_next;
  logic [3:0]   block_row;
  logic [1:0]   row_phase;
  logic         current_bank;
  logic [3:0]   last_block_row;
  logic         at_last_row;
  logic         current_starts;
  logic         other_starts;
  logic         write_current;
  logic         write_other;
  logic         complete;
  logic [63:0]  complete_sums;
  logic [3:0]   complete_row;

  assign block_row = l2_y[5:2];
  assign row_phase = l2_y[1:0];
  assign current_bank = block_row[0];
  assign last_block_row = {last_index(l2_height8), 1'b1};
  assign at_last_row = (l2_y == {last_index(l2_height8), 3'b111});
  assign current_starts = (l2_y == 6'd0);
  assign other_starts = (row_phase == 2'd2);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      bank_read[k] = 128'd0;
      for (int slot = 0; slot < 8; slot++) begin
        if (l2_read_slot[k][slot]) begin
          bank_read[k] = bank_read[k] | bank[k][slot];
        end
      end
    end
    current_read = bank_read[current_bank];
    other_read = bank_read[~current_bank];
    for (int block = 0; block < 2; block++) begin
      for (int d = 0; d < 4; d++) begin
        current_next[16*(4*block + d) +: 16] = (current_starts ? 16'd0 : current_read[16*(4*block + d) +: 16])
          + {1'd0, l2_contribution[block][d]};
        other_next[16*(4*block + d) +: 16] = (other_starts ? 16'd0 : other_read[16*(4*block + d) +: 16])
          + {1'd0, l2_contribution[block][d]};
      end
    end
  end

  always_comb begin
    write_current = l2_center;
    complete_sums = other_next[63:0];
    complete_row = block_row - 4'd1;
    if (!row_phase[1]) begin
      write_other = l2_center && (block_row != 4'd0);
      complete = l2_center && (row_phase == 2'd1) && (block_row != 4'd0);
    end else begin
      write_other = l2_center && (block_row != last_block_row);
      complete = l2_center && at_last_row;
      if (at_last_row) begin
        complete_sums = current_next[63:0];
        complete_row = block_row;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (write_current) begin
      bank[current_bank][l2_b] <= current_next;
    end
    if (write_other) begin
      bank[~current_bank][l2_b] <= other_next;
    end
  end

  // Pick the completed left block or the drained right one
  logic [15:0] c_sum [4];
  logic [7:0]  c_index;
  logic        c_last;
  logic        c_parity;
  logic [3:0]  c_width8;
  logic [3:0]  c_height8;

  always_ff @(posedge gclk) begin
    if (complete) begin
      for (int d = 0; d < 4; d++) begin
        c_sum[d] <= complete_sums[16*d +: 16];
      end
      c_index <= {complete_row, l2_b, 1'b0};
      c_last <= 1'b0;
      c_parity <= l2_parity;
      c_width8 <= l2_width8;
      c_height8 <= l2_height8;
    end else if (l2_drain) begin
      for (int d = 0; d < 4; d++) begin
        c_sum[d] <= bank_read[l2_drain_row[0]][64 + 16*d +: 16];
      end
      c_index <= {l2_drain_row, l2_drain_b, 1'b1};
      c_last <= l2_drain_last;
      c_parity <= l2_drain_parity;
      c_width8 <= l2_drain_width8;
      c_height8 <= l2_drain_height8;
    end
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
    if (c_valid) begin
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
    if (l4_valid) begin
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
    if (l5_valid) begin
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
    if (p_valid) begin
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
    if (l6_valid) begin
      alf_index <= l6_index;
      alf_class <= block_class;
      alf_transpose <= transpose;
      alf_last <= l6_last;
      alf_parity <= l6_parity;
      alf_width8 <= l6_width8;
      alf_height8 <= l6_height8;
    end
  end

  // Advance stage valids
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      l1_center <= 1'b0;
      l1_drain <= 1'b0;
      g_center <= 1'b0;
      g_drain <= 1'b0;
      l2_center <= 1'b0;
      l2_drain <= 1'b0;
      c_valid <= 1'b0;
      l4_valid <= 1'b0;
      l5_valid <= 1'b0;
      p_valid <= 1'b0;
      l6_valid <= 1'b0;
      alf_valid <= 1'b0;
    end else begin
      l1_center <= luma_valid;
      l1_drain <= drain;
      g_center <= l1_center;
      g_drain <= l1_drain;
      l2_center <= g_center;
      l2_drain <= g_drain;
      c_valid <= complete || l2_drain;
      l4_valid <= c_valid;
      l5_valid <= l4_valid;
      p_valid <= l5_valid;
      l6_valid <= p_valid;
      alf_valid <= l6_valid;
    end
  end

  // A completed left block and a drained right block never share the classifier
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !(complete && l2_drain));

endmodule
