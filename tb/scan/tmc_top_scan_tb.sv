// Top scan shift

module tmc_top_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int CHAINS = 36;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              done;
  int                failures;

  // Hold both resets and every functional input, and shift both clocks together at 100 MHz
  tmc_top dut (
    .core_clk         (clk),
    .core_rst_n       (1'b0),
    .ring_clk         (clk),
    .ring_rst_n       (1'b0),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .tile0_dec_tvalid ('0),
    .tile0_dec_tready (),
    .tile0_dec_tlast  ('0),
    .tile0_dec_tdata  ('0),
    .tile0_smp_tvalid ('0),
    .tile0_smp_tready (),
    .tile0_smp_tlast  ('0),
    .tile0_smp_tdata  ('0),
    .tile1_dec_tvalid ('0),
    .tile1_dec_tready (),
    .tile1_dec_tlast  ('0),
    .tile1_dec_tdata  ('0),
    .tile1_smp_tvalid ('0),
    .tile1_smp_tready (),
    .tile1_smp_tlast  ('0),
    .tile1_smp_tdata  ('0),
    .tile2_dec_tvalid ('0),
    .tile2_dec_tready (),
    .tile2_dec_tlast  ('0),
    .tile2_dec_tdata  ('0),
    .tile2_smp_tvalid ('0),
    .tile2_smp_tready (),
    .tile2_smp_tlast  ('0),
    .tile2_smp_tdata  ('0),
    .tile3_dec_tvalid ('0),
    .tile3_dec_tready (),
    .tile3_dec_tlast  ('0),
    .tile3_dec_tdata  ('0),
    .tile3_smp_tvalid ('0),
    .tile3_smp_tready (),
    .tile3_smp_tlast  ('0),
    .tile3_smp_tdata  ('0),
    .mrg_tvalid       (),
    .mrg_tready       (1'b0),
    .mrg_tlast        (),
    .mrg_tdata        (),
    .sts_tvalid       (),
    .sts_tready       (1'b0),
    .sts_tlast        (),
    .sts_tdata        (),
    .ring_in_valid    (1'b0),
    .ring_in_data     ('0),
    .ring_out_valid   (),
    .ring_out_data    ()
  );

  scan_chain_check #(
    .CHAINS (CHAINS)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .failures (failures)
  );

  initial begin
    clk = 1'b0;
    forever #(SHIFT_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    wait (done);
    if (failures == 0) begin
      $display("scan: every chain of the top shifts");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("scan: %0d of %0d chains failed", failures, CHAINS);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(SHIFT_PERIOD * 200000.0);
    $display("BENCH FAIL");
    $error("scan: watchdog expired");
    $finish;
  end

endmodule
