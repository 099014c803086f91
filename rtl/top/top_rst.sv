// Reset pipelines

module top_rst (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       port_rst_n,
  output logic [3:0] lane_rst_n,
  output logic [3:0] north_rst_n,
  output logic [3:0] south_rst_n,
  output logic       merge_rst_n,
  output logic       srq_rst_n,
  output logic       regs_rst_n,
  output logic       ring_reset_n,
  output logic       ring_ready_core,
  output logic       core_ready_ring
);

  logic core_rst_q;

  // Land the core reset at its pin
  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
  end

  // Clear the port handshakes from the landed reset
  // The copies below reach their units a cycle later, and a tready or tvalid that waited for
  // them would still be high at the third edge of the reset.
  assign port_rst_n = core_rst_q;

  // Copy it for each lane and unit
  always_ff @(posedge core_clk) begin
    lane_rst_n <= {4{core_rst_q}};
    north_rst_n <= {4{core_rst_q}};
    south_rst_n <= {4{core_rst_q}};
    merge_rst_n <= core_rst_q;
    srq_rst_n <= core_rst_q;
    regs_rst_n <= core_rst_q;
  end

  // Land the ring reset at its pin
  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  // Ring reset seen by the core half
  tmc_sync #(
    .RESET_VALUE (1'b0)
  ) u_ring_ready_sync (
    .clk   (core_clk),
    .rst_n (regs_rst_n),
    .d     (ring_reset_n),
    .q     (ring_ready_core)
  );

  // Core ready seen by the ring half
  // This synchroniser has no reset, so that an access in the first ring cycle after a ring reset
  // already sees the core as it is.
  tmc_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (regs_rst_n),
    .q     (core_ready_ring)
  );

endmodule
