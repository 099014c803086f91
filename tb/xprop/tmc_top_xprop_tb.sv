// Top reset from an unknown state

module tmc_top_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.73529;
  localparam real RING_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 4000;
  localparam int REPORT_LIMIT = 20;

  logic         core_clk;
  logic         core_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;
  logic [3:0]   dec_tvalid;
  logic [3:0]   dec_tready;
  logic [3:0]   dec_tlast;
  logic [255:0] dec_tdata [4];
  logic [3:0]   smp_tvalid;
  logic [3:0]   smp_tready;
  logic [3:0]   smp_tlast;
  logic [255:0] smp_tdata [4];
  logic         mrg_tvalid;
  logic         mrg_tready;
  logic         mrg_tlast;
  logic [511:0] mrg_tdata;
  logic         sts_tvalid;
  logic         sts_tready;
  logic         sts_tlast;
  logic [255:0] sts_tdata;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;

  tmc_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .tile0_dec_tvalid (dec_tvalid[0]),
    .tile0_dec_tready (dec_tready[0]),
    .tile0_dec_tlast  (dec_tlast[0]),
    .tile0_dec_tdata  (dec_tdata[0]),
    .tile0_smp_tvalid (smp_tvalid[0]),
    .tile0_smp_tready (smp_tready[0]),
    .tile0_smp_tlast  (smp_tlast[0]),
    .tile0_smp_tdata  (smp_tdata[0]),
    .tile1_dec_tvalid (dec_tvalid[1]),
    .tile1_dec_tready (dec_tready[1]),
    .tile1_dec_tlast  (dec_tlast[1]),
    .tile1_dec_tdata  (dec_tdata[1]),
    .tile1_smp_tvalid (smp_tvalid[1]),
    .tile1_smp_tready (smp_tready[1]),
    .tile1_smp_tlast  (smp_tlast[1]),
    .tile1_smp_tdata  (smp_tdata[1]),
    .tile2_dec_tvalid (dec_tvalid[2]),
    .tile2_dec_tready (dec_tready[2]),
    .tile2_dec_tlast  (dec_tlast[2]),
    .tile2_dec_tdata  (dec_tdata[2]),
    .tile2_smp_tvalid (smp_tvalid[2]),
    .tile2_smp_tready (smp_tready[2]),
    .tile2_smp_tlast  (smp_tlast[2]),
    .tile2_smp_tdata  (smp_tdata[2]),
    .tile3_dec_tvalid (dec_tvalid[3]),
    .tile3_dec_tready (dec_tready[3]),
    .tile3_dec_tlast  (dec_tlast[3]),
    .tile3_dec_tdata  (dec_tdata[3]),
    .tile3_smp_tvalid (smp_tvalid[3]),
    .tile3_smp_tready (smp_tready[3]),
    .tile3_smp_tlast  (smp_tlast[3]),
    .tile3_smp_tdata  (smp_tdata[3]),
    .mrg_tvalid       (mrg_tvalid),
    .mrg_tready       (mrg_tready),
    .mrg_tlast        (mrg_tlast),
    .mrg_tdata        (mrg_tdata),
    .sts_tvalid       (sts_tvalid),
    .sts_tready       (sts_tready),
    .sts_tlast        (sts_tlast),
    .sts_tdata        (sts_tdata),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  int cycle;
  int checked;
  int unknown;
  bit core_checking;
  bit ring_checking;
  int beats_in;
  int beats_out;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PERIOD / 3.0);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Count cycles and the beats that pass the ports
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_checking) begin
      for (int tile = 0; tile < 4; tile++) begin
        beats_in <= beats_in + (dec_tvalid[tile] & dec_tready[tile]) + (smp_tvalid[tile] & smp_tready[tile]);
      end
      beats_out <= beats_out + (mrg_tvalid & mrg_tready) + (sts_tvalid & sts_tready);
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
        $error("xprop: %s is %b in core cycle %0d", name, value, cycle);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checking) begin
      for (int tile = 0; tile < 4; tile++) begin
        check_bit($sformatf("tile%0d_dec_tready", tile), dec_tready[tile]);
        check_bit($sformatf("tile%0d_smp_tready", tile), smp_tready[tile]);
      end
      check_bit("mrg_tvalid", mrg_tvalid);
      check_bit("mrg_tlast", mrg_tlast);
      check_bit("sts_tvalid", sts_tvalid);
      check_bit("sts_tlast", sts_tlast);
      for (int chain = 0; chain < 36; chain++) begin
        check_bit($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      check_bit("ring_out_valid", ring_out_valid);
    end
  end

  // Offer random beats and hold each one until it is taken
  always @(negedge core_clk) begin
    for (int tile = 0; tile < 4; tile++) begin
      if (!dec_tvalid[tile] || dec_tready[tile] === 1'b1) begin
        dec_tvalid[tile] <= ($urandom % 4) != 0;
        dec_tlast[tile]  <= ($urandom % 16) == 0;
        dec_tdata[tile]  <= random_word();
      end
      if (!smp_tvalid[tile] || smp_tready[tile] === 1'b1) begin
        smp_tvalid[tile] <= ($urandom % 4) != 0;
        smp_tlast[tile]  <= ($urandom % 64) == 0;
        smp_tdata[tile]  <= random_word();
      end
    end
    mrg_tready <= ($urandom % 4) != 0;
    sts_tready <= ($urandom % 4) != 0;
    scan_in    <= {$urandom, $urandom};
  end

  always @(negedge ring_clk) begin
    ring_in_valid <= ($urandom % 8) == 0;
    ring_in_data  <= $urandom;
  end

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    dec_tvalid = '0;
    dec_tlast = '0;
    smp_tvalid = '0;
    smp_tlast = '0;
    for (int tile = 0; tile < 4; tile++) begin
      dec_tdata[tile] = '0;
      smp_tdata[tile] = '0;
    end
    mrg_tready = 1'b0;
    sts_tready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    cycle = 0;
    beats_in = 0;
    beats_out = 0;
    checked = 0;
    unknown = 0;
    core_checking = 1'b0;
    ring_checking = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // Hold the ring reset for its minimum length
  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_checking = 1'b1;
    ring_rst_n = 1'b1;
    $display("xprop: ring reset released after %0d ring cycles", RING_RESET_CYCLES);
  end

  // Hold the core reset for its minimum length, then check every cycle
  initial begin
    $display("xprop: top in reset for %0d core cycles from an unknown state", CORE_RESET_CYCLES);
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_checking = 1'b1;
    core_rst_n = 1'b1;
    $display("xprop: core reset released, random traffic for %0d cycles", RUN_CYCLES);

    for (int block = 0; block < RUN_CYCLES / 1000; block++) begin
      repeat (1000) @(posedge core_clk);
      $display("xprop: core cycle %0d, %0d unknown of %0d bits checked", cycle, unknown, checked);
    end

    @(negedge core_clk);
    core_checking = 1'b0;
    ring_checking = 1'b0;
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
