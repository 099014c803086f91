// Collector top

module tmc_top
  import tmc_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,

  input  logic         tile0_dec_tvalid,
  output logic         tile0_dec_tready,
  input  logic         tile0_dec_tlast,
  input  logic [255:0] tile0_dec_tdata,
  input  logic         tile0_smp_tvalid,
  output logic         tile0_smp_tready,
  input  logic         tile0_smp_tlast,
  input  logic [255:0] tile0_smp_tdata,
  input  logic         tile1_dec_tvalid,
  output logic         tile1_dec_tready,
  input  logic         tile1_dec_tlast,
  input  logic [255:0] tile1_dec_tdata,
  input  logic         tile1_smp_tvalid,
  output logic         tile1_smp_tready,
  input  logic         tile1_smp_tlast,
  input  logic [255:0] tile1_smp_tdata,
  input  logic         tile2_dec_tvalid,
  output logic         tile2_dec_tready,
  input  logic         tile2_dec_tlast,
  input  logic [255:0] tile2_dec_tdata,
  input  logic         tile2_smp_tvalid,
  output logic         tile2_smp_tready,
  input  logic         tile2_smp_tlast,
  input  logic [255:0] tile2_smp_tdata,
  input  logic         tile3_dec_tvalid,
  output logic         tile3_dec_tready,
  input  logic         tile3_dec_tlast,
  input  logic [255:0] tile3_dec_tdata,
  input  logic         tile3_smp_tvalid,
  output logic         tile3_smp_tready,
  input  logic         tile3_smp_tlast,
  input  logic [255:0] tile3_smp_tdata,

  output logic         mrg_tvalid,
  input  logic         mrg_tready,
  output logic         mrg_tlast,
  output logic [511:0] mrg_tdata,
  output logic         sts_tvalid,
  input  logic         sts_tready,
  output logic         sts_tlast,
  output logic [255:0] sts_tdata,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data
);

  // Resets
  logic         port_rst_n;
  logic [3:0]   lane_rst_n;
  logic [3:0]   north_rst_n;
  logic [3:0]   south_rst_n;
  logic         merge_rst_n;
  logic         srq_rst_n;
  logic         regs_rst_n;
  logic         ring_reset_n;
  logic         ring_ready_core;
  logic         core_ready_ring;

  // Clock gates
  logic [15:0]  north_load;
  logic [15:0]  north_gclk;
  logic [15:0]  landing_load;
  logic [15:0]  landing_gclk;
  logic [3:0]   srq_load;
  logic [3:0]   srq_gclk;
  logic [11:0]  edge_load;
  logic [11:0]  edge_gclk;

  // Tile streams at the north edge
  logic [3:0]   port_dec_tvalid;
  logic [3:0]   port_dec_tready;
  logic [3:0]   port_dec_tlast;
  logic [255:0] port_dec_tdata [4];
  logic [3:0]   port_smp_tvalid;
  logic [3:0]   port_smp_tready;
  logic [3:0]   port_smp_tlast;
  logic [255:0] port_smp_tdata [4];

  // Lane ports
  logic [3:0]   dec_valid;
  logic [3:0]   dec_ready;
  logic [3:0]   dec_last;
  logic [255:0] dec_data [4];
  logic [3:0]   smp_valid;
  logic [3:0]   smp_ready;
  logic [3:0]   smp_last;
  logic [255:0] smp_data [4];
  logic [3:0]   rec_grant;
  logic [3:0]   rec_grant_row;
  logic [3:0]   rec_valid;
  logic [3:0]   rec_last;
  logic [255:0] rec_data [4];
  logic [3:0]   st_valid;
  logic [3:0]   st_ready;
  logic [3:0]   st_last;
  logic [31:0]  st_data [4];
  logic [3:0]   edgel_valid;
  logic [3:0]   edgel_ready;
  logic [3:0]   edgel_last;
  logic [127:0] edgel_data [4];
  logic [3:0]   edger_valid;
  logic [3:0]   edger_ready;
  logic [3:0]   edger_last;
  logic [127:0] edger_data [4];
  logic [3:0]   reg_in_valid;
  logic [47:0]  reg_in_data [4];
  logic [3:0]   reg_out_valid;
  logic [47:0]  reg_out_data [4];

  // Record chain
  logic         chain2_valid;
  logic [255:0] chain2_data;
  logic         chain1_valid;
  logic [255:0] chain1_data;
  logic [3:0]   merge_grant;
  logic         merge_grant_row;
  logic [3:0]   stage1_grant;
  logic         stage1_grant_row;
  logic [3:0]   stage2_grant;
  logic         stage2_grant_row;

  // Statistics links
  logic [3:0]   port_valid;
  logic [3:0]   port_ready;
  logic [32:0]  port_data [4];
  logic [3:0]   link_valid;
  logic [3:0]   link_ready;
  logic [32:0]  link_data [4];
  logic [1:0]   far_valid;
  logic [1:0]   far_ready;
  logic [32:0]  far_data [2];
  logic [3:0]   srq_valid;
  logic [3:0]   srq_ready;
  logic [3:0]   srq_last;
  logic [31:0]  srq_data [4];

  // Boundary strengths
  logic [3:0]   result_valid;
  logic [3:0]   result_row;
  logic [1:0]   result_boundary [4];
  logic [63:0]  result_bs [4];
  logic [5:0]   ack [4];
  logic         bs_request;
  logic         bs_row;
  logic [1:0]   bs_boundary;
  logic         bs_done;
  logic [63:0]  bs_data;

  // Register access
  logic         cmd_valid;
  logic         cmd_write;
  logic [15:0]  cmd_addr;
  logic [31:0]  cmd_wdata;
  logic         cmd_done;
  logic [1:0]   cmd_status;
  logic [31:0]  cmd_rdata;
  logic         return2_valid;
  logic [47:0]  return2_data;
  logic         return1_valid;
  logic [47:0]  return1_data;
  logic         record_sent;
  logic         packet_sent;
  logic [4:0]   error_flags;

  // Gather the tile ports
  assign port_dec_tvalid = {tile3_dec_tvalid, tile2_dec_tvalid, tile1_dec_tvalid, tile0_dec_tvalid};
  assign port_dec_tlast = {tile3_dec_tlast, tile2_dec_tlast, tile1_dec_tlast, tile0_dec_tlast};
  assign port_dec_tdata[0] = tile0_dec_tdata;
  assign port_dec_tdata[1] = tile1_dec_tdata;
  assign port_dec_tdata[2] = tile2_dec_tdata;
  assign port_dec_tdata[3] = tile3_dec_tdata;
  assign tile0_dec_tready = port_dec_tready[0];
  assign tile1_dec_tready = port_dec_tready[1];
  assign tile2_dec_tready = port_dec_tready[2];
  assign tile3_dec_tready = port_dec_tready[3];
  assign port_smp_tvalid = {tile3_smp_tvalid, tile2_smp_tvalid, tile1_smp_tvalid, tile0_smp_tvalid};
  assign port_smp_tlast = {tile3_smp_tlast, tile2_smp_tlast, tile1_smp_tlast, tile0_smp_tlast};
  assign port_smp_tdata[0] = tile0_smp_tdata;
  assign port_smp_tdata[1] = tile1_smp_tdata;
  assign port_smp_tdata[2] = tile2_smp_tdata;
  assign port_smp_tdata[3] = tile3_smp_tdata;
  assign tile0_smp_tready = port_smp_tready[0];
  assign tile1_smp_tready = port_smp_tready[1];
  assign tile2_smp_tready = port_smp_tready[2];
  assign tile3_smp_tready = port_smp_tready[3];

  // Scan chains of the top are stitched after placement
  assign scan_out[35:32] = 4'd0;

  top_rst u_rst (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .port_rst_n      (port_rst_n),
    .lane_rst_n      (lane_rst_n),
    .north_rst_n     (north_rst_n),
    .south_rst_n     (south_rst_n),
    .merge_rst_n     (merge_rst_n),
    .srq_rst_n       (srq_rst_n),
    .regs_rst_n      (regs_rst_n),
    .ring_reset_n    (ring_reset_n),
    .ring_ready_core (ring_ready_core),
    .core_ready_ring (core_ready_ring)
  );

  top_cg u_cg (
    .core_clk       (core_clk),
    .scan_en        (scan_en),
    .north_enable   (north_load),
    .landing_enable (landing_load),
    .srq_enable     (srq_load),
    .edge_enable    (edge_load),
    .north_gclk     (north_gclk),
    .landing_gclk   (landing_gclk),
    .srq_gclk       (srq_gclk),
    .edge_gclk      (edge_gclk)
  );

  // North strip and lanes, west to east
  for (genvar k = 0; k < 4; k++) begin : g_lane
    top_skid u_dec_skid (
      .clk        (core_clk),
      .rst_n      (north_rst_n[k]),
      .port_rst_n (port_rst_n),
      .entry_gclk (north_gclk[4*k+1:4*k]),
      .entry_load (north_load[4*k+1:4*k]),
      .in_valid   (port_dec_tvalid[k]),
      .in_ready   (port_dec_tready[k]),
      .in_last    (port_dec_tlast[k]),
      .in_data    (port_dec_tdata[k]),
      .out_valid  (dec_valid[k]),
      .out_ready  (dec_ready[k]),
      .out_last   (dec_last[k]),
      .out_data   (dec_data[k])
    );

    top_skid u_smp_skid (
      .clk        (core_clk),
      .rst_n      (north_rst_n[k]),
      .port_rst_n (port_rst_n),
      .entry_gclk (north_gclk[4*k+3:4*k+2]),
      .entry_load (north_load[4*k+3:4*k+2]),
      .in_valid   (port_smp_tvalid[k]),
      .in_ready   (port_smp_tready[k]),
      .in_last    (port_smp_tlast[k]),
      .in_data    (port_smp_tdata[k]),
      .out_valid  (smp_valid[k]),
      .out_ready  (smp_ready[k]),
      .out_last   (smp_last[k]),
      .out_data   (smp_data[k])
    );
  end

  tmc_lane u_lane0 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .dec_tvalid    (dec_valid[0]),
    .dec_tready    (dec_ready[0]),
    .dec_tlast     (dec_last[0]),
    .dec_tdata     (dec_data[0]),
    .smp_tvalid    (smp_valid[0]),
    .smp_tready    (smp_ready[0]),
    .smp_tlast     (smp_last[0]),
    .smp_tdata     (smp_data[0]),
    .rec_grant     (rec_grant[0]),
    .rec_grant_row (rec_grant_row[0]),
    .rec_valid     (rec_valid[0]),
    .rec_last      (rec_last[0]),
    .rec_data      (rec_data[0]),
    .st_valid      (st_valid[0]),
    .st_ready      (st_ready[0]),
    .st_last       (st_last[0]),
    .st_data       (st_data[0]),
    .edgel_valid   (edgel_valid[0]),
    .edgel_ready   (edgel_ready[0]),
    .edgel_last    (edgel_last[0]),
    .edgel_data    (edgel_data[0]),
    .edger_valid   (edger_valid[0]),
    .edger_ready   (edger_ready[0]),
    .edger_last    (edger_last[0]),
    .edger_data    (edger_data[0]),
    .reg_in_valid  (reg_in_valid[0]),
    .reg_in_data   (reg_in_data[0]),
    .reg_out_valid (reg_out_valid[0]),
    .reg_out_data  (reg_out_data[0])
  );

  tmc_lane u_lane1 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .dec_tvalid    (dec_valid[1]),
    .dec_tready    (dec_ready[1]),
    .dec_tlast     (dec_last[1]),
    .dec_tdata     (dec_data[1]),
    .smp_tvalid    (smp_valid[1]),
    .smp_tready    (smp_ready[1]),
    .smp_tlast     (smp_last[1]),
    .smp_tdata     (smp_data[1]),
    .rec_grant     (rec_grant[1]),
    .rec_grant_row (rec_grant_row[1]),
    .rec_valid     (rec_valid[1]),
    .rec_last      (rec_last[1]),
    .rec_data      (rec_data[1]),
    .st_valid      (st_valid[1]),
    .st_ready      (st_ready[1]),
    .st_last       (st_last[1]),
    .st_data       (st_data[1]),
    .edgel_valid   (edgel_valid[1]),
    .edgel_ready   (edgel_ready[1]),
    .edgel_last    (edgel_last[1]),
    .edgel_data    (edgel_data[1]),
    .edger_valid   (edger_valid[1]),
    .edger_ready   (edger_ready[1]),
    .edger_last    (edger_last[1]),
    .edger_data    (edger_data[1]),
    .reg_in_valid  (reg_in_valid[1]),
    .reg_in_data   (reg_in_data[1]),
    .reg_out_valid (reg_out_valid[1]),
    .reg_out_data  (reg_out_data[1])
  );

  tmc_lane u_lane2 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .dec_tvalid    (dec_valid[2]),
    .dec_tready    (dec_ready[2]),
    .dec_tlast     (dec_last[2]),
    .dec_tdata     (dec_data[2]),
    .smp_tvalid    (smp_valid[2]),
    .smp_tready    (smp_ready[2]),
    .smp_tlast     (smp_last[2]),
    .smp_tdata     (smp_data[2]),
    .rec_grant     (rec_grant[2]),
    .rec_grant_row (rec_grant_row[2]),
    .rec_valid     (rec_valid[2]),
    .rec_last      (rec_last[2]),
    .rec_data      (rec_data[2]),
    .st_valid      (st_valid[2]),
    .st_ready      (st_ready[2]),
    .st_last       (st_last[2]),
    .st_data       (st_data[2]),
    .edgel_valid   (edgel_valid[2]),
    .edgel_ready   (edgel_ready[2]),
    .edgel_last    (edgel_last[2]),
    .edgel_data    (edgel_data[2]),
    .edger_valid   (edger_valid[2]),
    .edger_ready   (edger_ready[2]),
    .edger_last    (edger_last[2]),
    .edger_data    (edger_data[2]),
    .reg_in_valid  (reg_in_valid[2]),
    .reg_in_data   (reg_in_data[2]),
    .reg_out_valid (reg_out_valid[2]),
    .reg_out_data  (reg_out_data[2])
  );

  tmc_lane u_lane3 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .dec_tvalid    (dec_valid[3]),
    .dec_tready    (dec_ready[3]),
    .dec_tlast     (dec_last[3]),
    .dec_tdata     (dec_data[3]),
    .smp_tvalid    (smp_valid[3]),
    .smp_tready    (smp_ready[3]),
    .smp_tlast     (smp_last[3]),
    .smp_tdata     (smp_data[3]),
    .rec_grant     (rec_grant[3]),
    .rec_grant_row (rec_grant_row[3]),
    .rec_valid     (rec_valid[3]),
    .rec_last      (rec_last[3]),
    .rec_data      (rec_data[3]),
    .st_valid      (st_valid[3]),
    .st_ready      (st_ready[3]),
    .st_last       (st_last[3]),
    .st_data       (st_data[3]),
    .edgel_valid   (edgel_valid[3]),
    .edgel_ready   (edgel_ready[3]),
    .edgel_last    (edgel_last[3]),
    .edgel_data    (edgel_data[3]),
    .edger_valid   (edger_valid[3]),
    .edger_ready   (edger_ready[3]),
    .edger_last    (edger_last[3]),
    .edger_data    (edger_data[3]),
    .reg_in_valid  (reg_in_valid[3]),
    .reg_in_data   (reg_in_data[3]),
    .reg_out_valid (reg_out_valid[3]),
    .reg_out_data  (reg_out_data[3])
  );

  // Record chain and grants along the south strip
  top_rec_stage #(
    .LOCAL_LANE (2)
  ) u_rec_stage2 (
    .clk           (core_clk),
    .rst_n         (south_rst_n[2]),
    .up_valid      (rec_valid[3]),
    .up_data       (rec_data[3]),
    .local_valid   (rec_valid[2]),
    .local_data    (rec_data[2]),
    .out_valid     (chain2_valid),
    .out_data      (chain2_data),
    .grant_in      (stage1_grant),
    .grant_row_in  (stage1_grant_row),
    .grant_out     (stage2_grant),
    .grant_row_out (stage2_grant_row)
  );

  top_rec_stage #(
    .LOCAL_LANE (1)
  ) u_rec_stage1 (
    .clk           (core_clk),
    .rst_n         (south_rst_n[1]),
    .up_valid      (chain2_valid),
    .up_data       (chain2_data),
    .local_valid   (rec_valid[1]),
    .local_data    (rec_data[1]),
    .out_valid     (chain1_valid),
    .out_data      (chain1_data),
    .grant_in      (merge_grant),
    .grant_row_in  (merge_grant_row),
    .grant_out     (stage1_grant),
    .grant_row_out (stage1_grant_row)
  );

  assign rec_grant = {stage2_grant[3], stage2_grant[2], stage1_grant[1], merge_grant[0]};
  assign rec_grant_row = {stage2_grant_row, stage2_grant_row, stage1_grant_row, merge_grant_row};

  // Statistics links, a stage at the lane pins, then one or two stages to the reorder queue
  for (genvar k = 0; k < 4; k++) begin : g_link
    top_pipe #(
      .WIDTH (33)
    ) u_port (
      .clk       (core_clk),
      .rst_n     (south_rst_n[k]),
      .in_valid  (st_valid[k]),
      .in_ready  (st_ready[k]),
      .in_data   ({st_last[k], st_data[k]}),
      .out_valid (port_valid[k]),
      .out_ready (port_ready[k]),
      .out_data  (port_data[k])
    );

    top_pipe #(
      .WIDTH (33)
    ) u_near (
      .clk       (core_clk),
      .rst_n     (south_rst_n[k]),
      .in_valid  (port_valid[k]),
      .in_ready  (port_ready[k]),
      .in_data   (port_data[k]),
      .out_valid (link_valid[k]),
      .out_ready (link_ready[k]),
      .out_data  (link_data[k])
    );
  end

  for (genvar k = 2; k < 4; k++) begin : g_far
    top_pipe #(
      .WIDTH (33)
    ) u_far (
      .clk       (core_clk),
      .rst_n     (south_rst_n[k-1]),
      .in_valid  (link_valid[k]),
      .in_ready  (link_ready[k]),
      .in_data   (link_data[k]),
      .out_valid (far_valid[k-2]),
      .out_ready (far_ready[k-2]),
      .out_data  (far_data[k-2])
    );
  end

  assign srq_valid = {far_valid, link_valid[1:0]};
  assign link_ready[1:0] = srq_ready[1:0];
  assign far_ready = srq_ready[3:2];
  assign srq_last = {far_data[1][32], far_data[0][32], link_data[1][32], link_data[0][32]};
  assign srq_data[0] = link_data[0][31:0];
  assign srq_data[1] = link_data[1][31:0];
  assign srq_data[2] = far_data[0][31:0];
  assign srq_data[3] = far_data[1][31:0];

  top_srq u_srq (
    .clk         (core_clk),
    .rst_n       (srq_rst_n),
    .port_rst_n  (port_rst_n),
    .scan_en     (scan_en),
    .shift_gclk  (srq_gclk),
    .shift_load  (srq_load),
    .st_valid    (srq_valid),
    .st_ready    (srq_ready),
    .st_last     (srq_last),
    .st_data     (srq_data),
    .sts_tvalid  (sts_tvalid),
    .sts_tready  (sts_tready),
    .sts_tlast   (sts_tlast),
    .sts_tdata   (sts_tdata),
    .packet_sent (packet_sent)
  );

  // Drain the outer edge columns
  assign edgel_ready[0] = 1'b1;
  assign edger_ready[3] = 1'b1;

  // Boundary engines, one under each internal lane boundary
  // Results move west to the buffer, acknowledges east to the engines.
  assign result_valid[3] = 1'b0;
  assign result_row[3] = 1'b0;
  assign result_boundary[3] = 2'd0;
  assign result_bs[3] = 64'd0;

  for (genvar k = 0; k < 3; k++) begin : g_boundary
    top_bse #(
      .BOUNDARY (k)
    ) u_bse (
      .clk          (core_clk),
      .rst_n        (south_rst_n[k]),
      .p_gclk       (edge_gclk[4*k+1:4*k]),
      .q_gclk       (edge_gclk[4*k+3:4*k+2]),
      .p_load       (edge_load[4*k+1:4*k]),
      .q_load       (edge_load[4*k+3:4*k+2]),
      .p_valid      (edger_valid[k]),
      .p_ready      (edger_ready[k]),
      .p_data       (edger_data[k]),
      .q_valid      (edgel_valid[k+1]),
      .q_ready      (edgel_ready[k+1]),
      .q_data       (edgel_data[k+1]),
      .up_valid     (result_valid[k+1]),
      .up_row       (result_row[k+1]),
      .up_boundary  (result_boundary[k+1]),
      .up_bs        (result_bs[k+1]),
      .out_valid    (result_valid[k]),
      .out_row      (result_row[k]),
      .out_boundary (result_boundary[k]),
      .out_bs       (result_bs[k]),
      .ack_in       (ack[k]),
      .ack_out      (ack[k+1])
    );
  end

  top_bsb u_bsbuf (
    .clk             (core_clk),
    .rst_n           (merge_rst_n),
    .scan_en         (scan_en),
    .result_valid    (result_valid[0]),
    .result_row      (result_row[0]),
    .result_boundary (result_boundary[0]),
    .result_bs       (result_bs[0]),
    .ack             (ack[0]),
    .read_request    (bs_request),
    .read_row        (bs_row),
    .read_boundary   (bs_boundary),
    .read_done       (bs_done),
    .read_bs         (bs_data)
  );

  // Raster merge
  top_merge u_merge (
    .clk          (core_clk),
    .rst_n        (merge_rst_n),
    .port_rst_n   (port_rst_n),
    .landing_gclk (landing_gclk),
    .landing_load (landing_load),
    .chain_valid  (chain1_valid),
    .chain_data   (chain1_data),
    .lane0_valid  (rec_valid[0]),
    .lane0_data   (rec_data[0]),
    .grant        (merge_grant),
    .grant_row    (merge_grant_row),
    .bs_request   (bs_request),
    .bs_row       (bs_row),
    .bs_boundary  (bs_boundary),
    .bs_done      (bs_done),
    .bs_data      (bs_data),
    .mrg_tvalid   (mrg_tvalid),
    .mrg_tready   (mrg_tready),
    .mrg_tlast    (mrg_tlast),
    .mrg_tdata    (mrg_tdata),
    .record_sent  (record_sent),
    .error_flags  (error_flags)
  );

  // Register ring and the core registers
  top_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .core_ready     (core_ready_ring),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .core_rst_n     (regs_rst_n),
    .ring_ready     (ring_ready_core),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .cmd_done       (cmd_done),
    .cmd_status     (cmd_status),
    .cmd_rdata      (cmd_rdata)
  );

  top_regs u_regs (
    .clk          (core_clk),
    .rst_n        (regs_rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_write    (cmd_write),
    .cmd_addr     (cmd_addr),
    .cmd_wdata    (cmd_wdata),
    .cmd_done     (cmd_done),
    .cmd_status   (cmd_status),
    .cmd_rdata    (cmd_rdata),
    .record_sent  (record_sent),
    .packet_sent  (packet_sent),
    .error_flags  (error_flags),
    .chain_valid  (reg_in_valid[0]),
    .chain_data   (reg_in_data[0]),
    .return_valid (return1_valid),
    .return_data  (return1_data)
  );

  // Register chain through the lanes and back west
  for (genvar k = 1; k < 4; k++) begin : g_reg_chain
    assign reg_in_valid[k] = reg_out_valid[k-1];
    assign reg_in_data[k] = reg_out_data[k-1];
  end

  top_stage #(
    .WIDTH (48)
  ) u_reg_return2 (
    .clk       (core_clk),
    .rst_n     (south_rst_n[2]),
    .in_valid  (reg_out_valid[3]),
    .in_data   (reg_out_data[3]),
    .out_valid (return2_valid),
    .out_data  (return2_data)
  );

  top_stage #(
    .WIDTH (48)
  ) u_reg_return1 (
    .clk       (core_clk),
    .rst_n     (south_rst_n[1]),
    .in_valid  (return2_valid),
    .in_data   (return2_data),
    .out_valid (return1_valid),
    .out_data  (return1_data)
  );

endmodule
