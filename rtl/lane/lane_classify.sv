// Lane classification datapath

module lane_classify
  import tmc_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         cg_enable,

  input  logic         px_valid,
  output logic         px_ready,
  input  logic [239:0] px_data,
  input  logic         px_first,
  input  logic         px_last,
  input  logic [3:0]   px_width8,
  input  logic [3:0]   px_height8,
  input  logic         px_left_avail,
  input  logic         px_top_avail,

  input  logic         close_valid,
  output logic         close_ready,
  input  logic [71:0]  close_info,

  output logic         st_valid,
  input  logic         st_ready,
  output logic         st_last,
  output logic [31:0]  st_data
);

  // luma centre
  logic         luma_valid;
  logic         luma_parity;
  logic [5:0]   luma_y;
  logic [3:0]   luma_column;
  logic [3:0]   luma_width8;
  logic [3:0]   luma_height8;
  logic         luma_first;
  logic         luma_last;
  logic         luma_at_left;
  logic         luma_at_right;
  logic         luma_at_top;
  logic         luma_at_bottom;
  logic         luma_left_avail;
  logic         luma_top_avail;
  logic [10*LUMA_PER_CYCLE+59:0] luma_up;
  logic [10*LUMA_PER_CYCLE+59:0] luma_mid;
  logic [10*LUMA_PER_CYCLE+59:0] luma_down;
  logic [10*LUMA_PER_CYCLE-1:0]  luma_orig;

  // chroma centre
  logic         chroma_valid;
  logic         chroma_parity;
  logic         chroma_first;
  logic         chroma_last;
  logic         chroma_at_left;
  logic         chroma_at_right;
  logic         chroma_at_top;
  logic         chroma_at_bottom;
  logic         chroma_left_avail;
  logic         chroma_top_avail;
  logic [5*LUMA_PER_CYCLE+39:0] chroma_up;
  logic [5*LUMA_PER_CYCLE+39:0] chroma_mid;
  logic [5*LUMA_PER_CYCLE+39:0] chroma_down;
  logic [5*LUMA_PER_CYCLE-1:0]  chroma_orig;

  // edge offset sums
  logic         eo_luma_valid;
  logic         eo_luma_first;
  logic         eo_luma_last;
  logic         eo_luma_parity;
  logic [52*LUMA_PER_CYCLE-1:0] eo_luma_sum;
  logic [12*LUMA_PER_CYCLE-1:0] eo_luma_count;
  logic         eo_chroma_valid;
  logic [7:0]   eo_chroma_first;
  logic         eo_chroma_last;
  logic         eo_chroma_parity;
  logic [32*(LUMA_PER_CYCLE/4+10)-1:0] eo_chroma_sum;
  logic [32*(LUMA_PER_CYCLE/4)-1:0] eo_chroma_count;

  // band offset sums
  logic         bo_luma_valid;
  logic         bo_luma_first;
  logic [104*LUMA_PER_CYCLE-1:0] bo_luma_sum;
  logic [24*LUMA_PER_CYCLE-1:0] bo_luma_count;
  logic         bo_chroma_valid;
  logic         bo_chroma_first;
  logic [64*(LUMA_PER_CYCLE/4+10)-1:0] bo_chroma_sum;
  logic [64*(LUMA_PER_CYCLE/4)-1:0] bo_chroma_count;

  // ALF results
  logic         alf_valid;
  logic [7:0]   alf_index;
  logic [4:0]   alf_class;
  logic [1:0]   alf_transpose;
  logic         alf_last;
  logic         alf_parity;
  logic [3:0]   alf_width8;
  logic [3:0]   alf_height8;

  logic         packet_done;

  lane_window u_window (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .cg_enable         (cg_enable),
    .px_valid          (px_valid),
    .px_ready          (px_ready),
    .px_data           (px_data),
    .px_first          (px_first),
    .px_last           (px_last),
    .px_width8         (px_width8),
    .px_height8        (px_height8),
    .px_left_avail     (px_left_avail),
    .px_top_avail      (px_top_avail),
    .packet_done       (packet_done),
    .luma_valid        (luma_valid),
    .luma_parity       (luma_parity),
    .luma_y            (luma_y),
    .luma_column       (luma_column),
    .luma_width8       (luma_width8),
    .luma_height8      (luma_height8),
    .luma_first        (luma_first),
    .luma_last         (luma_last),
    .luma_at_left      (luma_at_left),
    .luma_at_right     (luma_at_right),
    .luma_at_top       (luma_at_top),
    .luma_at_bottom    (luma_at_bottom),
    .luma_left_avail   (luma_left_avail),
    .luma_top_avail    (luma_top_avail),
    .luma_up           (luma_up),
    .luma_mid          (luma_mid),
    .luma_down         (luma_down),
    .luma_orig         (luma_orig),
    .chroma_valid      (chroma_valid),
    .chroma_parity     (chroma_parity),
    .chroma_first      (chroma_first),
    .chroma_last       (chroma_last),
    .chroma_at_left    (chroma_at_left),
    .chroma_at_right   (chroma_at_right),
    .chroma_at_top     (chroma_at_top),
    .chroma_at_bottom  (chroma_at_bottom),
    .chroma_left_avail (chroma_left_avail),
    .chroma_top_avail  (chroma_top_avail),
    .chroma_up         (chroma_up),
    .chroma_mid        (chroma_mid),
    .chroma_down       (chroma_down),
    .chroma_orig       (chroma_orig)
  );

  lane_sao_eo u_sao_eo (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .cg_enable         (cg_enable),
    .luma_valid        (luma_valid),
    .luma_first        (luma_first),
    .luma_last         (luma_last),
    .luma_parity       (luma_parity),
    .luma_at_left      (luma_at_left),
    .luma_at_right     (luma_at_right),
    .luma_at_top       (luma_at_top),
    .luma_at_bottom    (luma_at_bottom),
    .luma_left_avail   (luma_left_avail),
    .luma_top_avail    (luma_top_avail),
    .luma_up           (luma_up),
    .luma_mid          (luma_mid),
    .luma_down         (luma_down),
    .luma_orig         (luma_orig),
    .chroma_valid      (chroma_valid),
    .chroma_first      (chroma_first),
    .chroma_last       (chroma_last),
    .chroma_parity     (chroma_parity),
    .chroma_at_left    (chroma_at_left),
    .chroma_at_right   (chroma_at_right),
    .chroma_at_top     (chroma_at_top),
    .chroma_at_bottom  (chroma_at_bottom),
    .chroma_left_avail (chroma_left_avail),
    .chroma_top_avail  (chroma_top_avail),
    .chroma_up         (chroma_up),
    .chroma_mid        (chroma_mid),
    .chroma_down       (chroma_down),
    .chroma_orig       (chroma_orig),
    .eo_luma_valid     (eo_luma_valid),
    .eo_luma_first     (eo_luma_first),
    .eo_luma_last      (eo_luma_last),
    .eo_luma_parity    (eo_luma_parity),
    .eo_luma_sum       (eo_luma_sum),
    .eo_luma_count     (eo_luma_count),
    .eo_chroma_valid   (eo_chroma_valid),
    .eo_chroma_first   (eo_chroma_first),
    .eo_chroma_last    (eo_chroma_last),
    .eo_chroma_parity  (eo_chroma_parity),
    .eo_chroma_sum     (eo_chroma_sum),
    .eo_chroma_count   (eo_chroma_count)
  );

  lane_sao_bo u_sao_bo (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .cg_enable       (cg_enable),
    .luma_valid      (luma_valid),
    .luma_first      (luma_first),
    .luma_mid        (luma_mid),
    .luma_orig       (luma_orig),
    .chroma_valid    (chroma_valid),
    .chroma_first    (chroma_first),
    .chroma_mid      (chroma_mid),
    .chroma_orig     (chroma_orig),
    .bo_luma_valid   (bo_luma_valid),
    .bo_luma_first   (bo_luma_first),
    .bo_luma_sum     (bo_luma_sum),
    .bo_luma_count   (bo_luma_count),
    .bo_chroma_valid (bo_chroma_valid),
    .bo_chroma_first (bo_chroma_first),
    .bo_chroma_sum   (bo_chroma_sum),
    .bo_chroma_count (bo_chroma_count)
  );

  lane_alf u_alf (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .cg_enable       (cg_enable),
    .luma_valid      (luma_valid),
    .luma_parity     (luma_parity),
    .luma_y          (luma_y),
    .luma_column     (luma_column),
    .luma_width8     (luma_width8),
    .luma_height8    (luma_height8),
    .luma_last       (luma_last),
    .luma_at_top     (luma_at_top),
    .luma_at_bottom  (luma_at_bottom),
    .luma_up         (luma_up),
    .luma_mid        (luma_mid),
    .luma_down       (luma_down),
    .alf_valid       (alf_valid),
    .alf_index       (alf_index),
    .alf_class       (alf_class),
    .alf_transpose   (alf_transpose),
    .alf_last        (alf_last),
    .alf_parity      (alf_parity),
    .alf_width8      (alf_width8),
    .alf_height8     (alf_height8)
  );

  lane_stats u_stats (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .cg_enable        (cg_enable),
    .eo_luma_valid    (eo_luma_valid),
    .eo_luma_first    (eo_luma_first),
    .eo_luma_last     (eo_luma_last),
    .eo_luma_parity   (eo_luma_parity),
    .eo_luma_sum      (eo_luma_sum),
    .eo_luma_count    (eo_luma_count),
    .eo_chroma_valid  (eo_chroma_valid),
    .eo_chroma_first  (eo_chroma_first),
    .eo_chroma_last   (eo_chroma_last),
    .eo_chroma_parity (eo_chroma_parity),
    .eo_chroma_sum    (eo_chroma_sum),
    .eo_chroma_count  (eo_chroma_count),
    .bo_luma_valid    (bo_luma_valid),
    .bo_luma_first    (bo_luma_first),
    .bo_luma_sum      (bo_luma_sum),
    .bo_luma_count    (bo_luma_count),
    .bo_chroma_valid  (bo_chroma_valid),
    .bo_chroma_first  (bo_chroma_first),
    .bo_chroma_sum    (bo_chroma_sum),
    .bo_chroma_count  (bo_chroma_count),
    .alf_valid        (alf_valid),
    .alf_index        (alf_index),
    .alf_class        (alf_class),
    .alf_transpose    (alf_transpose),
    .alf_last         (alf_last),
    .alf_parity       (alf_parity),
    .alf_width8       (alf_width8),
    .alf_height8      (alf_height8),
    .close_valid      (close_valid),
    .close_ready      (close_ready),
    .close_info       (close_info),
    .st_valid         (st_valid),
    .st_ready         (st_ready),
    .st_last          (st_last),
    .st_data          (st_data),
    .packet_done      (packet_done)
  );

endmodule
