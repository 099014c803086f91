// Collector reference model

package tmc_ref_pkg;

  import tmc_pkg::*;

  // Words and packets
  typedef logic [255:0] word_t;
  typedef logic [127:0] edge_entry_t;
  typedef logic [RECORD_WORDS*256-1:0] record_t;
  typedef logic [STAT_WORDS*256-1:0] packet_t;
  typedef logic [UNITS_PER_ROW*128-1:0] edge_column_t;

  // CTU header, bits [63:0] of the first decision beat
  typedef struct packed {
    logic [7:0] reserved_high;
    logic [7:0] pic_rows_m1;
    logic       reserved_47;
    logic       pic_start;
    logic [5:0] qp;
    logic [3:0] height8;
    logic [3:0] width8;
    logic [3:0] tile_cols_m1;
    logic [3:0] tile_col;
    logic [7:0] ctu_y;
    logic [7:0] ctu_x;
    logic [7:0] pic_num;
  } header_t;

  // Decision unit, bits [85:0] of a unit beat
  typedef struct packed {
    logic [1:0]  bs_top;
    logic [1:0]  bs_left;
    logic [15:0] mv_l1_y;
    logic [15:0] mv_l1_x;
    logic [15:0] mv_l0_y;
    logic [15:0] mv_l0_x;
    logic [5:0]  ref_pic_l1;
    logic [5:0]  ref_pic_l0;
    logic        cbf_cr;
    logic        cbf_cb;
    logic        cbf_y;
    logic        pred_l1;
    logic        pred_l0;
    logic        intra;
  } unit_t;

  // Picture description
  typedef struct packed {
    logic [31:0]     seed;
    logic [15:0]     width;
    logic [15:0]     height;
    logic [3:0][4:0] tile_cols;
    logic [7:0]      pic_num;
    logic [5:0]      qp;
    logic [1:0]      content;
  } picture_t;

  localparam logic [1:0] CONTENT_MIXED = 2'd0;
  localparam logic [1:0] CONTENT_EXTREME = 2'd1;
  localparam logic [1:0] CONTENT_SMOOTH = 2'd2;
  localparam logic [1:0] CONTENT_MOTION = 2'd3;

  // Cause bits of a malformed CTU
  localparam logic [3:0] CAUSE_POSITION = 4'b0001;
  localparam logic [3:0] CAUSE_DECISION_COUNT = 4'b0010;
  localparam logic [3:0] CAUSE_SAMPLE_COUNT = 4'b0100;
  localparam logic [3:0] CAUSE_PAIRING = 4'b1000;

  // Field positions
  localparam int HEADER_PIC_START_BIT = 46;
  localparam int SAMPLE_PIC_START_BIT = 240;
  localparam int SAO_FIELD_BASE = 256;
  localparam int ALF_FIELD_BASE = 28 * 256;
  localparam int TILE_BS_BASE = 256;
  localparam int INTRA_MAP_BASE = 5 * 256;
  localparam int CBF_MAP_BASE = 6 * 256;
  localparam int ENTRY_VALID_BIT = 82;

  // Return word w of a record
  function automatic word_t record_word(record_t record, int w);
    return record[256*w +: 256];
  endfunction

  // Return word w of a statistics packet
  function automatic word_t packet_word(packet_t packet, int w);
    return packet[256*w +: 256];
  endfunction

  // Return entry r of an edge column
  function automatic edge_entry_t edge_entry(edge_column_t column, int r);
    return column[128*r +: 128];
  endfunction

  // Mix two words into a hash
  function automatic logic [31:0] mix(logic [31:0] a, logic [31:0] b);
    logic [31:0] h;
    h = a ^ (b * 32'h9E37_79B1);
    h = h ^ (h >> 15);
    h = h * 32'h85EB_CA77;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2_AE3D;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic logic [31:0] hash4(logic [31:0] seed, int a, int b, int c);
    return mix(mix(mix(seed, a), b), c);
  endfunction

  // Build a picture with its CTU columns shared out over the four tiles
  function automatic picture_t new_picture(int unsigned seed, int width, int height, int pic_num);
    picture_t picture;
    int columns;
    picture = '0;
    picture.seed = seed;
    picture.width = 16'(width);
    picture.height = 16'(height);
    picture.pic_num = 8'(pic_num);
    picture.qp = 6'(22 + seed % 16);
    picture.content = CONTENT_MIXED;
    columns = (width + CTU_SIZE - 1) / CTU_SIZE;
    for (int k = 0; k < LANES; k++) begin
      picture.tile_cols[k] = 5'(columns / LANES + ((k < columns % LANES) ? 1 : 0));
    end
    return picture;
  endfunction

  // Count the CTU columns and rows of a picture
  function automatic int picture_ctu_cols(picture_t picture);
    return (int'(picture.width) + CTU_SIZE - 1) / CTU_SIZE;
  endfunction

  function automatic int picture_ctu_rows(picture_t picture);
    return (int'(picture.height) + CTU_SIZE - 1) / CTU_SIZE;
  endfunction

  // Return the picture CTU column of a tile's first CTU
  function automatic int tile_first_column(picture_t picture, int tile);
    int column;
    column = 0;
    for (int k = 0; k < tile; k++) begin
      column += int'(picture.tile_cols[k]);
    end
    return column;
  endfunction

  // Return the valid width and height of a CTU in luma samples
  function automatic int ctu_width(picture_t picture, int tile, int tile_col);
    int x0;
    x0 = (tile_first_column(picture, tile) + tile_col) * CTU_SIZE;
    return (int'(picture.width) - x0 < CTU_SIZE) ? int'(picture.width) - x0 : CTU_SIZE;
  endfunction

  function automatic int ctu_height(picture_t picture, int ctu_row);
    int y0;
    y0 = ctu_row * CTU_SIZE;
    return (int'(picture.height) - y0 < CTU_SIZE) ? int'(picture.height) - y0 : CTU_SIZE;
  endfunction

  // Build the header of a CTU
  function automatic header_t ctu_header(picture_t picture, int tile, int tile_col, int ctu_row);
    header_t header;
    logic [31:0] h;
    h = hash4(picture.seed, 11, tile_first_column(picture, tile) + tile_col, ctu_row);
    header = '0;
    header.pic_num = picture.pic_num;
    header.ctu_x = 8'(tile_first_column(picture, tile) + tile_col);
    header.ctu_y = 8'(ctu_row);
    header.tile_col = 4'(tile_col);
    header.tile_cols_m1 = 4'(int'(picture.tile_cols[tile]) - 1);
    header.width8 = 4'(ctu_width(picture, tile, tile_col) / 8);
    header.height8 = 4'(ctu_height(picture, ctu_row) / 8);
    header.qp = picture.qp + 6'(h[1:0]);
    header.pic_start = (tile_col == 0) && (ctu_row == 0);
    header.pic_rows_m1 = 8'(picture_ctu_rows(picture) - 1);
    return header;
  endfunction

  // Return a reconstructed or original sample at picture coordinates (component 0 luma, 1 Cb, 2 Cr)
  function automatic logic [9:0] sample_value(picture_t picture, int component, bit original,
                                              int x, int y);
    int size;
    int lx;
    int ly;
    int base;
    int step;
    int slope;
    int threshold;
    int shift;
    int kind;
    int value;
    int delta;
    logic [31:0] region;
    logic [31:0] noise;
    logic [31:0] error;

    // Pick the pattern of the sample's region
    size = (component == 0) ? 16 : 8;
    region = hash4(picture.seed, component + 1, x / size, y / size);
    noise = hash4(picture.seed ^ 32'h5BD1_E995, component + 4, x, y);
    lx = x % size;
    ly = y % size;
    base = int'(region[9:0]);
    kind = int'(region[13:10]);
    case (region[16:14])
      3'd0: step = 1;
      3'd1: step = 2;
      3'd2: step = 4;
      3'd3: step = 9;
      3'd4: step = 24;
      3'd5: step = 60;
      3'd6: step = 150;
      default: step = 400;
    endcase
    if (region[17]) begin
      step = -step;
    end
    slope = int'(region[20:18]) - 4;
    threshold = 1 + int'(region[24:21]) % (size - 1);
    shift = int'(region[25]);

    // Push extreme content to the ends of the range
    if (picture.content == CONTENT_EXTREME) begin
      base = region[26] ? int'(region[2:0]) : 1016 + int'(region[2:0]);
      step = region[26] ? 600 + int'(region[8:3]) : -600 - int'(region[8:3]);
    end
    if (picture.content == CONTENT_SMOOTH) begin
      kind = kind % 4;
    end

    // Shape the region
    case (kind)
      0: value = base;
      1: value = base + slope * lx;
      2: value = base + slope * ly;
      3: value = base + slope * (lx + ly);
      4: value = (lx < threshold) ? base : base + step;
      5: value = (ly < threshold) ? base : base + step;
      6: value = (lx + ly < 2 * threshold) ? base : base + step;
      7: value = (lx - ly + size < 2 * threshold) ? base : base + step;
      8: value = base + int'(noise[15:0]) % (2 * (step < 0 ? -step : step) + 1) - (step < 0 ? -step : step);
      9: value = base + (((lx >> shift) & 1) != 0 ? step : 0);
      10: value = base + (((ly >> shift) & 1) != 0 ? step : 0);
      11: value = base + ((((lx + ly) >> shift) & 1) != 0 ? step : 0);
      12: value = base + ((((lx - ly + 2 * size) >> shift) & 1) != 0 ? step : 0);
      13: value = base + ((noise[2:0] == 3'd0) ? (noise[3] ? step : -step) : 0);
      14: value = base + ((((lx >> shift) ^ (ly >> shift)) & 1) != 0 ? step : 0);
      default: value = base + int'(noise[17:16] % 3) - 1;
    endcase
    value = (value < 0) ? 0 : (value > 1023 ? 1023 : value);
    if (!original) begin
      return 10'(value);
    end

    // Add the coding error for the original
    error = hash4(picture.seed ^ 32'h68E3_1DA4, component + 7, x, y);
    case (picture.content)
      CONTENT_EXTREME: delta = error[0] ? 1023 - 2 * value : int'(error[10:1]) - 512;
      CONTENT_SMOOTH: delta = int'(error[3:0]) % 9 - 4;
      default: delta = (error[7:4] == 4'd0) ? int'(error[17:8]) - 512 : int'(error[5:0]) % 33 - 16;
    endcase
    value = value + delta;
    value = (value < 0) ? 0 : (value > 1023 ? 1023 : value);
    return 10'(value);
  endfunction

  // Offset a motion vector component by a small, borderline or large amount
  function automatic logic [15:0] perturb(int base, logic [7:0] choice);
    int offset;
    offset = 1 + int'(choice[7:3]) % 7;
    case (choice[2:0])
      3'd4: return 16'(base + (choice[7] ? -offset : offset));
      3'd5: return 16'(base + (choice[7] ? -8 : 8));
      3'd6: return 16'(base + (choice[7] ? -9 - int'(choice[6:3]) : 9 + int'(choice[6:3])));
      3'd7: return 16'(base + (choice[7] ? -32768 : 32767));
      default: return 16'(base);
    endcase
  endfunction

  // Return the decision unit at picture unit coordinates
  function automatic unit_t unit_value(picture_t picture, int unit_x, int unit_y);
    unit_t unit;
    logic [31:0] h;
    logic [31:0] g;
    logic [31:0] motion;
    logic [31:0] pick;
    int base_x;
    int base_y;

    h = hash4(picture.seed ^ 32'h27D4_EB2F, 21, unit_x, unit_y);
    g = hash4(picture.seed ^ 32'h1656_67B1, 22, unit_x, unit_y);
    pick = hash4(picture.seed ^ 32'h0BF5_8A31, 23, unit_x, unit_y);
    motion = hash4(picture.seed, 24, unit_x / 32, unit_y / 4);
    base_x = int'(motion[11:0]) - 2048;
    base_y = int'(motion[23:12]) - 2048;
    unit = '0;

    // Mode and coded flags
    unit.intra = (h[2:0] == 3'd0);
    unit.cbf_y = (h[4:3] == 2'd0);
    unit.cbf_cb = (h[7:5] == 3'd0);
    unit.cbf_cr = (h[10:8] == 3'd0);
    unit.bs_left = 2'(h[13:11] % 3);
    unit.bs_top = 2'(h[16:14] % 3);

    // Prediction of an inter unit
    if (!unit.intra) begin
      case (h[20:17])
        4'd0: begin
          unit.pred_l0 = 1'b0;
          unit.pred_l1 = 1'b0;
        end
        4'd1, 4'd2, 4'd3, 4'd4, 4'd5: begin
          unit.pred_l0 = 1'b1;
          unit.pred_l1 = 1'b0;
        end
        4'd6, 4'd7, 4'd8: begin
          unit.pred_l0 = 1'b0;
          unit.pred_l1 = 1'b1;
        end
        default: begin
          unit.pred_l0 = 1'b1;
          unit.pred_l1 = 1'b1;
        end
      endcase
      unit.ref_pic_l0 = (g[4:2] == 3'd0) ? g[31:26] : 6'(g[1:0] % 3);
      unit.ref_pic_l1 = (g[7:5] == 3'd0) ? g[25:20] : 6'(g[9:8] % 3);
      unit.mv_l0_x = perturb(base_x, pick[7:0]);
      unit.mv_l0_y = perturb(base_y, pick[15:8]);
      unit.mv_l1_x = perturb(base_x, pick[23:16]);
      unit.mv_l1_y = perturb(base_y, pick[31:24]);
    end

    // Inter units on two pictures, with the list order flipped in every other CTU column
    if (picture.content == CONTENT_MOTION) begin
      unit.intra = 1'b0;
      unit.cbf_y = 1'b0;
      unit.pred_l0 = (h[19:17] != 3'd0);
      unit.pred_l1 = (h[19:17] != 3'd1);
      unit.ref_pic_l0 = 6'd5;
      unit.ref_pic_l1 = (g[2:0] == 3'd0) ? 6'd5 : 6'd9;
      unit.mv_l1_x = perturb(base_x + 300, pick[23:16]);
      unit.mv_l1_y = perturb(base_y - 200, pick[31:24]);
      if ((unit_x / UNITS_PER_ROW) % 2 == 1) begin
        {unit.pred_l0, unit.pred_l1} = {unit.pred_l1, unit.pred_l0};
        {unit.ref_pic_l0, unit.ref_pic_l1} = {unit.ref_pic_l1, unit.ref_pic_l0};
        {unit.mv_l0_x, unit.mv_l1_x} = {unit.mv_l1_x, unit.mv_l0_x};
        {unit.mv_l0_y, unit.mv_l1_y} = {unit.mv_l1_y, unit.mv_l0_y};
      end
    end
    return unit;
  endfunction

  // Stream beats of a CTU, kept out of line because the simulator would copy them into every caller
  class ctu_builder;

    static function void build(picture_t picture, int tile, int tile_col, int ctu_row,
                               ref word_t decision[$], ref word_t sample[$]);
      header_t header;
      word_t beat;
      int width;
      int height;
      int x0;
      int y0;
      int beats_per_row;
      int chroma_column;

      header = ctu_header(picture, tile, tile_col, ctu_row);
      width = ctu_width(picture, tile, tile_col);
      height = ctu_height(picture, ctu_row);
      x0 = (tile_first_column(picture, tile) + tile_col) * CTU_SIZE;
      y0 = ctu_row * CTU_SIZE;

      // Header and units in raster order
      beat = '0;
      beat[63:0] = header;
      decision.push_back(beat);
      for (int uy = 0; uy < height / 4; uy++) begin
        for (int ux = 0; ux < width / 4; ux++) begin
          beat = '0;
          beat[85:0] = unit_value(picture, x0 / 4 + ux, y0 / 4 + uy);
          decision.push_back(beat);
        end
      end

      // Samples, chroma riding on luma row pairs
      beats_per_row = width / 8;
      for (int y = 0; y < height; y++) begin
        for (int b = 0; b < beats_per_row; b++) begin
          beat = '0;
          for (int i = 0; i < 8; i++) begin
            beat[10*i +: 10] = sample_value(picture, 0, 1'b0, x0 + 8 * b + i, y0 + y);
            beat[80 + 10*i +: 10] = sample_value(picture, 0, 1'b1, x0 + 8 * b + i, y0 + y);
          end
          chroma_column = 2 * ((y % 2) * beats_per_row + b);
          for (int t = 0; t < 2; t++) begin
            beat[160 + 10*t +: 10] = sample_value(picture, 1, 1'b0, x0 / 2 + chroma_column + t, (y0 + y) / 2);
            beat[180 + 10*t +: 10] = sample_value(picture, 2, 1'b0, x0 / 2 + chroma_column + t, (y0 + y) / 2);
            beat[200 + 10*t +: 10] = sample_value(picture, 1, 1'b1, x0 / 2 + chroma_column + t, (y0 + y) / 2);
            beat[220 + 10*t +: 10] = sample_value(picture, 2, 1'b1, x0 / 2 + chroma_column + t, (y0 + y) / 2);
          end
          if (y == 0 && b == 0) begin
            beat[SAMPLE_PIC_START_BIT] = header.pic_start;
            beat[255:248] = header.pic_num;
          end
          sample.push_back(beat);
        end
      end
    endfunction

  endclass

  // Append the decision and sample beats of one CTU, the last of each carrying tlast
  function automatic void ctu_streams(picture_t picture, int tile, int tile_col, int ctu_row,
                                      ref word_t decision[$], ref word_t sample[$]);
    ctu_builder::build(picture, tile, tile_col, ctu_row, decision, sample);
  endfunction

  // Compare two motion vectors at half a luma sample
  function automatic bit mv_differs(logic [15:0] ax, logic [15:0] ay, logic [15:0] bx, logic [15:0] by);
    int dx;
    int dy;
    dx = int'($signed(ax)) - int'($signed(bx));
    dy = int'($signed(ay)) - int'($signed(by));
    return (dx >= 8) || (dx <= -8) || (dy >= 8) || (dy <= -8);
  endfunction

  // Apply the motion rule to two inter units
  function automatic logic [1:0] motion_bs(unit_t p, unit_t q);
    int np;
    int nq;
    logic [5:0] p_ref;
    logic [5:0] q_ref;
    logic [15:0] p_x;
    logic [15:0] p_y;
    logic [15:0] q_x;
    logic [15:0] q_y;
    bit same_pair;

    np = int'(p.pred_l0) + int'(p.pred_l1);
    nq = int'(q.pred_l0) + int'(q.pred_l1);
    if (np != nq) begin
      return 2'd1;
    end
    if (np == 0) begin
      return 2'd0;
    end

    // One vector a side
    if (np == 1) begin
      p_ref = p.pred_l0 ? p.ref_pic_l0 : p.ref_pic_l1;
      p_x = p.pred_l0 ? p.mv_l0_x : p.mv_l1_x;
      p_y = p.pred_l0 ? p.mv_l0_y : p.mv_l1_y;
      q_ref = q.pred_l0 ? q.ref_pic_l0 : q.ref_pic_l1;
      q_x = q.pred_l0 ? q.mv_l0_x : q.mv_l1_x;
      q_y = q.pred_l0 ? q.mv_l0_y : q.mv_l1_y;
      return (p_ref != q_ref || mv_differs(p_x, p_y, q_x, q_y)) ? 2'd1 : 2'd0;
    end

    // Two vectors a side
    same_pair = (p.ref_pic_l0 == q.ref_pic_l0 && p.ref_pic_l1 == q.ref_pic_l1) ||
                (p.ref_pic_l0 == q.ref_pic_l1 && p.ref_pic_l1 == q.ref_pic_l0);
    if (!same_pair) begin
      return 2'd1;
    end
    if (p.ref_pic_l0 != p.ref_pic_l1) begin
      if (p.ref_pic_l0 == q.ref_pic_l0) begin
        return (mv_differs(p.mv_l0_x, p.mv_l0_y, q.mv_l0_x, q.mv_l0_y) ||
                mv_differs(p.mv_l1_x, p.mv_l1_y, q.mv_l1_x, q.mv_l1_y)) ? 2'd1 : 2'd0;
      end
      return (mv_differs(p.mv_l0_x, p.mv_l0_y, q.mv_l1_x, q.mv_l1_y) ||
              mv_differs(p.mv_l1_x, p.mv_l1_y, q.mv_l0_x, q.mv_l0_y)) ? 2'd1 : 2'd0;
    end
    return ((mv_differs(p.mv_l0_x, p.mv_l0_y, q.mv_l0_x, q.mv_l0_y) ||
             mv_differs(p.mv_l1_x, p.mv_l1_y, q.mv_l1_x, q.mv_l1_y)) &&
            (mv_differs(p.mv_l0_x, p.mv_l0_y, q.mv_l1_x, q.mv_l1_y) ||
             mv_differs(p.mv_l1_x, p.mv_l1_y, q.mv_l0_x, q.mv_l0_y))) ? 2'd1 : 2'd0;
  endfunction

  // Return the cross-tile strengths of one unit pair, {chroma, luma}
  function automatic logic [3:0] cross_bs_unit(unit_t p, unit_t q);
    logic [1:0] luma;
    logic [1:0] chroma;
    if (p.intra || q.intra) begin
      return 4'b1010;
    end
    luma = (p.cbf_y || q.cbf_y) ? 2'd1 : motion_bs(p, q);
    chroma = (p.cbf_cb || p.cbf_cr || q.cbf_cb || q.cbf_cr) ? 2'd1 : 2'd0;
    return {chroma, luma};
  endfunction

  // Return the 64-bit cross_bs field from tile k's right column and tile k+1's left column
  function automatic logic [63:0] cross_bs_field(edge_column_t right_column,
                                                 edge_column_t left_column);
    logic [63:0] field;
    edge_entry_t p;
    edge_entry_t q;
    field = '0;
    for (int r = 0; r < UNITS_PER_ROW; r++) begin
      p = edge_entry(right_column, r);
      q = edge_entry(left_column, r);
      if (p[ENTRY_VALID_BIT] && q[ENTRY_VALID_BIT]) begin
        field[4*r +: 4] = cross_bs_unit(unit_t'({4'b0, p[81:0]}), unit_t'({4'b0, q[81:0]}));
      end
    end
    return field;
  endfunction

  // Add the tile number and the cross-tile strengths to a lane record
  function automatic record_t merged_record(record_t record, int tile, logic [63:0] cross_bs);
    record[67:66] = 2'(tile);
    record[191:128] = cross_bs;
    return record;
  endfunction

  // Add the tile number to a lane statistics packet
  function automatic packet_t merged_packet(packet_t packet, int tile);
    packet[67:66] = 2'(tile);
    return packet;
  endfunction

  // Build an edge column entry
  function automatic edge_entry_t make_entry(bit valid, logic [81:0] modes, logic [7:0] ctu_y,
                                             logic [7:0] pic_num);
    edge_entry_t entry;
    entry = '0;
    if (valid) begin
      entry[81:0] = modes;
      entry[ENTRY_VALID_BIT] = 1'b1;
    end
    entry[90:83] = ctu_y;
    entry[98:91] = pic_num;
    return entry;
  endfunction

  // Beats of one input stream, framed into CTUs at tlast
  class ctu_framer;

    word_t beats[$];
    int    lengths[$];
    int    open_count;
    bit    seeking;
    bit    discarding;
    int    start_bit;
    int    pic_num_base;

    function new(int pic_start_bit, int pic_num_bit);
      start_bit = pic_start_bit;
      pic_num_base = pic_num_bit;
      clear();
    endfunction

    // Forget every beat and wait for a picture start
    function void clear();
      beats.delete();
      lengths.delete();
      open_count = 0;
      seeking = 1'b1;
      discarding = 1'b0;
    endfunction

    // Take one beat
    function void push(word_t data, bit last);
      if (discarding) begin
        discarding = !last;
        return;
      end
      beats.push_back(data);
      open_count++;
      if (last) begin
        lengths.push_back(open_count);
        open_count = 0;
      end
    endfunction

    // Look at the head CTU, which may still be arriving
    function bit present();
      return beats.size() > 0;
    endfunction

    function bit complete();
      return lengths.size() > 0;
    endfunction

    function bit head_start();
      return beats[0][start_bit];
    endfunction

    function logic [7:0] head_pic_num();
      return beats[0][pic_num_base +: 8];
    endfunction

    // Move the complete head CTU into ctu
    function void pop(ref word_t ctu[$]);
      ctu.delete();
      for (int n = 0; n < lengths[0]; n++) begin
        ctu.push_back(beats.pop_front());
      end
      void'(lengths.pop_front());
    endfunction

    // Drop the head CTU, and the rest of it as it arrives
    function void drop_head();
      word_t dropped[$];
      if (complete()) begin
        pop(dropped);
      end else begin
        beats.delete();
        open_count = 0;
        discarding = 1'b1;
      end
    endfunction

    // Drop CTUs until one starts with pic_start
    function void prune();
      while (seeking && present()) begin
        if (head_start()) begin
          seeking = 1'b0;
        end else begin
          drop_head();
        end
      end
    endfunction

  endclass

  // Model of one tile lane, fed with the beats that its streams transfer
  class lane_model;

    // Expected outputs in order
    record_t      records[$];
    bit           record_timed[$];
    packet_t      packets[$];
    edge_column_t left_columns[$];
    edge_column_t right_columns[$];

    // Register view
    logic [3:0]  status_bits;
    logic [15:0] error_ctus;
    logic [31:0] ctus;

    // Records made since the last reset, substitutes included
    int records_made;

    // Stream framing and picture position
    ctu_framer   decision_framer;
    ctu_framer   sample_framer;
    bit          at_picture_start;
    bit          have_picture;
    header_t     first_header;
    logic [7:0]  pic_number;
    int          expected_col;
    int          expected_row;

    // Classification state: current CTU, line above and previous CTU columns
    int rec_plane[3][65][67];
    int org_plane[3][64][64];
    int above_row[3][1024];
    int below_row[3][1024];
    int left_cols[3][64][3];

    // Decision beats of the position being closed, header first
    word_t received[$];

    function new();
      decision_framer = new(HEADER_PIC_START_BIT, 0);
      sample_framer = new(SAMPLE_PIC_START_BIT, 248);
      reset();
    endfunction

    // Clear the lane as a core reset does
    function void reset();
      records.delete();
      record_timed.delete();
      packets.delete();
      left_columns.delete();
      right_columns.delete();
      decision_framer.clear();
      sample_framer.clear();
      at_picture_start = 1'b1;
      have_picture = 1'b0;
      first_header = '0;
      pic_number = '0;
      expected_col = 0;
      expected_row = 0;
      records_made = 0;
      status_bits = '0;
      error_ctus = '0;
      ctus = '0;
    endfunction

    // Take one transferred decision beat
    function void push_decision(word_t data, bit last);
      decision_framer.push(data, last);
      step();
    endfunction

    // Take one transferred sample beat
    function void push_sample(word_t data, bit last);
      sample_framer.push(data, last);
      step();
    endfunction

    // Tell whether a stream's head starts a later picture early
    // Count from the last picture's number: 1 to 127 ahead inside a picture, 2 to 127 ahead where
    // a start is due, because one ahead is then the normal next picture.
    function bit ahead_of(ctu_framer framer);
      logic [7:0] distance;
      if (!have_picture || !framer.head_start()) begin
        return 1'b0;
      end
      distance = framer.head_pic_num() - pic_number;
      return distance != 0 && !distance[7] && !(at_picture_start && distance == 8'd1);
    endfunction

    // Drop a CTU without pic_start where a picture start is due
    function bit drop_stray(ctu_framer framer);
      if (framer.seeking || !framer.present() || framer.head_start()) begin
        return 1'b0;
      end
      framer.drop_head();
      framer.seeking = 1'b1;
      status_bits |= CAUSE_POSITION;
      return 1'b1;
    endfunction

    // Settle every CTU position that the received beats decide
    // A position is decided at the first beat of a picture start that comes early, so the model is
    // never behind the lane.
    function void step();
      word_t decision[$];
      word_t sample[$];
      logic [7:0] expected_pic;
      logic [7:0] target_pic;
      header_t own;
      logic [7:0] dec_distance;
      logic [7:0] smp_distance;
      bit dec_ahead;
      bit smp_ahead;
      bit progress;

      do begin
        progress = 1'b0;
        decision_framer.prune();
        sample_framer.prune();

        // Strays at a picture start, each stream on its own
        if (at_picture_start) begin
          progress = drop_stray(decision_framer);
          progress |= drop_stray(sample_framer);
          if (progress) begin
            continue;
          end
        end
        if (!decision_framer.present() || !sample_framer.present()) begin
          break;
        end

        // A later picture that starts early ends the expected one
        expected_pic = at_picture_start ? pic_number + 8'd1 : pic_number;
        dec_ahead = ahead_of(decision_framer);
        smp_ahead = ahead_of(sample_framer);
        if (dec_ahead || smp_ahead) begin
          if ((!dec_ahead && !decision_framer.complete()) || (!smp_ahead && !sample_framer.complete())) begin
            break;
          end
          dec_distance = decision_framer.head_pic_num() - expected_pic;
          smp_distance = sample_framer.head_pic_num() - expected_pic;
          if (smp_ahead && (!dec_ahead || smp_distance < dec_distance)) begin
            target_pic = sample_framer.head_pic_num();
          end else begin
            target_pic = decision_framer.head_pic_num();
          end
          own = decision_framer.beats[0][63:0];
          received.delete();
          if (!dec_ahead) begin
            decision_framer.pop(received);
          end
          if (!smp_ahead) begin
            sample_framer.drop_head();
          end
          end_early(target_pic, !dec_ahead, own);
          progress = 1'b1;
          continue;
        end

        // Both CTUs complete
        if (!decision_framer.complete() || !sample_framer.complete()) begin
          break;
        end
        decision_framer.pop(decision);
        sample_framer.pop(sample);
        close_ctu(decision, sample);
        progress = 1'b1;
      end while (progress);
    endfunction

    // Clamp a header's width8 or height8 for the beat counts
    function int clamp_eighths(logic [3:0] value);
      return (value == 0) ? 1 : ((value > 8) ? 8 : int'(value));
    endfunction

    // Build the header of a position that its own header does not fill
    function header_t position_header(int col, int row);
      header_t header;
      header = first_header;
      header.ctu_x = first_header.ctu_x + 8'(col);
      header.ctu_y = 8'(row);
      header.tile_col = 4'(col);
      header.pic_num = pic_number;
      header.pic_start = 1'b0;
      return header;
    endfunction

    // Check a decision header against the expected position and return the header that the
    // position's record carries
    function header_t place(header_t own, output bit position_ok);
      header_t header;
      bit legal;

      own.reserved_high = '0;
      own.reserved_47 = 1'b0;
      legal = own.width8 >= 1 && own.width8 <= 8 && own.height8 >= 1 && own.height8 <= 8;
      if (at_picture_start) begin
        position_ok = legal && own.pic_start && own.tile_col == 0 && own.ctu_y == 0 &&
                      (!have_picture || own.pic_num == pic_number + 8'd1);
        header = own;
        header.pic_start = 1'b1;
        header.tile_col = '0;
        header.ctu_y = '0;
        first_header = header;
        pic_number = header.pic_num;
        have_picture = 1'b1;
        expected_col = 0;
        expected_row = 0;
      end else begin
        position_ok = legal && !own.pic_start && int'(own.tile_col) == expected_col &&
                      int'(own.ctu_y) == expected_row && own.pic_num == pic_number;
        header = own;
        if (!position_ok) begin
          header = position_header(expected_col, expected_row);
          header.width8 = own.width8;
          header.height8 = own.height8;
          header.qp = own.qp;
        end
      end
      at_picture_start = 1'b0;
      return header;
    endfunction

    // Check one CTU pair and emit its outputs
    function void close_ctu(ref word_t decision[$], ref word_t sample[$]);
      header_t header;
      header_t own;
      logic [3:0] cause;
      int width;
      int height;
      bit position_ok;

      own = decision[0][63:0];
      width = 8 * clamp_eighths(own.width8);
      height = 8 * clamp_eighths(own.height8);
      header = place(own, position_ok);
      cause = position_ok ? 4'b0 : CAUSE_POSITION;

      // Beat counts and pairing
      if (decision.size() != 1 + (width / 4) * (height / 4)) begin
        cause |= CAUSE_DECISION_COUNT;
      end
      if (sample.size() != height * width / 8) begin
        cause |= CAUSE_SAMPLE_COUNT;
      end
      if (own.pic_start != sample[0][SAMPLE_PIC_START_BIT] || own.pic_num != sample[0][255:248]) begin
        cause |= CAUSE_PAIRING;
      end

      // Outputs of the CTU itself
      if (cause == 0) begin
        classify(header, decision, sample);
      end else begin
        received = decision;
        emit_empty(header, 1'b0, cause, 1'b1);
        status_bits |= cause;
      end
      advance();

      // Substitutes for the rest of a broken picture, then realign both streams
      if (cause != 0) begin
        substitute_rest();
        decision_framer.seeking = 1'b1;
        sample_framer.seeking = 1'b1;
      end
    endfunction

    // Close the expected position for a picture that started early, and skip to target_pic
    // The position keeps the header of its decision CTU if that stream has one there.
    function void end_early(logic [7:0] target_pic, bit have_decision, header_t own);
      header_t header;
      bit position_ok;
      if (have_decision) begin
        header = place(own, position_ok);
      end else begin
        if (at_picture_start) begin
          pic_number++;
          at_picture_start = 1'b0;
        end
        header = position_header(expected_col, expected_row);
      end
      emit_empty(header, 1'b0, CAUSE_POSITION, 1'b0);
      status_bits |= CAUSE_POSITION;
      advance();
      substitute_rest();

      // Whole pictures skipped over keep the last geometry and count up
      while (pic_number + 8'd1 != target_pic) begin
        pic_number++;
        at_picture_start = 1'b0;
        substitute_rest();
      end
      decision_framer.seeking = 1'b1;
      sample_framer.seeking = 1'b1;
    endfunction

    // Substitute every remaining position of the picture
    function void substitute_rest();
      received.delete();
      while (!at_picture_start) begin
        emit_empty(position_header(expected_col, expected_row), 1'b1, 4'b0, 1'b0);
        advance();
      end
    endfunction

    // Step to the next CTU position of the picture
    function void advance();
      if (expected_col == int'(first_header.tile_cols_m1)) begin
        expected_col = 0;
        if (expected_row == int'(first_header.pic_rows_m1)) begin
          expected_row = 0;
          at_picture_start = 1'b1;
        end else begin
          expected_row++;
        end
      end else begin
        expected_col++;
      end
    endfunction

    // Count a finished record
    function void count_record(bit error, bit timed);
      record_timed.push_back(timed);
      records_made++;
      ctus++;
      if (error && error_ctus != 16'hFFFF) begin
        error_ctus++;
      end
    endfunction

    // Emit an error record and packet that carry no data, with edge entries for the units that
    // arrived in received
    // Entries leave as units are parsed, so a malformed CTU sends those it delivered as valid.
    function void emit_empty(header_t header, bit substitute, logic [3:0] cause, bit timed);
      record_t record;
      packet_t packet;
      edge_column_t left_column;
      edge_column_t right_column;
      int units_wide;
      int unit_rows;
      int n;
      record = '0;
      record[63:0] = header;
      record[64] = 1'b1;
      record[65] = substitute;
      record[71:68] = cause;
      packet = '0;
      packet[71:0] = record[71:0];
      records.push_back(record);
      packets.push_back(packet);
      count_record(1'b1, timed);
      units_wide = 2 * clamp_eighths(header.width8);
      unit_rows = 2 * clamp_eighths(header.height8);
      for (int r = 0; r < UNITS_PER_ROW; r++) begin
        left_column[128*r +: 128] = make_entry(1'b0, '0, header.ctu_y, header.pic_num);
        right_column[128*r +: 128] = make_entry(1'b0, '0, header.ctu_y, header.pic_num);
        n = 1 + r * units_wide;
        if (r < unit_rows && n < received.size()) begin
          left_column[128*r +: 128] = make_entry(1'b1, received[n][81:0], header.ctu_y, header.pic_num);
        end
        n += units_wide - 1;
        if (r < unit_rows && n < received.size()) begin
          right_column[128*r +: 128] = make_entry(1'b1, received[n][81:0], header.ctu_y, header.pic_num);
        end
      end
      if (header.tile_col == 0) begin
        left_columns.push_back(left_column);
      end
      if (header.tile_col == header.tile_cols_m1) begin
        right_columns.push_back(right_column);
      end
    endfunction

    // Read a reconstructed sample of the neighbourhood
    function int rec_at(int c, int x, int y);
      return rec_plane[c][y + 1][x + 3];
    endfunction

    // Classify a well-formed CTU and emit its outputs
    function void classify(header_t header, ref word_t decision[$], ref word_t sample[$]);
      record_t record;
      packet_t packet;
      edge_column_t left_column;
      edge_column_t right_column;
      unit_t unit;
      int width;
      int height;
      int col;
      int beats_per_row;
      int ux;
      int uy;
      int u;
      int y;
      int b;
      int chroma_column;
      int full[3];
      int plane_width[3];
      int plane_height[3];
      int xmin[3];
      int ymin;
      int sums[144];
      int counts[144];
      int r;
      int o;
      int band;
      int s;
      int category;
      int ax;
      int ay;
      int bx_off;
      int by_off;
      int dx_a[4];
      int dy_a[4];

      width = 8 * int'(header.width8);
      height = 8 * int'(header.height8);
      col = int'(header.tile_col);
      full = '{64, 32, 32};
      plane_width = '{width, width / 2, width / 2};
      plane_height = '{height, height / 2, height / 2};
      xmin = '{0, 0, 0};
      if (col > 0) begin
        xmin = '{-3, -1, -1};
      end
      ymin = (header.ctu_y > 0) ? -1 : 0;

      // Record body from the units
      record = '0;
      record[63:0] = header;
      left_column = '0;
      right_column = '0;
      for (int n = 0; n < (width / 4) * (height / 4); n++) begin
        unit = decision[n + 1][85:0];
        uy = n / (width / 4);
        ux = n % (width / 4);
        u = UNITS_PER_ROW * uy + ux;
        record[TILE_BS_BASE + 4*u +: 2] = unit.bs_left;
        record[TILE_BS_BASE + 4*u + 2 +: 2] = unit.bs_top;
        record[INTRA_MAP_BASE + u] = unit.intra;
        record[CBF_MAP_BASE + 2*u] = unit.cbf_y;
        record[CBF_MAP_BASE + 2*u + 1] = unit.cbf_cb | unit.cbf_cr;
        if (ux == 0) begin
          left_column[128*uy +: 128] = make_entry(1'b1, unit[81:0], header.ctu_y, header.pic_num);
        end
        if (ux == width / 4 - 1) begin
          right_column[128*uy +: 128] = make_entry(1'b1, unit[81:0], header.ctu_y, header.pic_num);
        end
      end
      for (int row = height / 4; row < UNITS_PER_ROW; row++) begin
        left_column[128*row +: 128] = make_entry(1'b0, '0, header.ctu_y, header.pic_num);
        right_column[128*row +: 128] = make_entry(1'b0, '0, header.ctu_y, header.pic_num);
      end

      // Line above, taken over at the start of each CTU row
      if (col == 0 && header.ctu_y > 0) begin
        above_row = below_row;
      end

      // Samples of the CTU
      beats_per_row = width / 8;
      for (int n = 0; n < sample.size(); n++) begin
        y = n / beats_per_row;
        b = n % beats_per_row;
        for (int i = 0; i < 8; i++) begin
          rec_plane[0][y + 1][8*b + i + 3] = int'(sample[n][10*i +: 10]);
          org_plane[0][y][8*b + i] = int'(sample[n][80 + 10*i +: 10]);
        end
        chroma_column = 2 * ((y % 2) * beats_per_row + b);
        for (int t = 0; t < 2; t++) begin
          rec_plane[1][y/2 + 1][chroma_column + t + 3] = int'(sample[n][160 + 10*t +: 10]);
          rec_plane[2][y/2 + 1][chroma_column + t + 3] = int'(sample[n][180 + 10*t +: 10]);
          org_plane[1][y/2][chroma_column + t] = int'(sample[n][200 + 10*t +: 10]);
          org_plane[2][y/2][chroma_column + t] = int'(sample[n][220 + 10*t +: 10]);
        end
      end

      // Neighbourhood from the line above and the previous CTU
      for (int c = 0; c < 3; c++) begin
        if (xmin[c] < 0) begin
          for (int yy = 0; yy < plane_height[c]; yy++) begin
            for (int xx = xmin[c]; xx < 0; xx++) begin
              rec_plane[c][yy + 1][xx + 3] = left_cols[c][yy][xx + 3];
            end
          end
        end
        if (ymin < 0) begin
          for (int xx = xmin[c]; xx < plane_width[c]; xx++) begin
            rec_plane[c][0][xx + 3] = above_row[c][col * full[c] + xx];
          end
        end
      end

      // Band and edge offset statistics
      dx_a = '{-1, 0, -1, 1};
      dy_a = '{0, -1, -1, -1};
      for (int e = 0; e < 144; e++) begin
        sums[e] = 0;
        counts[e] = 0;
      end
      for (int c = 0; c < 3; c++) begin
        for (int yy = 0; yy < plane_height[c]; yy++) begin
          for (int xx = 0; xx < plane_width[c]; xx++) begin
            r = rec_at(c, xx, yy);
            o = org_plane[c][yy][xx];
            band = 48 + 32 * c + (r >> 5);
            sums[band] += o - r;
            counts[band]++;
            for (int k = 0; k < 4; k++) begin
              ax = xx + dx_a[k];
              ay = yy + dy_a[k];
              bx_off = xx - dx_a[k];
              by_off = yy - dy_a[k];
              if (ax < xmin[c] || ax >= plane_width[c] || ay < ymin || ay >= plane_height[c] ||
                  bx_off < xmin[c] || bx_off >= plane_width[c] || by_off < ymin ||
                  by_off >= plane_height[c]) begin
                continue;
              end
              s = sign(r - rec_at(c, ax, ay)) + sign(r - rec_at(c, bx_off, by_off));
              case (s)
                -2: category = 1;
                -1: category = 2;
                1: category = 3;
                2: category = 4;
                default: category = 0;
              endcase
              if (category != 0) begin
                sums[16*c + 4*k + category - 1] += o - r;
                counts[16*c + 4*k + category - 1]++;
              end
            end
          end
        end
      end

      // Packet
      packet = '0;
      packet[71:0] = record[71:0];
      for (int e = 0; e < 144; e++) begin
        packet[SAO_FIELD_BASE + 48*e +: 32] = 32'(sums[e]);
        packet[SAO_FIELD_BASE + 48*e + 32 +: 16] = 16'(counts[e]);
      end
      for (int by = 0; by < height / 4; by++) begin
        for (int bx = 0; bx < width / 4; bx++) begin
          packet[ALF_FIELD_BASE + 7*(16*by + bx) +: 7] = alf_block(bx, by, xmin[0], ymin, width, height);
        end
      end

      // Keep the bottom row and the right columns for the neighbours
      for (int c = 0; c < 3; c++) begin
        for (int xx = 0; xx < plane_width[c]; xx++) begin
          below_row[c][col * full[c] + xx] = rec_at(c, xx, plane_height[c] - 1);
        end
        for (int yy = 0; yy < plane_height[c]; yy++) begin
          for (int t = 0; t < 3; t++) begin
            left_cols[c][yy][t] = rec_at(c, plane_width[c] - 3 + t, yy);
          end
        end
      end

      // Emit
      records.push_back(record);
      packets.push_back(packet);
      count_record(1'b0, 1'b1);
      if (col == 0) begin
        left_columns.push_back(left_column);
      end
      if (col == int'(header.tile_cols_m1)) begin
        right_columns.push_back(right_column);
      end
    endfunction

    function int sign(int value);
      return (value > 0) ? 1 : ((value < 0) ? -1 : 0);
    endfunction

    // Read luma with the position clamped into the available region
    function int padded(int x, int y, int xmin, int ymin, int width, int height);
      int cx;
      int cy;
      cx = (x < xmin) ? xmin : ((x > width - 1) ? width - 1 : x);
      cy = (y < ymin) ? ymin : ((y > height - 1) ? height - 1 : y);
      return rec_plane[0][cy + 1][cx + 3];
    endfunction

    // Classify one 4x4 luma block, {transpose, class}
    function logic [6:0] alf_block(int bx, int by, int xmin, int ymin, int width, int height);
      int gradient[4];
      int centre;
      int above;
      int below;
      int difference;
      int x;
      int y;
      int hv1;
      int hv0;
      int d1;
      int d0;
      int hvd1;
      int hvd0;
      int dir_hv;
      int dir_d;
      int dir1;
      int dir2;
      int dir_s;
      int activity;
      int class_index;
      int var_tab[16];
      int transpose_tab[8];
      int dx_a[4];
      int dy_a[4];

      var_tab = '{0, 1, 2, 2, 2, 2, 2, 3, 3, 3, 3, 3, 3, 3, 3, 4};
      transpose_tab = '{0, 1, 0, 2, 2, 3, 1, 3};
      dx_a = '{0, -1, -1, 1};
      dy_a = '{-1, 0, -1, -1};
      gradient = '{0, 0, 0, 0};

      // Vertical, horizontal and both diagonal gradients on the subsampled positions
      for (int j = 0; j < 8; j++) begin
        for (int i = 0; i < 8; i++) begin
          x = 4 * bx + i - 2;
          y = 4 * by + j - 2;
          if (((i + j) & 1) == 0) begin
            centre = 2 * padded(x, y, xmin, ymin, width, height);
            for (int g = 0; g < 4; g++) begin
              above = padded(x + dx_a[g], y + dy_a[g], xmin, ymin, width, height);
              below = padded(x - dx_a[g], y - dy_a[g], xmin, ymin, width, height);
              difference = centre - above - below;
              gradient[g] = gradient[g] + ((difference < 0) ? -difference : difference);
            end
          end
        end
      end

      // Directions and strength
      if (gradient[0] > gradient[1]) begin
        hv1 = gradient[0];
        hv0 = gradient[1];
        dir_hv = 1;
      end else begin
        hv1 = gradient[1];
        hv0 = gradient[0];
        dir_hv = 3;
      end
      if (gradient[2] > gradient[3]) begin
        d1 = gradient[2];
        d0 = gradient[3];
        dir_d = 0;
      end else begin
        d1 = gradient[3];
        d0 = gradient[2];
        dir_d = 2;
      end
      if (longint'(d1) * longint'(hv0) > longint'(hv1) * longint'(d0)) begin
        hvd1 = d1;
        hvd0 = d0;
        dir1 = dir_d;
        dir2 = dir_hv;
      end else begin
        hvd1 = hv1;
        hvd0 = hv0;
        dir1 = dir_hv;
        dir2 = dir_d;
      end
      dir_s = (2 * hvd1 > 9 * hvd0) ? 2 : ((hvd1 > 2 * hvd0) ? 1 : 0);

      // Activity and class
      activity = ((gradient[0] + gradient[1]) * 64) >> 13;
      class_index = (activity > 15) ? var_tab[15] : var_tab[activity];
      if (dir_s != 0) begin
        class_index += 5 * (2 * (dir1 & 1) + dir_s);
      end
      return {2'(transpose_tab[2 * dir1 + (dir2 >> 1)]), 5'(class_index)};
    endfunction

  endclass

endpackage
