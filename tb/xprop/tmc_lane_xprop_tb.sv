// Lane reset from an unknown state

module tmc_lane_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLOCK_PERIOD = 0.73529;
  localparam int RESET_CYCLES = 64;
  localparam int RUN_CYCLES = 4000;
  localparam int REPORT_LIMIT = 20;

  logic         core_clk;
  logic         core_rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         dec_tvalid;
  logic         dec_tready;
  logic         dec_tlast;
  logic [255:0] dec_tdata;
  logic         smp_tvalid;
  logic         smp_tready;
  logic         smp_tlast;
  logic [255:0] smp_tdata;
  logic         rec_grant;
  logic         rec_grant_row;
  logic         rec_valid;
  logic         rec_last;
  logic [255:0] rec_data;
  logic         st_valid;
  logic         st_ready;
  logic         st_last;
  logic [31:0]  st_data;
  logic         edgel_valid;
  logic         edgel_ready;
  logic         edgel_last;
  logic [127:0] edgel_data;
  logic         edger_valid;
  logic         edger_ready;
  logic         edger_last;
  logic [127:0] edger_data;
  logic         reg_in_valid;
  logic [47:0]  reg_in_data;
  logic         reg_out_valid;
  logic [47:0]  reg_out_data;

  tmc_lane dut (.*);

  int cycle;
  int checked;
  int unknown;
  bit checking;
  int beats_in;
  int beats_out;

  initial begin
    core_clk = 1'b0;
    forever #(CLOCK_PERIOD / 2.0) core_clk = ~core_clk;
  end

  // Count cycles and the beats that pass the ports
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      beats_in <= beats_in + (dec_tvalid & dec_tready) + (smp_tvalid & smp_tready);
      beats_out <= beats_out + rec_valid + (st_valid & st_ready) + (edgel_valid & edgel_ready)
        + (edger_valid & edger_ready);
    end
  end

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int part = 0; part < 8; part++) begin
      word[32 * part +: 32] = $urandom;
    end
    return word;
  endfunction

  // Note each control output that is not 0 or 1
  task automatic check_bit(string name, logic value);
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= REPORT_LIMIT) begin
        $error("xprop: %s is %b in cycle %0d", name, value, cycle);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check_bit("dec_tready", dec_tready);
      check_bit("smp_tready", smp_tready);
      check_bit("rec_valid", rec_valid);
      check_bit("rec_last", rec_last);
      check_bit("st_valid", st_valid);
      check_bit("st_last", st_last);
      check_bit("edgel_valid", edgel_valid);
      check_bit("edgel_last", edgel_last);
      check_bit("edger_valid", edger_valid);
      check_bit("edger_last", edger_last);
      check_bit("reg_out_valid", reg_out_valid);
      for (int chain = 0; chain < 8; chain++) begin
        check_bit($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      end
    end
  end

  // Offer random beats and hold each one until it is taken
  always @(negedge core_clk) begin
    if (!dec_tvalid || dec_tready === 1'b1) begin
      dec_tvalid <= ($urandom % 4) != 0;
      dec_tlast  <= ($urandom % 16) == 0;
      dec_tdata  <= random_word();
    end
    if (!smp_tvalid || smp_tready === 1'b1) begin
      smp_tvalid <= ($urandom % 4) != 0;
      smp_tlast  <= ($urandom % 64) == 0;
      smp_tdata  <= random_word();
    end
    rec_grant     <= $urandom % 2;
    rec_grant_row <= ($urandom % 32) == 0;
    st_ready      <= ($urandom % 4) != 0;
    edgel_ready   <= ($urandom % 4) != 0;
    edger_ready   <= ($urandom % 4) != 0;
    reg_in_valid  <= ($urandom % 16) == 0;
    reg_in_data   <= {$urandom, $urandom};
    scan_in       <= $urandom;
  end

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    dec_tvalid = 1'b0;
    dec_tlast = 1'b0;
    dec_tdata = '0;
    smp_tvalid = 1'b0;
    smp_tlast = 1'b0;
    smp_tdata = '0;
    rec_grant = 1'b0;
    rec_grant_row = 1'b0;
    st_ready = 1'b0;
    edgel_ready = 1'b0;
    edger_ready = 1'b0;
    reg_in_valid = 1'b0;
    reg_in_data = '0;
    cycle = 0;
    beats_in = 0;
    beats_out = 0;
    checked = 0;
    unknown = 0;
    checking = 1'b0;

    // Hold reset for its minimum length, then check every cycle
    core_rst_n = 1'b0;
    $display("xprop: lane in reset for %0d cycles from an unknown state", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b1;
    core_rst_n = 1'b1;
    $display("xprop: reset released, random traffic for %0d cycles", RUN_CYCLES);

    for (int block = 0; block < RUN_CYCLES / 1000; block++) begin
      repeat (1000) @(posedge core_clk);
      $display("xprop: cycle %0d, %0d unknown of %0d bits checked", cycle, unknown, checked);
    end

    @(negedge core_clk);
    checking = 1'b0;
    $display("xprop: %0d beats taken and %0d beats sent", beats_in, beats_out);
    if (unknown == 0 && checked > 0) begin
      $display("xprop: %0d control bits checked after reset, none unknown", checked);
      $display("BENCH PASS");
    end else begin
      $error("xprop: %0d of %0d control bits unknown after reset", unknown, checked);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
