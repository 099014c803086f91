// Tile lane

module tmc_lane (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         dec_tvalid,
  output logic         dec_tready,
  input  logic         dec_tlast,
  input  logic [255:0] dec_tdata,

  input  logic         smp_tvalid,
  output logic         smp_tready,
  input  logic         smp_tlast,
  input  logic [255:0] smp_tdata,

  input  logic         rec_grant,
  input  logic         rec_grant_row,
  output logic         rec_valid,
  output logic         rec_last,
  output logic [255:0] rec_data,

  output logic         st_valid,
  input  logic         st_ready,
  output logic         st_last,
  output logic [31:0]  st_data,

  output logic         edgel_valid,
  input  logic         edgel_ready,
  output logic         edgel_last,
  output logic [127:0] edgel_data,

  output logic         edger_valid,
  input  logic         edger_ready,
  output logic         edger_last,
  output logic [127:0] edger_data,

  input  logic         reg_in_valid,
  input  logic [47:0]  reg_in_data,
  output logic         reg_out_valid,
  output logic [47:0]  reg_out_data
);

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = 8'd0;

  // Decision beats and verdicts
  logic         dec_beat_valid;
  logic         dec_beat_ready;
  logic [85:0]  dec_beat_data;
  logic         dec_beat_last;
  logic         job_valid;
  logic         job_take;
  logic         job_sub;
  logic [63:0]  job_hdr;
  logic [3:0]   job_slot;
  logic [3:0]   job_width8;
  logic [3:0]   job_height8;
  logic         job_left_col;
  logic [2:0]   job_left_buf;
  logic         job_right_col;
  logic [2:0]   job_right_buf;
  logic         drop_start;
  logic         stray;

  // CTU closes
  logic         closed_valid;
  logic         closed_error;
  logic         closed_sub;
  logic [3:0]   closed_cause;
  logic         closed_row_end;
  logic         closed_left_col;
  logic [2:0]   closed_left_buf;
  logic         closed_right_col;
  logic [2:0]   closed_right_buf;

  // Returned resources
  logic         slot_free;
  logic         left_free;
  logic         right_free;

  // Record words
  logic         wr_valid;
  logic         wr_ready;
  logic [3:0]   wr_slot;
  logic [2:0]   wr_word;
  logic [255:0] wr_data;
  logic         body_done;

  // Classifier feed
  logic         px_valid;
  logic         px_ready;
  logic [239:0] px_data;
  logic         px_first;
  logic         px_last;
  logic [3:0]   px_width8;
  logic [3:0]   px_height8;
  logic         px_left_avail;
  logic         px_top_avail;
  logic         close_valid;
  logic         close_ready;
  logic [71:0]  close_info;
  logic         cg_enable;

  lane_ingress u_ingress (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .dec_tvalid       (dec_tvalid),
    .dec_tready       (dec_tready),
    .dec_tlast        (dec_tlast),
    .dec_tdata        (dec_tdata),
    .smp_tvalid       (smp_tvalid),
    .smp_tready       (smp_tready),
    .smp_tlast        (smp_tlast),
    .smp_tdata        (smp_tdata),
    .dec_beat_valid   (dec_beat_valid),
    .dec_beat_ready   (dec_beat_ready),
    .dec_beat_data    (dec_beat_data),
    .dec_beat_last    (dec_beat_last),
    .job_valid        (job_valid),
    .job_take         (job_take),
    .job_sub          (job_sub),
    .job_hdr          (job_hdr),
    .job_slot         (job_slot),
    .job_width8       (job_width8),
    .job_height8      (job_height8),
    .job_left_col     (job_left_col),
    .job_left_buf     (job_left_buf),
    .job_right_col    (job_right_col),
    .job_right_buf    (job_right_buf),
    .drop_start       (drop_start),
    .stray            (stray),
    .closed_valid     (closed_valid),
    .closed_error     (closed_error),
    .closed_sub       (closed_sub),
    .closed_cause     (closed_cause),
    .closed_row_end   (closed_row_end),
    .closed_left_col  (closed_left_col),
    .closed_left_buf  (closed_left_buf),
    .closed_right_col (closed_right_col),
    .closed_right_buf (closed_right_buf),
    .slot_free        (slot_free),
    .left_free        (left_free),
    .right_free       (right_free),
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

  lane_dec u_dec (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .dec_beat_valid   (dec_beat_valid),
    .dec_beat_ready   (dec_beat_ready),
    .dec_beat_data    (dec_beat_data),
    .dec_beat_last    (dec_beat_last),
    .job_valid        (job_valid),
    .job_take         (job_take),
    .job_sub          (job_sub),
    .job_hdr          (job_hdr),
    .job_slot         (job_slot),
    .job_width8       (job_width8),
    .job_height8      (job_height8),
    .job_left_col     (job_left_col),
    .job_left_buf     (job_left_buf),
    .job_right_col    (job_right_col),
    .job_right_buf    (job_right_buf),
    .drop_start       (drop_start),
    .closed_valid     (closed_valid),
    .closed_error     (closed_error),
    .closed_left_col  (closed_left_col),
    .closed_left_buf  (closed_left_buf),
    .closed_right_col (closed_right_col),
    .closed_right_buf (closed_right_buf),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_slot          (wr_slot),
    .wr_word          (wr_word),
    .wr_data          (wr_data),
    .body_done        (body_done),
    .left_free        (left_free),
    .right_free       (right_free),
    .edgel_valid      (edgel_valid),
    .edgel_ready      (edgel_ready),
    .edgel_last       (edgel_last),
    .edgel_data       (edgel_data),
    .edger_valid      (edger_valid),
    .edger_ready      (edger_ready),
    .edger_last       (edger_last),
    .edger_data       (edger_data)
  );

  lane_rec u_rec (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_slot        (wr_slot),
    .wr_word        (wr_word),
    .wr_data        (wr_data),
    .body_done      (body_done),
    .closed_valid   (closed_valid),
    .closed_error   (closed_error),
    .closed_sub     (closed_sub),
    .closed_cause   (closed_cause),
    .closed_row_end (closed_row_end),
    .slot_free      (slot_free),
    .rec_grant      (rec_grant),
    .rec_grant_row  (rec_grant_row),
    .rec_valid      (rec_valid),
    .rec_last       (rec_last),
    .rec_data       (rec_data)
  );

  lane_ctl u_ctl (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_in_valid  (reg_in_valid),
    .reg_in_data   (reg_in_data),
    .reg_out_valid (reg_out_valid),
    .reg_out_data  (reg_out_data),
    .closed_valid  (closed_valid),
    .closed_error  (closed_error),
    .closed_sub    (closed_sub),
    .closed_cause  (closed_cause),
    .stray         (stray),
    .cg_enable     (cg_enable)
  );

  lane_classify u_classify (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .cg_enable     (cg_enable),
    .px_valid      (px_valid),
    .px_ready      (px_ready),
    .px_data       (px_data),
    .px_first      (px_first),
    .px_last       (px_last),
    .px_width8     (px_width8),
    .px_height8    (px_height8),
    .px_left_avail (px_left_avail),
    .px_top_avail  (px_top_avail),
    .close_valid   (close_valid),
    .close_ready   (close_ready),
    .close_info    (close_info),
    .st_valid      (st_valid),
    .st_ready      (st_ready),
    .st_last       (st_last),
    .st_data       (st_data)
  );

endmodule
