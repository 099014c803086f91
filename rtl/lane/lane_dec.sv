// Decision parser

module lane_dec (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // decision beats
  input  logic         dec_beat_valid,
  output logic         dec_beat_ready,
  input  logic [85:0]  dec_beat_data,
  input  logic         dec_beat_last,

  // verdicts
  input  logic         job_valid,
  output logic         job_take,
  input  logic         job_sub,
  input  logic [63:0]  job_hdr,
  input  logic [3:0]   job_slot,
  input  logic [3:0]   job_width8,
  input  logic [3:0]   job_height8,
  input  logic         job_left_col,
  input  logic [2:0]   job_left_buf,
  input  logic         job_right_col,
  input  logic [2:0]   job_right_buf,
  input  logic         drop_start,

  // CTU closes
  input  logic         closed_valid,
  input  logic         closed_error,
  input  logic         closed_left_col,
  input  logic [2:0]   closed_left_buf,
  input  logic         closed_right_col,
  input  logic [2:0]   closed_right_buf,

  // record words
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [3:0]   wr_slot,
  output logic [2:0]   wr_word,
  output logic [255:0] wr_data,
  output logic         body_done,

  // edge columns
  output logic         left_free,
  output logic         right_free,
  output logic         edgel_valid,
  input  logic         edgel_ready,
  output logic         edgel_last,
  output logic [127:0] edgel_data,
  output logic         edger_valid,
  input  logic         edger_ready,
  output logic         edger_last,
  output logic [127:0] edger_data
);

  typedef enum logic [2:0] {
    D_IDLE,
    D_BODY,
    D_DROP,
    D_FLUSH_BODY,
    D_FLUSH_CBF_LO,
    D_FLUSH_CBF_HI
  } state_t;

  state_t      state;
  logic        resync;

  // CTU being parsed
  logic [3:0]  slot;
  logic [3:0]  width8;
  logic [3:0]  height8;
  logic [4:0]  units_wide;
  logic [4:0]  rows;
  logic        left_col;
  logic [2:0]  left_buf;
  logic        right_col;
  logic [2:0]  right_buf;
  logic [3:0]  ux;
  logic [4:0]  uy;

  // Record body accumulators
  logic [255:0] bs_acc;
  logic [255:0] intra_acc;
  logic [511:0] cbf_acc;

  // Write buffer, the only source of record writes
  logic         wr_sub;
  logic         wr_free;

  assign wr_free = ~wr_valid | wr_ready;

  // Decode the unit position
  logic        beat_start;
  logic        in_area;
  logic        row_last;
  logic        group_end;
  logic [3:0]  bs_nibble;
  logic [1:0]  cbf_pair;
  logic [5:0]  bs_index;
  logic [7:0]  unit_index;
  logic [255:0] bs_next;

  assign units_wide = {width8, 1'b0};
  assign rows       = {height8, 1'b0};
  assign beat_start = dec_beat_data[46];
  assign in_area    = (uy < rows);
  assign row_last   = ({1'b0, ux} == units_wide - 5'd1);
  assign group_end  = in_area & row_last & ((uy[1:0] == 2'd3) | (uy == rows - 5'd1));
  assign bs_nibble  = dec_beat_data[85:82];
  assign cbf_pair   = {dec_beat_data[4] | dec_beat_data[5], dec_beat_data[3]};
  assign bs_index   = {uy[1:0], ux};
  assign unit_index = {uy[3:0], ux};

  // Update one nibble by a decoded compare
  // A variable part-select here is read back from synthesis with a negative offset, which the
  // simulator takes as 0.
  always_comb begin
    bs_next = bs_acc;
    for (int i = 0; i < 64; i++) begin
      if (bs_index == 6'(i)) begin
        bs_next[4*i +: 4] = bs_nibble;
      end
    end
  end

  // Take, drop or hold the head beat
  logic keep_take;
  logic sub_take;
  logic drop_beat;
  logic unit_take;
  logic bs_write;

  always_comb begin
    keep_take      = 1'b0;
    sub_take       = 1'b0;
    drop_beat      = 1'b0;
    unit_take      = 1'b0;
    dec_beat_ready = 1'b0;
    case (state)
      D_IDLE: begin
        if (dec_beat_valid && resync && !beat_start) begin
          drop_beat = 1'b1;
        end else if (dec_beat_valid && job_valid && !job_sub && wr_free) begin
          keep_take = 1'b1;
        end
      end
      D_BODY: begin
        if (dec_beat_valid && (!group_end || wr_free)) begin
          unit_take = 1'b1;
        end
      end
      D_DROP: begin
        drop_beat = dec_beat_valid;
      end
      default: begin
      end
    endcase
    dec_beat_ready = keep_take | drop_beat | unit_take;

    // Serve substitutes between CTUs, since they need no beats
    if ((state == D_IDLE || state == D_DROP) && !keep_take && job_valid && job_sub && wr_free) begin
      sub_take = 1'b1;
    end
  end

  assign job_take = keep_take | sub_take;
  assign bs_write = unit_take & group_end;

  // Step the parser state
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state  <= D_IDLE;
      resync <= 1'b1;
    end else begin
      if (drop_start) begin
        resync <= 1'b1;
      end
      case (state)
        D_IDLE: begin
          if (drop_beat) begin
            if (!dec_beat_last) begin
              state <= D_DROP;
            end
          end else if (keep_take) begin
            resync <= 1'b0;
            state  <= dec_beat_last ? D_FLUSH_BODY : D_BODY;
          end
        end
        D_BODY: begin
          if (unit_take && dec_beat_last) begin
            state <= D_FLUSH_BODY;
          end
        end
        D_DROP: begin
          if (drop_beat && dec_beat_last) begin
            state <= D_IDLE;
          end
        end
        D_FLUSH_BODY: begin
          if (wr_free) begin
            state <= D_FLUSH_CBF_LO;
          end
        end
        D_FLUSH_CBF_LO: begin
          if (wr_free) begin
            state <= D_FLUSH_CBF_HI;
          end
        end
        default: begin
          if (wr_free || height8 <= 4'd4) begin
            state <= D_IDLE;
          end
        end
      endcase
    end
  end

  // Load the CTU registers
  always_ff @(posedge core_clk) begin
    if (keep_take) begin
      slot      <= job_slot;
      width8    <= job_width8;
      height8   <= job_height8;
      left_col  <= job_left_col;
      left_buf  <= job_left_buf;
      right_col <= job_right_col;
      right_buf <= job_right_buf;
    end
  end

  always_ff @(posedge core_clk) begin
    if (keep_take) begin
      ux <= 4'd0;
      uy <= 5'd0;
    end else if (unit_take && in_area) begin
      if (row_last) begin
        ux <= 4'd0;
        uy <= uy + 5'd1;
      end else begin
        ux <= ux + 4'd1;
      end
    end
  end

  // Accumulate the unit fields and clear each word as it leaves for the queue
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bs_acc    <= '0;
      intra_acc <= '0;
      cbf_acc   <= '0;
    end else begin
      if (bs_write || (state == D_FLUSH_BODY && wr_free)) begin
        bs_acc <= '0;
      end else if (unit_take && in_area) begin
        bs_acc <= bs_next;
      end
      if (state == D_FLUSH_BODY && wr_free) begin
        intra_acc <= '0;
      end else if (unit_take && in_area) begin
        intra_acc[unit_index] <= dec_beat_data[0];
      end
      if (state == D_FLUSH_CBF_HI && (wr_free || height8 <= 4'd4)) begin
        cbf_acc <= '0;
      end else if (unit_take && in_area) begin
        for (int i = 0; i < 256; i++) begin
          if (unit_index == 8'(i)) begin
            cbf_acc[2*i +: 2] <= cbf_pair;
          end
        end
      end
    end
  end

  // Load the write buffer: header, finished BS words, then intra and cbf maps
  logic         wr_load;
  logic [2:0]   load_word;
  logic [3:0]   load_slot;
  logic [255:0] load_data;

  always_comb begin
    wr_load   = 1'b0;
    load_word = 3'd0;
    load_slot = slot;
    load_data = bs_next;
    if (keep_take || sub_take) begin
      wr_load   = 1'b1;
      load_word = 3'd0;
      load_slot = job_slot;
      load_data = {192'd0, job_hdr};
    end else if (bs_write) begin
      wr_load   = 1'b1;
      load_word = {1'b0, uy[3:2]} + 3'd1;
    end else if (state == D_FLUSH_BODY && wr_free) begin
      wr_load   = 1'b1;
      load_word = 3'd5;
      load_data = intra_acc;
    end else if (state == D_FLUSH_CBF_LO && wr_free) begin
      wr_load   = 1'b1;
      load_word = 3'd6;
      load_data = cbf_acc[255:0];
    end else if (state == D_FLUSH_CBF_HI && wr_free && height8 > 4'd4) begin
      wr_load   = 1'b1;
      load_word = 3'd7;
      load_data = cbf_acc[511:256];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wr_valid <= 1'b0;
      wr_sub   <= 1'b0;
    end else if (wr_load) begin
      wr_valid <= 1'b1;
      wr_sub   <= sub_take;
    end else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (wr_load) begin
      wr_slot <= load_slot;
      wr_word <= load_word;
      wr_data <= load_data;
    end
  end

  // Mark a body ready once its header and BS words are in the queue. The later words always reach their place before the reader does.
  assign body_done = (state == D_FLUSH_BODY && wr_free) | (wr_valid & wr_ready & wr_sub);

  // Feed the edge column units
  // Each entry leaves as soon as its unit is parsed, before the CTU's beat counts and pairing
  // are checked, so valid marks only a received unit row. The merge clears the strengths of a
  // malformed CTU by its record's error bit. A column that never gets its last valid row (a
  // substitute or a short decision CTU) is closed at its take or at the end of the parse, and
  // its remaining rows leave as invalid entries.
  logic        left_hit;
  logic        right_hit;
  logic        row_final;
  logic        cols_done;
  logic        left_meta;
  logic        right_meta;
  logic        left_open;
  logic        right_open;
  logic        left_done;
  logic        right_done;

  assign left_hit   = unit_take & in_area & left_col & (ux == 4'd0);
  assign right_hit  = unit_take & in_area & right_col & row_last;
  assign row_final  = (uy == rows - 5'd1);
  assign cols_done  = (state == D_FLUSH_CBF_HI) && (wr_free || height8 <= 4'd4);
  assign left_meta  = job_take & job_left_col;
  assign right_meta = job_take & job_right_col;
  assign left_done  = (sub_take & job_left_col) | (cols_done & left_open);
  assign right_done = (sub_take & job_right_col) | (cols_done & right_open);

  // Track columns still waiting for their last valid row
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      left_open  <= 1'b0;
      right_open <= 1'b0;
    end else begin
      if (keep_take) begin
        left_open <= job_left_col;
      end else if (cols_done || (left_hit && row_final)) begin
        left_open <= 1'b0;
      end
      if (keep_take) begin
        right_open <= job_right_col;
      end else if (cols_done || (right_hit && row_final)) begin
        right_open <= 1'b0;
      end
    end
  end

  logic        edl_ce;
  logic        edl_we;
  logic [7:0]  edl_addr;
  logic [63:0] edl_wdata;
  logic [63:0] edl_rdata;
  logic        edr_ce;
  logic        edr_we;
  logic [7:0]  edr_addr;
  logic [63:0] edr_wdata;
  logic [63:0] edr_rdata;

  lane_edge u_left (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .hit_valid    (left_hit),
    .hit_final    (row_final),
    .hit_buf      (left_buf),
    .hit_row      (uy[3:0]),
    .hit_data     (dec_beat_data[81:0]),
    .meta_valid   (left_meta),
    .meta_buf     (job_left_buf),
    .meta_ctu_y   (job_hdr[23:16]),
    .meta_pic_num (job_hdr[7:0]),
    .done_valid   (left_done),
    .done_buf     (sub_take ? job_left_buf : left_buf),
    .col_free     (left_free),
    .ram_ce       (edl_ce),
    .ram_we       (edl_we),
    .ram_addr     (edl_addr),
    .ram_wdata    (edl_wdata),
    .ram_rdata    (edl_rdata),
    .edge_valid   (edgel_valid),
    .edge_ready   (edgel_ready),
    .edge_last    (edgel_last),
    .edge_data    (edgel_data)
  );

  lane_edge u_right (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .hit_valid    (right_hit),
    .hit_final    (row_final),
    .hit_buf      (right_buf),
    .hit_row      (uy[3:0]),
    .hit_data     (dec_beat_data[81:0]),
    .meta_valid   (right_meta),
    .meta_buf     (job_right_buf),
    .meta_ctu_y   (job_hdr[23:16]),
    .meta_pic_num (job_hdr[7:0]),
    .done_valid   (right_done),
    .done_buf     (sub_take ? job_right_buf : right_buf),
    .col_free     (right_free),
    .ram_ce       (edr_ce),
    .ram_we       (edr_we),
    .ram_addr     (edr_addr),
    .ram_wdata    (edr_wdata),
    .ram_rdata    (edr_rdata),
    .edge_valid   (edger_valid),
    .edge_ready   (edger_ready),
    .edge_last    (edger_last),
    .edge_data    (edger_data)
  );

  // Store the edge columns
  tmc_sram_256x64 u_edl (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (edl_ce),
    .we      (edl_we),
    .addr    (edl_addr),
    .wdata   (edl_wdata),
    .rdata   (edl_rdata)
  );

  tmc_sram_256x64 u_edr (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (edr_ce),
    .we      (edr_we),
    .addr    (edr_addr),
    .wdata   (edr_wdata),
    .rdata   (edr_rdata)
  );

endmodule
