// Lane ingress

module lane_ingress (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // decision stream
  input  logic         dec_tvalid,
  output logic         dec_tready,
  input  logic         dec_tlast,
  input  logic [255:0] dec_tdata,

  // sample stream
  input  logic         smp_tvalid,
  output logic         smp_tready,
  input  logic         smp_tlast,
  input  logic [255:0] smp_tdata,

  // decision beats for the parser
  output logic         dec_beat_valid,
  input  logic         dec_beat_ready,
  output logic [85:0]  dec_beat_data,
  output logic         dec_beat_last,

  // verdicts for the parser
  output logic         job_valid,
  input  logic         job_take,
  output logic         job_sub,
  output logic [63:0]  job_hdr,
  output logic [3:0]   job_slot,
  output logic [3:0]   job_width8,
  output logic [3:0]   job_height8,
  output logic         job_left_col,
  output logic [2:0]   job_left_buf,
  output logic         job_right_col,
  output logic [2:0]   job_right_buf,
  output logic         drop_start,
  output logic         stray,

  // CTU closes
  output logic         closed_valid,
  output logic         closed_error,
  output logic         closed_sub,
  output logic [3:0]   closed_cause,
  output logic         closed_row_end,
  output logic         closed_left_col,
  output logic [2:0]   closed_left_buf,
  output logic         closed_right_col,
  output logic [2:0]   closed_right_buf,

  // returned resources
  input  logic         slot_free,
  input  logic         left_free,
  input  logic         right_free,

  // classifier
  output logic         px_valid,
  input  logic         px_ready,
  output logic [239:0] px_data,
  output logic         px_first,
  output logic         px_last,
  output logic [3:0]   px_width8,
  output logic [3:0]   px_height8,
  output logic         px_left_avail,
  output logic         px_top_avail,
  output logic         close_valid,
  input  logic         close_ready,
  output logic [71:0]  close_info
);

  // Skid buffers
  logic         dec_room;
  logic         dec_land_valid;
  logic [86:0]  dec_land_data;
  logic [86:0]  dec_out_data;
  logic         smp_room;
  logic         smp_land_valid;
  logic [249:0] smp_land_data;
  logic         smp_beat_valid;
  logic         smp_beat_ready;
  logic [249:0] smp_beat_data;

  // Register only the used bits, because decision bits above 85 and sample bits 247:241 are reserved
  lane_skid #(
    .WIDTH  (87),
    .BYPASS (1'b1)
  ) u_dec_skid (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .in_valid   (dec_tvalid),
    .in_ready   (dec_tready),
    .in_data    ({dec_tlast, dec_tdata[85:0]}),
    .room_ok    (dec_room),
    .land_valid (dec_land_valid),
    .land_data  (dec_land_data),
    .out_valid  (dec_beat_valid),
    .out_ready  (dec_beat_ready),
    .out_data   (dec_out_data)
  );

  assign dec_beat_data = dec_out_data[85:0];
  assign dec_beat_last = dec_out_data[86];

  lane_skid #(
    .WIDTH  (250),
    .BYPASS (1'b0)
  ) u_smp_skid (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .in_valid   (smp_tvalid),
    .in_ready   (smp_tready),
    .in_data    ({smp_tlast, smp_tdata[255:248], smp_tdata[240:0]}),
    .room_ok    (smp_room),
    .land_valid (smp_land_valid),
    .land_data  (smp_land_data),
    .out_valid  (smp_beat_valid),
    .out_ready  (smp_beat_ready),
    .out_data   (smp_beat_data)
  );

  // Frame the decision stream
  logic [63:0] dec_hdr_q [2];
  logic [1:0]  dec_ok_q;
  logic [1:0]  dec_wr;
  logic [1:0]  dec_rd;
  logic        dec_open;
  logic [9:0]  dec_count;
  logic [6:0]  dec_area;
  logic        dec_pop;
  logic [3:0]  land_width8;
  logic [3:0]  land_height8;
  logic [6:0]  land_area;
  logic [1:0]  dec_fill;
  logic [2:0]  dec_used_next;
  logic        dec_open_next;
  logic        dec_land_last;
  logic [1:0]  dec_rd_next;

  assign dec_land_last = dec_land_data[86];
  assign dec_fill      = dec_wr - dec_rd;
  assign dec_rd_next   = dec_rd + 2'd1;

  // Clamp the arriving geometry the same way as the sequencer
  always_comb begin
    land_width8  = dec_land_data[35:32];
    land_height8 = dec_land_data[39:36];
    if (land_width8 == 4'd0) begin
      land_width8 = 4'd1;
    end else if (land_width8 > 4'd8) begin
      land_width8 = 4'd8;
    end
    if (land_height8 == 4'd0) begin
      land_height8 = 4'd1;
    end else if (land_height8 > 4'd8) begin
      land_height8 = 4'd8;
    end
    land_area = land_width8 * land_height8;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      dec_wr    <= 2'd0;
      dec_rd    <= 2'd0;
      dec_open  <= 1'b0;
      dec_count <= 10'd0;
    end else begin
      if (dec_pop) begin
        dec_rd <= dec_rd + 2'd1;
      end
      if (dec_land_valid) begin
        if (dec_land_last) begin
          dec_wr   <= dec_wr + 2'd1;
          dec_open <= 1'b0;
        end else begin
          dec_open <= 1'b1;
        end
        if (!dec_open) begin
          dec_count <= 10'd1;
        end else if (dec_count != 10'h3FF) begin
          dec_count <= dec_count + 10'd1;
        end
      end
    end
  end

  // Record the header at the first beat and the count check at tlast
  always_ff @(posedge core_clk) begin
    if (dec_land_valid) begin
      if (!dec_open) begin
        dec_hdr_q[dec_wr[0]] <= dec_land_data[63:0];
        dec_ok_q[dec_wr[0]]  <= 1'b0;
        dec_area             <= land_area;
      end else if (dec_land_last) begin
        dec_ok_q[dec_wr[0]] <= (dec_count == {1'b0, dec_area, 2'b00});
      end
    end
  end

  // Hold the stream back while a new CTU could find the queue full. A pop in this cycle is left out to keep the close off this path.
  always_comb begin
    dec_open_next = dec_open;
    if (dec_land_valid) begin
      dec_open_next = ~dec_land_last;
    end
    dec_used_next = {1'b0, dec_fill} + {2'd0, dec_open} + {2'd0, dec_land_valid & ~dec_open};
    if (dec_tready) begin
      dec_room = (dec_used_next + {2'd0, ~dec_open_next} + 3'd1) <= 3'd2;
    end else begin
      dec_room = (dec_used_next + {2'd0, ~dec_open_next}) <= 3'd2;
    end
  end

  // Frame the sample stream
  logic [3:0]  smp_start_q;
  logic [7:0]  smp_pic_q [4];
  logic [9:0]  smp_count_q [4];
  logic [2:0]  smp_wr;
  logic [2:0]  smp_rd;
  logic        smp_open;
  logic [9:0]  smp_run;
  logic        smp_pop;
  logic [2:0]  smp_fill;
  logic [3:0]  smp_used_next;
  logic        smp_open_next;
  logic        smp_land_last;
  logic [9:0]  smp_run_next;

  assign smp_land_last = smp_land_data[249];
  assign smp_fill      = smp_wr - smp_rd;
  assign smp_run_next  = !smp_open ? 10'd1 : ((smp_run == 10'h3FF) ? smp_run : smp_run + 10'd1);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      smp_wr   <= 3'd0;
      smp_rd   <= 3'd0;
      smp_open <= 1'b0;
      smp_run  <= 10'd0;
    end else begin
      if (smp_pop) begin
        smp_rd <= smp_rd + 3'd1;
      end
      if (smp_land_valid) begin
        smp_run <= smp_run_next;
        if (smp_land_last) begin
          smp_wr   <= smp_wr + 3'd1;
          smp_open <= 1'b0;
        end else begin
          smp_open <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (smp_land_valid) begin
      if (!smp_open) begin
        smp_start_q[smp_wr[1:0]] <= smp_land_data[240];
        smp_pic_q[smp_wr[1:0]]   <= smp_land_data[248:241];
      end
      smp_count_q[smp_wr[1:0]] <= smp_run_next;
    end
  end

  always_comb begin
    smp_open_next = smp_open;
    if (smp_land_valid) begin
      smp_open_next = ~smp_land_last;
    end
    smp_used_next = {1'b0, smp_fill} + {3'd0, smp_open} + {3'd0, smp_land_valid & ~smp_open};
    if (smp_tready) begin
      smp_room = (smp_used_next + {3'd0, ~smp_open_next} + 4'd1) <= 4'd4;
    end else begin
      smp_room = (smp_used_next + {3'd0, ~smp_open_next}) <= 4'd4;
    end
  end

  // Sequence the CTUs
  logic        frame_valid;
  logic        frame_take;
  logic [3:0]  frame_width8;
  logic [3:0]  frame_height8;
  logic        frame_left_avail;
  logic        frame_top_avail;
  logic [8:0]  frame_last_index;
  logic        frame_start;
  logic [7:0]  frame_pic_num;
  logic        frame_check;
  logic        smp_drop_start;
  logic        close_push;
  logic [71:0] close_word;
  logic        close_room;

  lane_seq u_seq (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .dec_head_present  ((dec_fill != 2'd0) | dec_open),
    .dec_head_complete (dec_fill != 2'd0),
    .dec_head_ok       (dec_ok_q[dec_rd[0]]),
    .dec_head_hdr      (dec_hdr_q[dec_rd[0]]),
    .dec_next_present  ((dec_fill == 2'd2) | ((dec_fill == 2'd1) & dec_open)),
    .dec_next_hdr      (dec_hdr_q[dec_rd_next[0]]),
    .dec_pop           (dec_pop),
    .smp_head_present  ((smp_fill != 3'd0) | smp_open),
    .smp_head_complete (smp_fill != 3'd0),
    .smp_head_start    (smp_start_q[smp_rd[1:0]]),
    .smp_head_pic_num  (smp_pic_q[smp_rd[1:0]]),
    .smp_head_count    (smp_count_q[smp_rd[1:0]]),
    .smp_pop           (smp_pop),
    .job_valid         (job_valid),
    .job_take          (job_take),
    .job_sub           (job_sub),
    .job_hdr           (job_hdr),
    .job_slot          (job_slot),
    .job_width8        (job_width8),
    .job_height8       (job_height8),
    .job_left_col      (job_left_col),
    .job_left_buf      (job_left_buf),
    .job_right_col     (job_right_col),
    .job_right_buf     (job_right_buf),
    .frame_valid       (frame_valid),
    .frame_take        (frame_take),
    .frame_width8      (frame_width8),
    .frame_height8     (frame_height8),
    .frame_left_avail  (frame_left_avail),
    .frame_top_avail   (frame_top_avail),
    .frame_last_index  (frame_last_index),
    .frame_start       (frame_start),
    .frame_pic_num     (frame_pic_num),
    .frame_check       (frame_check),
    .drop_start        (drop_start),
    .smp_drop_start    (smp_drop_start),
    .stray             (stray),
    .closed_valid      (closed_valid),
    .closed_error      (closed_error),
    .closed_sub        (closed_sub),
    .closed_cause      (closed_cause),
    .closed_row_end    (closed_row_end),
    .closed_left_col   (closed_left_col),
    .closed_left_buf   (closed_left_buf),
    .closed_right_col  (closed_right_col),
    .closed_right_buf  (closed_right_buf),
    .close_push        (close_push),
    .close_word        (close_word),
    .close_room        (close_room),
    .slot_free         (slot_free),
    .left_free         (left_free),
    .right_free        (right_free)
  );

  // Feed the classifier
  lane_px u_px (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .smp_beat_valid   (smp_beat_valid),
    .smp_beat_ready   (smp_beat_ready),
    .smp_beat_data    (smp_beat_data),
    .frame_valid      (frame_valid),
    .frame_take       (frame_take),
    .frame_width8     (frame_width8),
    .frame_height8    (frame_height8),
    .frame_left_avail (frame_left_avail),
    .frame_top_avail  (frame_top_avail),
    .frame_last_index (frame_last_index),
    .frame_start      (frame_start),
    .frame_pic_num    (frame_pic_num),
    .frame_check      (frame_check),
    .drop_start       (smp_drop_start),
    .close_push       (close_push),
    .close_word       (close_word),
    .close_room       (close_room),
    .px_valid         (px_valid),
    .px_ready         (px_ready),
    .px_data          (px_data),
    .px_first         (px_first),
    .px_last          (px_last),
    .px_width8        (px_width8),
    .px_height8       (px_height8),
    .px_left_avail    (px_left_avail),
    .px_top_avail     (px_top_avail),
    .close_valid      (close_valid),
    .close_ready      (close_ready),
    .close_info       (close_info)
  );

endmodule
