// Collector package

package tmc_pkg;

  // Size parameter
  localparam int LUMA_PER_CYCLE = 4;
  localparam int CHROMA_PER_CYCLE = LUMA_PER_CYCLE / 2;

  // Sample and stream widths
  localparam int SAMPLE_BITS = 10;
  localparam int STREAM_BITS = 256;
  localparam int MERGED_BITS = 512;
  localparam int STAT_LINK_BITS = 32;
  localparam int EDGE_BITS = 128;
  localparam int REG_LINK_BITS = 48;

  // CTU and record geometry
  localparam int CTU_SIZE = 64;
  localparam int UNITS_PER_ROW = CTU_SIZE / 4;
  localparam int RECORD_WORDS = 8;
  localparam int STAT_WORDS = 35;
  localparam int QUEUE_RECORDS = 16;

  // Lanes and scan
  localparam int LANES = 4;
  localparam int LANE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Register ring
  localparam logic [7:0] RING_NODE_ID = 8'h20;
  localparam logic [31:0] BLOCK_ID = 32'h544D_4301;

endpackage
