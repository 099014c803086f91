// Lane scan shift

module tmc_lane_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SHIFT_PERIOD = 10.0;

  logic       clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic       done;
  int         failures;

  // Hold reset and every functional input, and shift at 100 MHz
  tmc_lane dut (
    .core_clk      (clk),
    .core_rst_n    (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .dec_tvalid    (1'b0),
    .dec_tready    (),
    .dec_tlast     (1'b0),
    .dec_tdata     ('0),
    .smp_tvalid    (1'b0),
    .smp_tready    (),
    .smp_tlast     (1'b0),
    .smp_tdata     ('0),
    .rec_grant     (1'b0),
    .rec_grant_row (1'b0),
    .rec_valid     (),
    .rec_last      (),
    .rec_data      (),
    .st_valid      (),
    .st_ready      (1'b0),
    .st_last       (),
    .st_data       (),
    .edgel_valid   (),
    .edgel_ready   (1'b0),
    .edgel_last    (),
    .edgel_data    (),
    .edger_valid   (),
    .edger_ready   (1'b0),
    .edger_last    (),
    .edger_data    (),
    .reg_in_valid  (1'b0),
    .reg_in_data   ('0),
    .reg_out_valid (),
    .reg_out_data  ()
  );

  scan_chain_check #(
    .CHAINS (8)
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
      $display("scan: every chain of the lane shifts");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("scan: %0d of 8 chains failed", failures);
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
