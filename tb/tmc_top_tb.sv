// Collector top testbench

module tmc_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tmc_pkg::*;
  import tmc_ref_pkg::*;
  import tmc_top_order_pkg::*;
  import tmc_top_stream_pkg::*;

  localparam int RESET_GRACE = 2;
  localparam int READY_AFTER_RESET = 16;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 4;
  localparam int HANG_CYCLES = 40000;
  localparam int PARITY_HANG_CYCLES = 6000;
  localparam int COMPLETE_DELAY = 4;
  localparam int RESET_WATCH = 4;

  localparam logic [15:0] RING_ID = 16'h0000;
  localparam logic [15:0] RING_SCRATCH = 16'h0001;
  localparam logic [15:0] RING_STATUS = 16'h0002;
  localparam logic [15:0] TOP_SCRATCH = 16'h0100;
  localparam logic [15:0] TOP_RECORDS = 16'h0101;
  localparam logic [15:0] TOP_PACKETS = 16'h0102;
  localparam logic [15:0] TOP_ERRORS = 16'h0103;
  localparam int LANE_STATUS = 0;
  localparam int LANE_ERR_CTUS = 1;
  localparam int LANE_CTUS = 2;
  localparam int LANE_CFG = 3;
  localparam int LANE_SCRATCH = 4;

  // Run settings
  string       test_name;
  string       test_list[$];
  int unsigned seed;
  int unsigned seed_list[$];
  bit          latency_figure;
  real         period_ns;
  real         ring_period_ns;
  int unsigned cycle_limit;
  int unsigned errors;

  // Clocks and resets
  logic        core_clk;
  logic        ring_clk;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        core_rst_request_n;
  logic        ring_rst_request_n;
  int unsigned cycle;

  // Ports
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;
  logic         dec_tvalid [LANES];
  logic         dec_tready [LANES];
  logic         dec_tlast [LANES];
  logic [255:0] dec_tdata [LANES];
  logic         smp_tvalid [LANES];
  logic         smp_tready [LANES];
  logic         smp_tlast [LANES];
  logic [255:0] smp_tdata [LANES];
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

  // Models
  lane_model   models[LANES];
  merge_order  order;

  // Source state
  tile_streams streams;
  beat_t       dec_offered[LANES];
  beat_t       smp_offered[LANES];
  int unsigned dec_ctu_count[LANES];
  int unsigned smp_ctu_count[LANES];
  int unsigned dec_beat_in_ctu[LANES];
  int unsigned smp_beat_in_ctu[LANES];
  int unsigned smp_ctu_start[LANES][$];
  int unsigned start_cycle[LANES];
  int          pause_at_ctu[LANES];
  int unsigned pause_cycles[LANES];
  int unsigned dec_pause_end[LANES];
  int unsigned smp_pause_end[LANES];
  int unsigned source_gap_percent;
  int unsigned first_beat_delay;
  int unsigned smp_hold_end[LANES];
  bit          smp_hold_drawn[LANES];
  bit          pace_decisions;
  int unsigned last_progress;
  int unsigned reset_offer_end;

  // Sink state
  int unsigned mrg_mode;
  int unsigned sts_mode;
  int unsigned mrg_phase_left;
  int unsigned sts_phase_left;

  // Register view
  logic [31:0] ring_scratch_value;
  logic [31:0] top_scratch_value;
  logic [31:0] lane_scratch_value[LANES];
  logic        lane_cfg_value[LANES];
  int unsigned pic_counter;
  int unsigned reset_count;
  bit          background_stop;
  logic [31:0] background_top_data;

  // Reset bookkeeping
  int unsigned core_reset_age;
  int unsigned core_release_age;
  bit          tready_seen[2*LANES];
  int unsigned reset_edge;
  int unsigned reset_transfers[1:RESET_WATCH];
  string       reset_raised[1:RESET_WATCH];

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

  tmc_top_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  tmc_top_merge_checker merge_check (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cycle      (cycle),
    .mrg_tvalid (mrg_tvalid),
    .mrg_tready (mrg_tready),
    .mrg_tlast  (mrg_tlast),
    .mrg_tdata  (mrg_tdata)
  );

  tmc_top_stats_checker stats_check (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cycle      (cycle),
    .sts_tvalid (sts_tvalid),
    .sts_tready (sts_tready),
    .sts_tlast  (sts_tlast),
    .sts_tdata  (sts_tdata)
  );

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR bench: %s (cycle %0d)", text, cycle);
    end
  endfunction

  // Split a comma-separated plusarg
  function automatic void split_list(input string text, output string items[$]);
    int from;
    items.delete();
    from = 0;
    for (int n = 0; n <= text.len(); n++) begin
      if (n == text.len() || text[n] == ",") begin
        items.push_back(text.substr(from, n - 1));
        from = n + 1;
      end
    end
  endfunction

  // Read the run settings
  // A run may chain several tests, each with its own seed, such as +test=latency,tile_switch +seed=2,13.
  initial begin
    string seed_text;
    string seed_items[$];

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    split_list(test_name, test_list);
    if (!$value$plusargs("seed=%s", seed_text)) begin
      seed_text = "1";
    end
    split_list(seed_text, seed_items);
    foreach (seed_items[n]) begin
      seed_list.push_back(seed_items[n].atoi());
    end
    seed = seed_list[0];
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.73529;
    end

    // Detune the ring clock slightly so that its phase sweeps the core cycle
    ring_period_ns = 10.0 * (1.0 + 0.001 * real'(seed % 7));
    void'($urandom(seed));
  end

  // Drive the clocks
  initial begin
    core_clk = 1'b0;
    #(0.1ns);
    forever begin
      #(period_ns * 0.5ns);
      core_clk = ~core_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(0.1ns + real'(seed % 13) * 0.37ns);
    forever begin
      #(ring_period_ns * 0.5ns);
      ring_clk = ~ring_clk;
    end
  end

  // Count core cycles
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Register the resets
  always @(posedge core_clk) begin
    core_rst_n <= core_rst_request_n;
  end

  always @(posedge ring_clk) begin
    ring_rst_n <= ring_rst_request_n;
  end

  // Hold the scan inputs
  assign scan_en = 1'b0;
  assign scan_in = '0;

  // Stream sources, one pair per tile
  for (genvar k = 0; k < LANES; k++) begin : g_source

    // Decide whether the next decision beat may go
    // Paced decisions keep step with the CTU's samples and send the last unit after them.
    function automatic bit decision_allowed();
      int unsigned ctu;
      int unsigned total;
      int unsigned samples;
      if (cycle < start_cycle[k] || cycle < dec_pause_end[k]) begin
        return 1'b0;
      end
      if (source_gap_percent != 0 && $urandom_range(99) < source_gap_percent) begin
        return 1'b0;
      end
      if (!pace_decisions) begin
        return 1'b1;
      end
      ctu = dec_ctu_count[k];
      if (smp_ctu_count[k] > ctu) begin
        return 1'b1;
      end
      if (smp_ctu_count[k] < ctu || ctu >= streams.decision_beats[k].size()) begin
        return 1'b0;
      end
      total = streams.decision_beats[k][ctu];
      samples = streams.sample_beats[k][ctu];
      if (dec_beat_in_ctu[k] + 1 >= total) begin
        return 1'b0;
      end
      return (dec_beat_in_ctu[k] + 1) * samples <= smp_beat_in_ctu[k] * total;
    endfunction

    function automatic bit sample_allowed();
      if (cycle < start_cycle[k] || cycle < smp_pause_end[k]) begin
        return 1'b0;
      end
      if (first_beat_delay != 0 && smp_beat_in_ctu[k] == 0 && !smp_hold_drawn[k]) begin
        smp_hold_end[k] = cycle + first_beat_delay + smp_ctu_count[k] % 2;
        smp_hold_drawn[k] = 1'b1;
      end
      if (cycle < smp_hold_end[k]) begin
        return 1'b0;
      end
      if (source_gap_percent != 0 && $urandom_range(99) < source_gap_percent) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    always @(posedge core_clk) begin
      int made;

      // Take a decision beat
      if (core_rst_n && dec_tvalid[k] === 1'b1 && dec_tready[k] === 1'b1) begin
        made = models[k].records_made;
        models[k].push_decision(dec_offered[k].data, dec_offered[k].last);
        order.note_records(k, models[k].records_made - made, cycle, COMPLETE_DELAY);
        last_progress = cycle;
        if (dec_offered[k].last) begin
          dec_ctu_count[k]++;
          dec_beat_in_ctu[k] = 0;
        end else begin
          dec_beat_in_ctu[k]++;
        end
      end

      // Offer the next decision beat
      if (!core_rst_request_n && cycle >= reset_offer_end) begin
        dec_tvalid[k] <= 1'b0;
        dec_ctu_count[k] = 0;
        dec_beat_in_ctu[k] = 0;
      end else if (dec_tvalid[k] !== 1'b1 || dec_tready[k] === 1'b1) begin
        if (streams.decision[k].size() != 0 && dec_beat_in_ctu[k] == 0 && pause_at_ctu[k] >= 0 &&
            dec_ctu_count[k] == pause_at_ctu[k] && dec_pause_end[k] == 0) begin
          dec_pause_end[k] = cycle + pause_cycles[k];
        end
        if (streams.decision[k].size() != 0 && decision_allowed()) begin
          dec_offered[k] = streams.decision[k].pop_front();
          dec_tvalid[k] <= 1'b1;
          dec_tdata[k] <= dec_offered[k].data;
          dec_tlast[k] <= dec_offered[k].last;
        end else begin
          dec_tvalid[k] <= 1'b0;
          dec_tdata[k] <= {8{$urandom()}};
          dec_tlast[k] <= 1'($urandom());
        end
      end
    end

    always @(posedge core_clk) begin
      int made;

      // Take a sample beat
      if (core_rst_n && smp_tvalid[k] === 1'b1 && smp_tready[k] === 1'b1) begin
        made = models[k].records_made;
        models[k].push_sample(smp_offered[k].data, smp_offered[k].last);
        order.note_records(k, models[k].records_made - made, cycle, COMPLETE_DELAY);
        last_progress = cycle;
        if (smp_beat_in_ctu[k] == 0) begin
          smp_ctu_start[k].push_back(cycle);
          smp_hold_drawn[k] = 1'b0;
        end
        if (smp_offered[k].last) begin
          smp_ctu_count[k]++;
          smp_beat_in_ctu[k] = 0;
        end else begin
          smp_beat_in_ctu[k]++;
        end
      end

      // Offer the next sample beat
      if (!core_rst_request_n && cycle >= reset_offer_end) begin
        smp_tvalid[k] <= 1'b0;
        smp_ctu_count[k] = 0;
        smp_beat_in_ctu[k] = 0;
      end else if (smp_tvalid[k] !== 1'b1 || smp_tready[k] === 1'b1) begin
        if (streams.sample[k].size() != 0 && smp_beat_in_ctu[k] == 0 && pause_at_ctu[k] >= 0 &&
            smp_ctu_count[k] == pause_at_ctu[k] && smp_pause_end[k] == 0) begin
          smp_pause_end[k] = cycle + pause_cycles[k];
        end
        if (streams.sample[k].size() != 0 && sample_allowed()) begin
          smp_offered[k] = streams.sample[k].pop_front();
          smp_tvalid[k] <= 1'b1;
          smp_tdata[k] <= smp_offered[k].data;
          smp_tlast[k] <= smp_offered[k].last;
        end else begin
          smp_tvalid[k] <= 1'b0;
          smp_tdata[k] <= {8{$urandom()}};
          smp_tlast[k] <= 1'($urandom());
        end
      end
    end

  end

  // Sinks with back-pressure
  // Mode 0 is always ready, 1 random, 2 long stalls of hundreds to thousands of cycles, 3 blocked.
  function automatic logic sink_ready(input int unsigned mode, input logic current,
                                      inout int unsigned phase_left);
    case (mode)
      0: return 1'b1;
      1: return $urandom_range(99) >= 35;
      3: return 1'b0;
      default: begin
        if (phase_left != 0) begin
          phase_left--;
          return current;
        end
        phase_left = current ? $urandom_range(4000, 800) : $urandom_range(900, 100);
        return ~current;
      end
    endcase
  endfunction

  always @(posedge core_clk) begin
    mrg_tready <= sink_ready(mrg_mode, mrg_tready, mrg_phase_left);
    sts_tready <= sink_ready(sts_mode, sts_tready, sts_phase_left);
  end

  // Follow the core reset
  // Models and checkers restart at the first edge that the reset reaches.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (core_reset_age == 0) begin
        for (int k = 0; k < LANES; k++) begin
          models[k].reset();
          smp_ctu_start[k].delete();
        end
        order.reset();
        merge_check.flush();
        stats_check.flush();
        top_scratch_value = '0;
        for (int k = 0; k < LANES; k++) begin
          lane_scratch_value[k] = '0;
          lane_cfg_value[k] = 1'b1;
        end
      end
      core_reset_age++;
      core_release_age = 0;
      if (core_reset_age > RESET_GRACE) begin
        for (int k = 0; k < LANES; k++) begin
          if (dec_tready[k] !== 1'b0 || smp_tready[k] !== 1'b0) begin
            fail($sformatf("tile %0d tready is not low at edge n+%0d of a core reset", k, core_reset_age));
          end
        end
      end
      for (int n = 0; n < 2 * LANES; n++) begin
        tready_seen[n] = 1'b0;
      end
    end else begin
      core_reset_age = 0;
      if (core_release_age <= READY_AFTER_RESET) begin
        for (int k = 0; k < LANES; k++) begin
          tready_seen[2 * k] |= (dec_tready[k] === 1'b1);
          tready_seen[2 * k + 1] |= (smp_tready[k] === 1'b1);
        end
        if (core_release_age == READY_AFTER_RESET) begin
          for (int n = 0; n < 2 * LANES; n++) begin
            if (!tready_seen[n]) begin
              fail($sformatf("tile %0d %s tready still low %0d cycles after core reset", n / 2,
                             (n % 2) ? "sample" : "decision", READY_AFTER_RESET));
            end
          end
        end
      end
      core_release_age++;
      for (int k = 0; k < LANES; k++) begin
        if ((dec_tready[k] !== 1'b0 && dec_tready[k] !== 1'b1) ||
            (smp_tready[k] !== 1'b0 && smp_tready[k] !== 1'b1)) begin
          fail($sformatf("tile %0d tready is unknown", k));
        end
      end
    end
  end

  // Note the transfers and raised ports at the first edges of each core reset
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (reset_edge < RESET_WATCH) begin
        reset_edge++;
        reset_transfers[reset_edge] = 0;
        reset_raised[reset_edge] = "";
        for (int k = 0; k < LANES; k++) begin
          if (dec_tvalid[k] === 1'b1 && dec_tready[k] === 1'b1) begin
            reset_transfers[reset_edge]++;
          end
          if (smp_tvalid[k] === 1'b1 && smp_tready[k] === 1'b1) begin
            reset_transfers[reset_edge]++;
          end
          if (dec_tready[k] !== 1'b0) begin
            reset_raised[reset_edge] = {reset_raised[reset_edge], $sformatf(" tile%0d_dec_tready", k)};
          end
          if (smp_tready[k] !== 1'b0) begin
            reset_raised[reset_edge] = {reset_raised[reset_edge], $sformatf(" tile%0d_smp_tready", k)};
          end
        end
        if (mrg_tvalid === 1'b1 && mrg_tready === 1'b1) begin
          reset_transfers[reset_edge]++;
        end
        if (sts_tvalid === 1'b1 && sts_tready === 1'b1) begin
          reset_transfers[reset_edge]++;
        end
        if (mrg_tvalid !== 1'b0) begin
          reset_raised[reset_edge] = {reset_raised[reset_edge], " mrg_tvalid"};
        end
        if (sts_tvalid !== 1'b0) begin
          reset_raised[reset_edge] = {reset_raised[reset_edge], " sts_tvalid"};
        end
      end
    end else begin
      reset_edge = 0;
    end
  end

  // Queue a whole picture, optionally with one malformed CTU in one or two tiles, or on some tiles only
  function automatic void queue_picture(input picture_t picture, input fault_t fault = FAULT_NONE,
                                        input int fault_tile = 0, input int fault_ctu = 0,
                                        input logic [LANES-1:0] tiles = '1, input int second_tile = -1);
    $display("bench: picture %0d, %0dx%0d, tiles %0d %0d %0d %0d CTUs wide, %0d rows%s%s%s", picture.pic_num,
             picture.width, picture.height, picture.tile_cols[0], picture.tile_cols[1],
             picture.tile_cols[2], picture.tile_cols[3], picture_ctu_rows(picture),
             fault == FAULT_NONE ? "" : $sformatf(", fault %s in tile %0d CTU %0d", fault.name(),
                                                  fault_tile, fault_ctu),
             second_tile < 0 ? "" : $sformatf(" and in tile %0d", second_tile),
             tiles == '1 ? "" : $sformatf(", tiles %b only", tiles));
    streams.add_picture(picture, fault, fault_tile, fault_ctu, tiles, second_tile);
  endfunction

  // Make a picture of a given size and content
  function automatic picture_t make_picture(input int width, input int height,
                                            input logic [1:0] content = CONTENT_MIXED);
    picture_t picture;
    picture = new_picture(seed * 1000 + pic_counter, width, height, pic_counter);
    picture.content = content;
    pic_counter++;
    return picture;
  endfunction

  // Tell whether every queued beat has gone and every expected output has come
  function automatic bit drained();
    for (int k = 0; k < LANES; k++) begin
      if (streams.decision[k].size() != 0 || streams.sample[k].size() != 0 || dec_tvalid[k] || smp_tvalid[k]) begin
        return 1'b0;
      end
      if (models[k].records.size() != 0 || models[k].packets.size() != 0) begin
        return 1'b0;
      end
    end
    return !merge_check.busy() && !stats_check.busy();
  endfunction

  // Wait until the streams are drained
  task automatic wait_drained(input string what);
    bit hung;
    wait_until_drained(what, HANG_CYCLES, hung);
    if (hung) begin
      finish_run();
    end
  endtask

  // Wait until the streams are drained or nothing has moved for a number of cycles
  task automatic wait_until_drained(input string what, input int unsigned limit, output bit hung);
    int unsigned started;
    started = cycle;
    last_progress = cycle;
    hung = 1'b0;
    while (!drained()) begin
      @(posedge core_clk);
      if (mrg_tvalid === 1'b1 && mrg_tready === 1'b1 || sts_tvalid === 1'b1 && sts_tready === 1'b1) begin
        last_progress = cycle;
      end
      if (cycle - last_progress > limit) begin
        fail($sformatf("%s: no progress for %0d cycles, %0d records and %0d packets outstanding", what,
                       limit, order.pending_records(), pending_packets()));
        hung = 1'b1;
        return;
      end
    end

    // Let stray outputs show
    repeat (200) @(posedge core_clk);
    $display("bench: %s drained after %0d cycles, %0d records and %0d packets so far", what,
             cycle - started, merge_check.records, stats_check.packets);
  endtask

  function automatic int pending_packets();
    int total;
    total = 0;
    for (int k = 0; k < LANES; k++) begin
      total += models[k].packets.size();
    end
    return total;
  endfunction

  // Ring accesses from the bench
  task automatic ring_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                             output bit answered, output logic [1:0] status, output logic [31:0] read_data);
    @(posedge ring_clk);
    while (ring_rst_n !== 1'b1 || ring_rst_request_n !== 1'b1) begin
      @(posedge ring_clk);
    end
    ring.access(write, address, data, answered, status, read_data);
  endtask

  // Read a register and compare it
  task automatic check_read(input logic [15:0] address, input logic [31:0] expected,
                            input string name, input logic [1:0] expected_status = 2'd0);
    bit          answered;
    logic [1:0]  status;
    logic [31:0] value;
    ring_access(1'b0, address, 32'h0, answered, status, value);
    if (!answered) begin
      fail($sformatf("read of %s (%04h) got no response", name, address));
    end else if (status !== expected_status) begin
      fail($sformatf("read of %s (%04h) gave status %0d, expected %0d", name, address, status,
                     expected_status));
    end else if (value !== expected) begin
      fail($sformatf("read of %s (%04h) gave %08h, expected %08h", name, address, value, expected));
    end
  endtask

  // Write a register and check the status
  task automatic check_write(input logic [15:0] address, input logic [31:0] data, input string name,
                             input logic [1:0] expected_status = 2'd0);
    bit          answered;
    logic [1:0]  status;
    logic [31:0] value;
    ring_access(1'b1, address, data, answered, status, value);
    if (!answered) begin
      fail($sformatf("write of %s (%04h) got no response", name, address));
    end else if (status !== expected_status) begin
      fail($sformatf("write of %s (%04h) gave status %0d, expected %0d", name, address, status,
                     expected_status));
    end
  endtask

  function automatic logic [15:0] lane_address(input int lane, input int register);
    return 16'h0200 + 16'(lane * 16 + register);
  endfunction

  // Wait until the ring side sees the core ready
  task automatic wait_core_ready();
    bit          answered;
    logic [1:0]  status;
    logic [31:0] value;
    for (int attempt = 0; attempt < 50; attempt++) begin
      ring_access(1'b0, RING_STATUS, 32'h0, answered, status, value);
      if (answered && status === 2'd0 && value === 32'd1) begin
        return;
      end
    end
    fail("RING_STATUS never showed the core ready");
  endtask

  // Compare every register with the models
  // Call only while the streams are idle, because the counters move with the traffic.
  task automatic check_registers(input string when);
    $display("bench: checking registers %s", when);
    check_read(RING_ID, BLOCK_ID, "RING_ID");
    check_read(RING_SCRATCH, ring_scratch_value, "RING_SCRATCH");
    check_read(RING_STATUS, 32'd1, "RING_STATUS");
    check_read(TOP_SCRATCH, top_scratch_value, "TOP_SCRATCH");
    check_read(TOP_RECORDS, merge_check.records_since_reset, "TOP_RECORDS");
    check_read(TOP_PACKETS, stats_check.packets_since_reset, "TOP_PACKETS");
    check_read(TOP_ERRORS, {27'd0, merge_check.error_tiles}, "TOP_ERRORS");
    for (int k = 0; k < LANES; k++) begin
      check_read(lane_address(k, LANE_STATUS), {28'd0, models[k].status_bits},
                 $sformatf("lane %0d LANE_STATUS", k));
      check_read(lane_address(k, LANE_ERR_CTUS), {16'd0, models[k].error_ctus},
                 $sformatf("lane %0d LANE_ERR_CTUS", k));
      check_read(lane_address(k, LANE_CTUS), models[k].ctus, $sformatf("lane %0d LANE_CTUS", k));
      check_read(lane_address(k, LANE_CFG), {31'd0, lane_cfg_value[k]}, $sformatf("lane %0d LANE_CFG", k));
      check_read(lane_address(k, LANE_SCRATCH), lane_scratch_value[k], $sformatf("lane %0d LANE_SCRATCH", k));
    end
  endtask

  // Pulse the ring reset for a number of ring cycles
  // Requests change at the falling edge and reach the port at the next rising edge.
  task automatic pulse_ring_reset(input int unsigned length);
    @(negedge ring_clk);
    ring_rst_request_n = 1'b0;
    repeat (length) @(negedge ring_clk);
    ring_rst_request_n = 1'b1;
    ring_scratch_value = '0;
  endtask

  // Report the figures of the sustained workload
  function automatic void report_throughput();
    int unsigned worst;
    int unsigned span;
    int          count;
    worst = 0;
    for (int k = 0; k < LANES; k++) begin
      count = smp_ctu_start[k].size();
      if (count < 4) begin
        fail($sformatf("tile %0d sent only %0d CTUs, too few to measure", k, count));
        continue;
      end
      span = smp_ctu_start[k][count - 1] - smp_ctu_start[k][1];
      span = (span + count - 3) / (count - 2);
      $display("bench: tile %0d took %0d cycles a CTU over %0d CTUs", k, span, count - 2);
      if (span > worst) begin
        worst = span;
      end
    end
    $display("FIGURE ctu_cycles %0d", worst);
    $display("FIGURE luma_per_cycle %0d", LUMA_PER_CYCLE);
    if (worst * LUMA_PER_CYCLE > 4096) begin
      fail($sformatf("a full CTU took %0d cycles, expected %0d", worst, 4096 / LUMA_PER_CYCLE));
    end
  endfunction

  // Print the verdict and stop
  function automatic void finish_run();
    int unsigned total;
    total = errors + ring.errors + merge_check.errors + stats_check.errors;
    $display("bench: %0d core cycles, %0d ring accesses, %0d records, %0d packets", cycle, ring.accesses,
             merge_check.records, stats_check.packets);
    $display("bench: %0d boundary unit pairs, %0d under the motion rule, %0d bi-predicted with swapped lists",
             order.boundary_pairs, order.motion_pairs, order.swapped_pairs);
    $display("bench: errors bench %0d ring %0d merge %0d stats %0d", errors, ring.errors,
             merge_check.errors, stats_check.errors);

    // Give the worst latency of every record timed in the run
    $display("bench: %0d records timed, worst latency %0d", merge_check.measured, merge_check.worst_latency);
    if (latency_figure && merge_check.worst_latency >= 0) begin
      $display("FIGURE record_latency_cycles %0d", merge_check.worst_latency);
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Sustained workload
  task automatic test_workload();
    queue_picture(make_picture(768, 128, CONTENT_MIXED));
    queue_picture(make_picture(768, 128, CONTENT_EXTREME));
    wait_drained("workload");
    report_throughput();
    check_registers("after the workload");
  endtask

  // Latency with one lane finishing its rows last
  task automatic test_latency();
    int worst;

    // Hold lane 3 back
    start_cycle[3] = cycle + 700;
    queue_picture(make_picture(512, 192));
    wait_drained("lane 3 last");
    $display("bench: lane 3 last, %0d records of tile 3 measured, worst latency %0d so far",
             merge_check.measured_tile[3], merge_check.worst_latency);
    if (merge_check.measured_tile[3] == 0) begin
      fail("no record of tile 3 met the conditions for a latency measurement");
    end

    // Hold lane 0 back
    start_cycle[0] = cycle + 700;
    queue_picture(make_picture(512, 192));
    wait_drained("lane 0 last");
    $display("bench: lane 0 last, %0d records of tile 0 measured", merge_check.measured_tile[0]);
    if (merge_check.measured_tile[0] == 0) begin
      fail("no record of tile 0 met the conditions for a latency measurement");
    end

    worst = merge_check.worst_latency;
    $display("bench: %0d records timed, worst %0d, worst without cross-tile strengths %0d",
             merge_check.measured, worst, merge_check.worst_plain_latency);
    latency_figure = 1'b1;
    check_registers("after the latency run");
  endtask

  // Full tile rows with the longest decision streams
  // Lanes start 240 cycles apart, so each tile's last CTU of a row finishes after the records
  // queued behind its west neighbour have drained, at 8 cycles a record, and can be measured.
  task automatic test_long_rows();
    picture_t picture;
    int       rows;
    int       column;
    int       key;

    pace_decisions = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      start_cycle[k] = cycle + 240 * k;
    end
    picture = make_picture(4096, 128);
    queue_picture(picture);
    wait_drained("16-CTU rows");

    // Check that every row end was measured
    rows = picture_ctu_rows(picture);
    for (int row = 0; row < rows; row++) begin
      for (int k = 0; k < LANES; k++) begin
        column = tile_first_column(picture, k) + int'(picture.tile_cols[k]) - 1;
        key = merge_check.position_key(picture.pic_num, column, row);
        if (!merge_check.latency_at.exists(key)) begin
          fail($sformatf("last CTU of tile %0d in row %0d was not measured", k, row));
        end else begin
          $display("bench: row %0d tile %0d last CTU latency %0d", row, k, merge_check.latency_at[key]);
        end
      end
    end
    pace_decisions = 1'b0;
    check_registers("after the 16-CTU rows");
  endtask

  // Tile switches with the next tile's first record complete ahead of its turn
  // Tiles are 2 CTUs wide and every CTU takes longer to classify than its statistics packet takes
  // to leave, so the statistics links stay idle and each record closes at the fixed delay.
  task automatic test_tile_switch();
    picture_t pictures[2];
    int       worst;

    latency_figure = 1'b1;

    // Run the lanes in step, so that every tile-first record waits for the tile before it
    pictures[0] = make_picture(512, 128);
    queue_picture(pictures[0]);
    wait_drained("tile switches with the lanes in step");

    // Start each lane about a CTU after its west neighbour, so that tile-first records complete
    // around the time the tile before them ends its row
    pictures[1] = make_picture(512, 64);
    for (int k = 0; k < LANES; k++) begin
      start_cycle[k] = cycle + k * (4096 / LUMA_PER_CYCLE + $urandom_range(24));
    end
    queue_picture(pictures[1]);
    wait_drained("tile switches with the lanes staggered");

    // Report the latency of every tile-first record
    foreach (pictures[n]) begin
      for (int row = 0; row < picture_ctu_rows(pictures[n]); row++) begin
        string line;
        line = "";
        for (int k = 0; k < LANES; k++) begin
          int key;
          key = merge_check.position_key(pictures[n].pic_num, tile_first_column(pictures[n], k), row);
          line = {line, merge_check.latency_at.exists(key) ? $sformatf(" %0d", merge_check.latency_at[key]) : " -"};
        end
        $display("bench: picture %0d row %0d, latency of the first record of tiles 0 to 3:%s",
                 pictures[n].pic_num, row, line);
      end
    end
    for (int k = 0; k < LANES; k++) begin
      worst = merge_check.worst_switch[k];
      $display("bench: switch to tile %0d, %0d first records timed in the run, %0d of them complete before their turn, worst %0d",
               k, merge_check.switches_measured[k], merge_check.switches_waiting[k], worst);
      if (merge_check.switches_measured[k] == 0) begin
        fail($sformatf("no first record of tile %0d was timed", k));
      end else if (k > 0 && merge_check.switches_waiting[k] == 0) begin
        fail($sformatf("no first record of tile %0d was timed after waiting for the tile before it", k));
      end
    end
    check_registers("after the tile switches");
  endtask

  // Picture sizes with cut CTUs, each reduced to the rows that show its cuts
  task automatic test_pictures();
    picture_t staggered;

    queue_picture(make_picture(1920, 120, CONTENT_MIXED));
    queue_picture(make_picture(1280, 80, CONTENT_SMOOTH));
    queue_picture(make_picture(1000, 104, CONTENT_EXTREME));
    queue_picture(make_picture(1024, 64, CONTENT_MOTION));
    wait_drained("cut pictures");

    // Stagger the lanes at a picture start
    // Lanes 0 and 1 start 2 and 1 cycles late, so boundaries 1 and 0 each end their row as the
    // result from the east passes them, and must hold their own. An intra unit in unit row 9 of
    // boundary 1 puts high bits into the held strengths.
    staggered = make_picture(256, 64);
    while (!unit_value(staggered, 31, 9).intra && !unit_value(staggered, 32, 9).intra) begin
      staggered.seed++;
    end
    for (int k = 0; k < LANES; k++) begin
      start_cycle[k] = cycle + 8 + ((k < 2) ? 2 - k : 0);
    end
    $display("bench: lanes 0 and 1 start 2 and 1 cycles after lanes 2 and 3");
    queue_picture(staggered);
    wait_drained("boundary rows ending back to back");
    check_registers("after the cut pictures");
  endtask

  // Long back-pressure on both outputs
  task automatic test_backpressure();
    // Fill the record and statistics queues
    // Tiles 1 and 2 start 2000 cycles late, so the statistics regions of lanes 0 and 3 fill up
    // while their neighbours' regions are still empty.
    mrg_mode = 3;
    sts_mode = 3;
    start_cycle[1] = cycle + 2000;
    start_cycle[2] = cycle + 2000;
    queue_picture(make_picture(4096, 8));
    queue_picture(make_picture(4096, 8));
    repeat (4000) @(posedge core_clk);
    $display("bench: outputs blocked for 4000 cycles, tiles 0 to 3 have %0d %0d %0d %0d beats waiting",
             streams.sample[0].size(), streams.sample[1].size(), streams.sample[2].size(),
             streams.sample[3].size());
    mrg_mode = 0;
    sts_mode = 3;
    repeat (1500) @(posedge core_clk);
    sts_mode = 0;
    wait_drained("blocked outputs");

    // Fill the statistics regions of lanes 1 and 2 alone
    // Four packets overrun a region of 128 words unless the lane's own fill stops it.
    sts_mode = 3;
    start_cycle[0] = cycle + 1600;
    start_cycle[3] = cycle + 1600;
    queue_picture(make_picture(1024, 8));
    repeat (1600) @(posedge core_clk);
    $display("bench: statistics blocked for 1600 cycles with tiles 0 and 3 held back");
    sts_mode = 0;
    wait_drained("statistics of tiles 1 and 2 alone");

    // Long random stalls with gaps at the sources
    mrg_mode = 2;
    sts_mode = 2;
    source_gap_percent = 10;
    queue_picture(make_picture(2048, 72));
    wait_drained("long stalls");

    // Short random stalls
    mrg_mode = 1;
    sts_mode = 1;
    source_gap_percent = 30;
    queue_picture(make_picture(512, 72, CONTENT_EXTREME));
    wait_drained("random stalls");
    mrg_mode = 0;
    sts_mode = 0;
    source_gap_percent = 0;
    check_registers("after the back-pressure");
  endtask

  // Malformed CTUs in one tile at a time
  task automatic test_malformed();
    mrg_mode = 1;
    queue_picture(make_picture(512, 72));
    queue_picture(make_picture(512, 72), FAULT_DUPLICATE_DECISION, 2, 1);
    queue_picture(make_picture(512, 72), FAULT_SHORT_SAMPLES, 1, 1);
    queue_picture(make_picture(512, 72), FAULT_LONG_SAMPLES, 3, 2);
    queue_picture(make_picture(512, 72), FAULT_POSITION, 0, 1);
    queue_picture(make_picture(512, 72), FAULT_DROP_DECISION, 2, 2);
    queue_picture(make_picture(512, 72), FAULT_PAIRING, 1, 3);

    // Repeat the last decision CTU of tile 1, which then arrives where a picture start is due
    queue_picture(make_picture(512, 72), FAULT_DUPLICATE_DECISION, 1, 3);
    wait_drained("malformed CTUs");
    mrg_mode = 0;

    // Narrow a CTU of tiles 1 and 2 by its header and hold back the first sample beat of every CTU
    // The narrow first beat then lands while the previous CTU's tail is still being pushed. The
    // lane issues a beat every second cycle, so the hold alternates between 10 and 11 cycles from
    // CTU to CTU, and the narrow CTUs meet the tail in both phases. The full-width CTU that starts
    // the next picture must not take the narrow CTU's beats for its rows above.
    first_beat_delay = 10;
    for (int n = 0; n < 4; n++) begin
      queue_picture(make_picture(512, 72), FAULT_WIDTH, 1, (n + 1) % 4, '1, 2);
    end
    queue_picture(make_picture(512, 72));
    wait_drained("narrowed headers with late first beats");
    first_beat_delay = 0;

    // Queue short CTUs behind substitutes
    // A substitute packet takes 280 beats at the lane's statistics port, longer than two 64x8 CTUs
    // take to classify, so tile 1 has two classified CTUs waiting for their statistics.
    queue_picture(make_picture(1024, 8), FAULT_POSITION, 1, 1);
    queue_picture(make_picture(1024, 8));
    wait_drained("short CTUs behind substitutes");
    check_registers("after the malformed CTUs");

    // Clear the sticky bits a few at a time
    check_write(TOP_ERRORS, 32'h0, "TOP_ERRORS");
    check_read(TOP_ERRORS, {27'd0, merge_check.error_tiles}, "TOP_ERRORS after writing 0");
    check_write(TOP_ERRORS, 32'h5, "TOP_ERRORS");
    merge_check.error_tiles &= 5'b11010;
    check_read(TOP_ERRORS, {27'd0, merge_check.error_tiles}, "TOP_ERRORS after clearing bits 0 and 2");
    check_write(TOP_ERRORS, 32'h1F, "TOP_ERRORS");
    merge_check.error_tiles = '0;
    check_read(TOP_ERRORS, 32'h0, "TOP_ERRORS after clearing");
    for (int k = 0; k < LANES; k++) begin
      check_write(lane_address(k, LANE_STATUS), 32'h2, $sformatf("lane %0d LANE_STATUS", k));
      models[k].status_bits &= 4'b1101;
      check_read(lane_address(k, LANE_STATUS), {28'd0, models[k].status_bits},
                 $sformatf("lane %0d LANE_STATUS after clearing bit 1", k));
      check_write(lane_address(k, LANE_STATUS), 32'hF, $sformatf("lane %0d LANE_STATUS", k));
      models[k].status_bits = '0;
    end
    check_registers("after clearing the sticky bits");
  endtask

  // Narrow tiles with one tile core stalling in row 0
  task automatic test_late_tile();
    picture_t narrow;

    pause_at_ctu[1] = 2;
    pause_cycles[1] = 6000;
    queue_picture(make_picture(1280, 200));
    pause_at_ctu[3] = 21;
    pause_cycles[3] = 2500;
    queue_picture(make_picture(1280, 72));
    wait_drained("late tile");
    check_registers("after the late tile");

    // Tiles of 1, 1, 1 and 3 CTUs, tile 1 held back at its first CTU while the others run ahead
    narrow = make_picture(384, 200);
    narrow.tile_cols[0] = 5'd1;
    narrow.tile_cols[1] = 5'd1;
    narrow.tile_cols[2] = 5'd1;
    narrow.tile_cols[3] = 5'd3;
    pause_at_ctu[1] = int'(dec_ctu_count[1]);
    pause_cycles[1] = 7000;
    dec_pause_end[1] = 0;
    smp_pause_end[1] = 0;
    queue_picture(narrow);
    wait_drained("narrow tiles with tile 1 late");
    check_registers("after the narrow tiles");
  endtask

  // Assert the core reset and clear the tile cores with it
  task automatic begin_core_reset();
    @(negedge core_clk);
    core_rst_request_n = 1'b0;
    streams.clear();
    for (int k = 0; k < LANES; k++) begin
      dec_pause_end[k] = 0;
      smp_pause_end[k] = 0;
      pause_at_ctu[k] = -1;
      start_cycle[k] = 0;
    end
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
  endtask

  // Start a picture at the release of a core reset
  task automatic core_reset_restart(input picture_t picture);
    begin_core_reset();
    queue_picture(picture);
    core_rst_request_n = 1'b1;
  endtask

  // Poll a core register until the ring side sees the core ready
  task automatic poll_core_register(input logic [15:0] address, output logic [31:0] value);
    bit         answered;
    logic [1:0] status;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_access(1'b0, address, 32'h0, answered, status, value);
      if (!answered) begin
        fail($sformatf("read of %04h got no response", address));
        return;
      end
      if (status === 2'd0) begin
        return;
      end
      if (status !== 2'd1) begin
        fail($sformatf("read of %04h gave status %0d while polling", address, status));
        return;
      end
    end
    fail($sformatf("core register %04h still not ready after 40 reads", address));
  endtask

  // Check that a register keeps a newly written value
  // A replayed older write would overwrite it before the read.
  task automatic check_no_replay(input logic [15:0] address, input logic [31:0] value, input string name);
    check_write(address, value, name);
    check_read(address, value, name);
  endtask

  // Pick the core register of one sweep step
  function automatic logic [15:0] sweep_target(input int step);
    return (step % 5 == 4) ? TOP_SCRATCH : lane_address(step % 5, LANE_SCRATCH);
  endfunction

  // Core reset during a ring access, at one core-cycle offset
  task automatic core_reset_during_access(input bit write, input int offset, input int step);
    logic [15:0] target;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] after;
    bit          answered;
    logic [1:0]  status;

    target = sweep_target(step);
    old_value = {16'hB000 | 16'(step), 16'(offset)};
    value = {16'hC000 | 16'(step), 16'(offset)};
    if (!write) begin
      check_write(target, old_value, "sweep target");
    end

    // Start the access and the reset together
    fork
      begin
        ring_access(write, target, write ? value : 32'h0, answered, status, after);
      end
      begin
        @(posedge ring_clk);
        repeat (offset) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_request_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_request_n = 1'b1;
      end
    join

    // Judge the access itself
    if (!answered) begin
      fail($sformatf("access to %04h at core offset %0d got no response", target, offset));
    end else if (status === 2'd0) begin
      if (!write && after !== old_value && after !== 32'h0) begin
        fail($sformatf("read of %04h at core offset %0d returned %08h, expected %08h or 0", target,
                       offset, after, old_value));
      end
    end else if (status !== 2'd1) begin
      fail($sformatf("access to %04h at core offset %0d gave status %0d", target, offset, status));
    end

    // Read at once, then until the core is seen ready
    @(posedge core_clk);
    poll_core_register(target, after);
    if (write && status === 2'd0 && after !== 32'h0 && after !== value) begin
      fail($sformatf("write of %04h at core offset %0d left %08h, expected %08h or 0", target, offset,
                     after, value));
    end
    if ((!write || status !== 2'd0) && after !== 32'h0) begin
      fail($sformatf("%04h holds %08h after a core reset at offset %0d, expected 0", target, after,
                     offset));
    end
    check_no_replay(target, ~value, "sweep target after the core reset");
    if (target == TOP_SCRATCH) begin
      top_scratch_value = ~value;
    end else begin
      lane_scratch_value[step % 5] = ~value;
    end
  endtask

  // Core reset alone
  task automatic test_core_reset();
    int          span;
    int          step;
    int          phase;
    int          stride;
    bit          answered;
    logic [1:0]  status;
    logic [31:0] value;
    int unsigned started;

    // Keep a ring register across the core resets
    ring_scratch_value = 32'h1357_9BDF;
    check_write(RING_SCRATCH, ring_scratch_value, "RING_SCRATCH");

    // Reset in mid-traffic and restart with a new picture
    queue_picture(make_picture(768, 128));
    repeat ($urandom_range(2600, 1200)) @(posedge core_clk);
    $display("bench: core reset in mid-traffic at cycle %0d", cycle);
    core_reset_restart(make_picture(512, 72));
    wait_drained("restart after core reset");
    check_registers("after the core reset in mid-traffic");

    // Measure an undisturbed core register access
    started = cycle;
    ring_access(1'b1, TOP_SCRATCH, 32'h0, answered, status, value);
    span = cycle - started;
    $display("bench: a core register write took %0d core cycles", span);

    // Sweep the reset over a write and a read
    stride = 4;
    void'($value$plusargs("offset_step=%d", stride));
    phase = $urandom_range(stride - 1);
    step = 0;
    for (int offset = phase; offset < span + 24; offset += stride) begin
      core_reset_during_access(step % 2 == 0, offset, step);
      step++;
    end
    $display("bench: %0d core resets swept over ring accesses", step);

    // Check the registers once more after traffic
    queue_picture(make_picture(512, 72));
    wait_drained("traffic after the sweep");
    check_registers("after the core reset sweep");
  endtask

  // Ring reset during a ring access, at one ring-cycle offset
  task automatic ring_reset_during_access(input int kind, input int offset, input int step);
    logic [15:0] target;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] after;
    bit          answered;
    logic [1:0]  status;
    bit          write;
    bit          ring_register;
    bit          follow_answered;
    logic [1:0]  follow_status;
    logic [31:0] follow_value;

    write = kind[0];
    ring_register = kind[1];
    target = ring_register ? RING_SCRATCH : TOP_SCRATCH;
    old_value = {16'hD000 | 16'(step), 16'(offset)};
    value = {16'hE000 | 16'(step), 16'(offset)};
    check_write(target, old_value, "sweep target");

    // Start the access and the reset, and follow up in the first cycle after the reset
    fork
      begin
        ring_access(write, target, write ? value : 32'h0, answered, status, after);
      end
      begin
        @(posedge ring_clk);
        repeat (offset) @(posedge ring_clk);
        pulse_ring_reset(RING_RESET_CYCLES);
        ring.access(1'b0, target, 32'h0, follow_answered, follow_status, follow_value);
      end
    join
    ring_scratch_value = '0;

    // Judge the access that met the reset
    if (answered) begin
      if (status === 2'd0 && !write && after !== old_value) begin
        fail($sformatf("read of %04h at ring offset %0d returned %08h, expected %08h", target, offset,
                       after, old_value));
      end
      if (status !== 2'd0 && !(status === 2'd1 && !ring_register)) begin
        fail($sformatf("access to %04h at ring offset %0d gave status %0d", target, offset, status));
      end
    end

    // Judge the access in the first cycle after the reset
    if (!follow_answered) begin
      fail($sformatf("access after the ring reset at offset %0d got no response", offset));
    end else if (ring_register) begin
      if (follow_status !== 2'd0 || follow_value !== 32'h0) begin
        fail($sformatf("RING_SCRATCH read after the ring reset at offset %0d gave status %0d data %08h",
                       offset, follow_status, follow_value));
      end
    end else if (follow_status === 2'd0) begin
      if (follow_value !== old_value && !(write && follow_value === value)) begin
        fail($sformatf("TOP_SCRATCH read after the ring reset at offset %0d gave %08h", offset,
                       follow_value));
      end
    end else if (follow_status !== 2'd1) begin
      fail($sformatf("TOP_SCRATCH read after the ring reset at offset %0d gave status %0d", offset,
                     follow_status));
    end

    // Check the final value and that no write replays
    if (!ring_register) begin
      poll_core_register(target, after);
      if (after !== old_value && !(write && after === value)) begin
        fail($sformatf("TOP_SCRATCH holds %08h after the ring reset at offset %0d", after, offset));
      end
      if (!write && after !== old_value) begin
        fail($sformatf("TOP_SCRATCH changed by a read at ring offset %0d", offset));
      end
    end
    check_no_replay(target, ~value, "sweep target after the ring reset");
    if (ring_register) begin
      ring_scratch_value = ~value;
    end else begin
      top_scratch_value = ~value;
    end
  endtask

  // Ring reset alone
  task automatic test_ring_reset();
    int          span;
    int          step;
    bit          answered;
    logic [1:0]  status;
    logic [31:0] value;
    int unsigned started;

    // Reset the ring in mid-traffic; the streams must not notice
    top_scratch_value = 32'h2468_ACE0;
    check_write(TOP_SCRATCH, top_scratch_value, "TOP_SCRATCH");
    ring_scratch_value = 32'h0F0F_F0F0;
    check_write(RING_SCRATCH, ring_scratch_value, "RING_SCRATCH");
    queue_picture(make_picture(768, 128));
    repeat ($urandom_range(2000, 800)) @(posedge core_clk);
    $display("bench: ring reset in mid-traffic at cycle %0d", cycle);
    pulse_ring_reset(RING_RESET_CYCLES);
    check_read(RING_SCRATCH, 32'h0, "RING_SCRATCH after the ring reset");
    wait_core_ready();
    check_read(TOP_SCRATCH, top_scratch_value, "TOP_SCRATCH after the ring reset");
    wait_drained("traffic across a ring reset");
    check_registers("after the ring reset in mid-traffic");

    // Measure an undisturbed core register access in ring cycles
    started = ring.edge_count;
    ring_access(1'b1, TOP_SCRATCH, top_scratch_value, answered, status, value);
    span = ring.edge_count - started;
    $display("bench: a core register write took %0d ring cycles", span);

    // Sweep the reset over a core register write at every offset, and in turn over a core read,
    // a ring write and a ring read
    step = 0;
    for (int offset = 0; offset < span + 3; offset++) begin
      repeat ($urandom_range(13)) @(posedge core_clk);
      ring_reset_during_access(1, offset, step);
      step++;
      repeat ($urandom_range(13)) @(posedge core_clk);
      ring_reset_during_access((offset % 3 == 0) ? 0 : (offset % 3 == 1) ? 3 : 2, offset, step);
      step++;
    end
    $display("bench: %0d ring resets swept over ring accesses", step);
    wait_core_ready();
    queue_picture(make_picture(512, 72));
    wait_drained("traffic after the sweep");
    check_registers("after the ring reset sweep");
  endtask

  // Random ring traffic until told to stop
  // Values are judged only for accesses that no reset met.
  task automatic background_ring();
    bit          answered;
    logic [1:0]  status;
    logic [31:0] value;
    logic [31:0] data;
    int unsigned resets;
    int          choice;
    while (!background_stop) begin
      resets = ring.reset_events + reset_count;
      choice = $urandom_range(3);
      data = $urandom();
      case (choice)
        0: begin
          background_top_data = data;
          ring_access(1'b1, TOP_SCRATCH, data, answered, status, value);
        end
        1: ring_access(1'b0, TOP_SCRATCH, 32'h0, answered, status, value);
        2: ring_access(1'b1, RING_SCRATCH, data, answered, status, value);
        default: ring_access(1'b0, RING_ID, 32'h0, answered, status, value);
      endcase
      if (resets == ring.reset_events + reset_count && answered) begin
        if (choice == 3 && (status !== 2'd0 || value !== BLOCK_ID)) begin
          fail($sformatf("RING_ID read in traffic gave status %0d data %08h", status, value));
        end
        if (choice == 1 && status === 2'd0 && value !== background_top_data) begin
          fail($sformatf("TOP_SCRATCH read in traffic gave %08h, expected %08h", value,
                         background_top_data));
        end
      end
      repeat ($urandom_range(30)) @(posedge ring_clk);
    end
  endtask

  // Both resets together from a random state
  // The ring traffic stops old_value the resets, but its last access may still be in flight.
  task automatic test_both_resets();
    int          skew;
    logic [31:0] value;

    for (int round = 0; round < 3; round++) begin
      mrg_mode = 1;
      sts_mode = 1;
      source_gap_percent = 20;
      background_stop = 1'b0;
      background_top_data = top_scratch_value;
      queue_picture(make_picture(768, 128));
      fork
        background_ring();
        begin
          repeat ($urandom_range(3000, 500)) @(posedge core_clk);
          $display("bench: both resets at cycle %0d, round %0d", cycle, round);
          background_stop = 1'b1;
          skew = $urandom_range(40);
          fork
            begin
              if (round == 1) begin
                repeat (skew) @(posedge core_clk);
              end
              reset_count++;
              core_reset_restart(make_picture(512, 72));
            end
            begin
              if (round != 1) begin
                repeat (skew) @(posedge core_clk);
              end
              pulse_ring_reset(RING_RESET_CYCLES);
            end
          join
        end
      join
      mrg_mode = 0;
      sts_mode = 0;
      source_gap_percent = 0;
      wait_core_ready();

      // Accept a scratch write that landed after the core reset
      poll_core_register(TOP_SCRATCH, value);
      if (value !== 32'h0 && value !== background_top_data) begin
        fail($sformatf("TOP_SCRATCH holds %08h after both resets, expected 0 or %08h", value,
                       background_top_data));
      end
      top_scratch_value = value;
      wait_drained("restart after both resets");
      check_registers($sformatf("after both resets, round %0d", round));
    end
  endtask

  // Reset the core with the tile cores still offering beats, and report the first edges
  // The sources keep their beats up for a few edges into the reset, so a port that is still ready
  // at the third edge transfers a beat there.
  task automatic reset_with_offers(input string what);
    bit live;

    reset_offer_end = cycle + RESET_WATCH + 3;
    $display("bench: core reset %s at cycle %0d", what, cycle + 1);
    begin_core_reset();
    reset_offer_end = 0;
    live = 1'b0;
    for (int n = 1; n <= RESET_WATCH; n++) begin
      $display("bench:   edge n+%0d: %0d transfers, raised:%s", n, reset_transfers[n],
               reset_raised[n] == "" ? " none" : reset_raised[n]);
      if (n < 3 && (reset_transfers[n] != 0 || reset_raised[n] != "")) begin
        live = 1'b1;
      end
      if (n >= 3 && reset_transfers[n] != 0) begin
        fail($sformatf("%0d beats transferred at edge n+%0d of a core reset %s", reset_transfers[n], n, what));
      end
    end
    if (!live) begin
      fail($sformatf("core reset %s met no ready or valid port", what));
    end
  endtask

  // Wait for a merged beat (0), a statistics word (1) or both output valids up (2)
  task automatic wait_output(input int which, input string what);
    int unsigned started;
    bit          seen;
    started = cycle;
    forever begin
      @(posedge core_clk);
      case (which)
        0: seen = (mrg_tvalid === 1'b1 && mrg_tready === 1'b1);
        1: seen = (sts_tvalid === 1'b1 && sts_tready === 1'b1);
        default: seen = (mrg_tvalid === 1'b1 && sts_tvalid === 1'b1);
      endcase
      if (seen) begin
        return;
      end
      if (cycle - started > 20000) begin
        fail($sformatf("no %s within 20000 cycles", what));
        return;
      end
    end
  endtask

  // Ports in the first cycles of a core reset, in several phases of the traffic
  task automatic test_reset_ports();
    // Reset at random points of the traffic
    for (int round = 0; round < 2; round++) begin
      queue_picture(make_picture(512, 128));
      repeat ($urandom_range(2500, 400)) @(posedge core_clk);
      reset_with_offers($sformatf("at a random point, round %0d", round));
      queue_picture(make_picture(512, 64));
      core_rst_request_n = 1'b1;
    end

    // Reset just after a merged beat and just after a statistics word
    wait_output(0, "merged beat");
    reset_with_offers("after a merged beat");
    queue_picture(make_picture(512, 64));
    core_rst_request_n = 1'b1;
    wait_output(1, "statistics word");
    reset_with_offers("after a statistics word");
    queue_picture(make_picture(512, 64));
    core_rst_request_n = 1'b1;

    // Reset with both outputs held, so that both tvalid are up
    mrg_mode = 3;
    sts_mode = 3;
    wait_output(2, "pair of held output beats");
    repeat ($urandom_range(5)) @(posedge core_clk);
    reset_with_offers("with both outputs held");
    mrg_mode = 0;
    sts_mode = 0;
    queue_picture(make_picture(512, 64));
    core_rst_request_n = 1'b1;
    wait_drained("traffic after the resets");
    check_registers("after the resets in traffic");
  endtask

  // Tiles at CTU rows of different parity
  task automatic test_row_parity();
    logic [LANES-1:0] late_mask;
    picture_t         first;
    picture_t         second;
    picture_t         third;
    bit               hung;

    // Let tile 2 leave out a two-row picture
    // Lane 2 substitutes the skipped picture with the single row of the picture before it and then
    // runs a row ahead of the other lanes. A last one-row picture in tile 2 alone lines the rows up
    // again, so that the block can drain.
    late_mask = 4'b0100;
    queue_picture(make_picture(320, 64));
    queue_picture(make_picture(320, 128), FAULT_NONE, 0, 0, ~late_mask);
    $display("bench: tile 2 leaves out picture %0d", (pic_counter - 1) % 256);
    queue_picture(make_picture(320, 64));
    queue_picture(make_picture(320, 128));
    queue_picture(make_picture(320, 64), FAULT_NONE, 0, 0, late_mask);
    wait_until_drained("tile 2 a row ahead", PARITY_HANG_CYCLES, hung);
    judge_row_parity(hung, 5'b10100);

    // Restart tile 2 a picture late after a core reset, on pictures of one and two rows
    begin_core_reset();
    first = make_picture(256, 64);
    second = make_picture(256, 128);
    third = make_picture(256, 64);
    queue_picture(first, FAULT_NONE, 0, 0, ~late_mask);
    queue_picture(second);
    queue_picture(third, FAULT_NONE, 0, 0, late_mask);
    core_rst_request_n = 1'b1;
    wait_until_drained("tile 2 restarted a picture late", PARITY_HANG_CYCLES, hung);
    judge_row_parity(hung, 5'b10000);

    // Reset again with the tiles aligned
    core_reset_restart(make_picture(256, 64));
    wait_drained("aligned restart");
    check_registers("after the aligned restart");
  endtask

  // Judge the outcome of a run with tiles on different rows, and recover from a hang
  task automatic judge_row_parity(input bit hung, input logic [4:0] expected_errors);
    if (hung) begin
      $display("bench: merge stopped, %0d records merged, recovering by a core reset", merge_check.records);
      begin_core_reset();
      core_rst_request_n = 1'b1;
      wait_core_ready();
      return;
    end
    if (merge_check.error_tiles !== expected_errors) begin
      fail($sformatf("TOP_ERRORS bits %b expected from the records, bench has %b", expected_errors,
                     merge_check.error_tiles));
    end
    check_registers("after tiles on different rows");
    check_write(TOP_ERRORS, 32'h1F, "TOP_ERRORS");
    merge_check.error_tiles = '0;
    for (int k = 0; k < LANES; k++) begin
      check_write(lane_address(k, LANE_STATUS), 32'hF, $sformatf("lane %0d LANE_STATUS", k));
      models[k].status_bits = '0;
    end
  endtask

  // One tile core restarts a picture later than the others after a core reset
  task automatic test_restart_skew();
    picture_t first;
    picture_t second;
    picture_t third;
    int       late;
    logic [LANES-1:0] late_mask;

    // Reset in mid-traffic, then restart the late tile on the second picture
    late = 1 + int'(seed % 3);
    late_mask = LANES'(1) << late;
    queue_picture(make_picture(768, 128));
    repeat ($urandom_range(2600, 1200)) @(posedge core_clk);
    $display("bench: core reset at cycle %0d, tile %0d restarts one picture late", cycle, late);
    begin_core_reset();
    first = make_picture(512, 72);
    second = make_picture(512, 72);
    third = make_picture(512, 72);
    queue_picture(first, FAULT_NONE, 0, 0, ~late_mask);
    queue_picture(second);
    queue_picture(third, FAULT_NONE, 0, 0, late_mask);
    core_rst_request_n = 1'b1;
    wait_drained("restart one picture apart");
    if (merge_check.error_tiles !== 5'b10000) begin
      fail($sformatf("expected only the picture mismatch flag, bench has %b", merge_check.error_tiles));
    end
    check_registers("after the skewed restart");

    // Clear the flag, first with the tile bits only
    check_write(TOP_ERRORS, 32'hF, "TOP_ERRORS");
    check_read(TOP_ERRORS, 32'h10, "TOP_ERRORS after writing the tile bits");
    check_write(TOP_ERRORS, 32'h10, "TOP_ERRORS");
    merge_check.error_tiles = '0;
    check_read(TOP_ERRORS, 32'h0, "TOP_ERRORS after clearing bit 4");

    // Reset again with the tiles aligned
    core_reset_restart(make_picture(512, 72));
    wait_drained("aligned restart");
    check_registers("after the aligned restart");
  endtask

  // Register map, pass-through and clock-gate settings
  task automatic test_registers();
    logic [15:0] unlisted[$];
    logic [31:0] command;
    logic [7:0]  node;

    check_registers("after reset");

    // Fill every RW register with its own value
    ring_scratch_value = 32'hA5A5_0001;
    top_scratch_value = 32'h5A5A_0100;
    check_write(RING_SCRATCH, ring_scratch_value, "RING_SCRATCH");
    check_write(TOP_SCRATCH, top_scratch_value, "TOP_SCRATCH");
    for (int k = 0; k < LANES; k++) begin
      lane_scratch_value[k] = 32'hC3C3_0204 + 32'(k * 16) + 32'(k << 24);
      check_write(lane_address(k, LANE_SCRATCH), lane_scratch_value[k], $sformatf("lane %0d LANE_SCRATCH", k));
      lane_cfg_value[k] = k[0] ? 1'b0 : 1'b1;
      check_write(lane_address(k, LANE_CFG), {31'd0, lane_cfg_value[k]}, $sformatf("lane %0d LANE_CFG", k));
    end
    check_registers("after writing every RW register");

    // Walk ones and zeros through the scratch registers
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (bit_index % 8 == seed % 8) begin
        ring_scratch_value = 32'h1 << bit_index;
        top_scratch_value = ~(32'h1 << bit_index);
        check_write(RING_SCRATCH, ring_scratch_value, "RING_SCRATCH");
        check_read(RING_SCRATCH, ring_scratch_value, "RING_SCRATCH");
        check_write(TOP_SCRATCH, top_scratch_value, "TOP_SCRATCH");
        check_read(TOP_SCRATCH, top_scratch_value, "TOP_SCRATCH");
      end
    end

    // Write the read-only registers, which must not change
    check_write(RING_ID, 32'hFFFF_FFFF, "RING_ID");
    check_write(RING_STATUS, 32'h0, "RING_STATUS");
    check_write(TOP_RECORDS, 32'h1234_5678, "TOP_RECORDS");
    check_write(TOP_PACKETS, 32'h8765_4321, "TOP_PACKETS");
    for (int k = 0; k < LANES; k++) begin
      check_write(lane_address(k, LANE_ERR_CTUS), 32'h0000_FFFF, $sformatf("lane %0d LANE_ERR_CTUS", k));
      check_write(lane_address(k, LANE_CTUS), 32'hFFFF_FFFF, $sformatf("lane %0d LANE_CTUS", k));
    end
    check_registers("after writing the read-only registers");

    // Unlisted addresses in both domains
    unlisted = '{16'h0003, 16'h0010, 16'h00FF, 16'h0104, 16'h01FF, 16'h0205, 16'h020F, 16'h0215,
                 16'h0240, 16'h0280, 16'h0300, 16'h1100, 16'h8100, 16'hFFFF};
    foreach (unlisted[n]) begin
      check_read(unlisted[n], 32'h0, $sformatf("unlisted %04h", unlisted[n]), 2'd2);
      check_write(unlisted[n], 32'hDEAD_0000 | 32'(n), $sformatf("unlisted %04h", unlisted[n]), 2'd2);
    end
    check_registers("after the unlisted addresses");

    // Messages for other nodes and responses pass unchanged
    for (int n = 0; n < 12; n++) begin
      @(posedge ring_clk);
      command = $urandom();
      node = 8'($urandom());
      if (n < 4) begin
        node = (n == 0) ? 8'h00 : (n == 1) ? 8'h1F : (n == 2) ? 8'h21 : 8'hFF;
      end
      if (node == RING_NODE_ID) begin
        node = 8'h21;
      end
      command[27:20] = node;
      if (n >= 8) begin
        command[27:20] = RING_NODE_ID;
        command[30] = 1'b1;
      end
      ring.pass_through(command, $urandom());
    end
    check_read(RING_SCRATCH, ring_scratch_value, "RING_SCRATCH after the pass-through messages");

    // Traffic with clock gating off in lanes 1 and 3, then on everywhere
    source_gap_percent = 40;
    queue_picture(make_picture(512, 72));
    wait_drained("traffic with gating off in lanes 1 and 3");
    for (int k = 0; k < LANES; k++) begin
      lane_cfg_value[k] = 1'b1;
      check_write(lane_address(k, LANE_CFG), 32'h1, $sformatf("lane %0d LANE_CFG", k));
    end
    queue_picture(make_picture(512, 72, CONTENT_EXTREME));
    wait_drained("traffic with gating on");
    source_gap_percent = 0;
    check_registers("after traffic with gating on");
  endtask



  // Watchdog
  initial begin
    cycle_limit = 400000;
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    @(posedge core_clk);
    wait (cycle >= cycle_limit);
    fail($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
    finish_run();
  end

  // Run the selected test
  initial begin
    errors = 0;
    cycle = 0;
    pic_counter = 0;
    reset_count = 0;
    core_rst_request_n = 1'b0;
    ring_rst_request_n = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_age = 0;
    core_release_age = 0;
    mrg_mode = 0;
    sts_mode = 0;
    mrg_phase_left = 0;
    sts_phase_left = 0;
    mrg_tready = 1'b0;
    sts_tready = 1'b0;
    source_gap_percent = 0;
    reset_offer_end = 0;
    reset_edge = 0;
    latency_figure = 1'b0;
    first_beat_delay = 0;
    pace_decisions = 1'b0;
    last_progress = 0;
    ring_scratch_value = '0;
    top_scratch_value = '0;
    order = new();
    streams = new();
    for (int k = 0; k < LANES; k++) begin
      models[k] = new();
      order.lanes[k] = models[k];
      stats_check.lanes[k] = models[k];
      dec_tvalid[k] = 1'b0;
      smp_tvalid[k] = 1'b0;
      dec_tdata[k] = '0;
      smp_tdata[k] = '0;
      dec_tlast[k] = 1'b0;
      smp_tlast[k] = 1'b0;
      dec_ctu_count[k] = 0;
      smp_ctu_count[k] = 0;
      dec_beat_in_ctu[k] = 0;
      smp_beat_in_ctu[k] = 0;
      start_cycle[k] = 0;
      pause_at_ctu[k] = -1;
      pause_cycles[k] = 0;
      dec_pause_end[k] = 0;
      smp_pause_end[k] = 0;
      smp_hold_end[k] = 0;
      smp_hold_drawn[k] = 1'b0;
      lane_scratch_value[k] = '0;
      lane_cfg_value[k] = 1'b1;
    end
    merge_check.order = order;

    // Start both domains from reset
    #(1ns);
    $display("bench: run %s, seed %0d, core period %0.5f ns, ring period %0.3f ns", test_name, seed,
             period_ns, ring_period_ns);
    repeat (100) @(posedge core_clk);
    fork
      begin
        @(negedge core_clk);
        core_rst_request_n = 1'b1;
      end
      begin
        @(negedge ring_clk);
        ring_rst_request_n = 1'b1;
      end
    join
    wait_core_ready();

    if (seed_list.size() > 1 && seed_list.size() != test_list.size()) begin
      fail($sformatf("%0d tests but %0d seeds", test_list.size(), seed_list.size()));
      finish_run();
    end
    foreach (test_list[n]) begin
      if (seed_list.size() > 1) begin
        seed = seed_list[n];
        void'($urandom(seed));
      end
      $display("bench: test %s, seed %0d, cycle %0d", test_list[n], seed, cycle);
      case (test_list[n])
        "workload": test_workload();
        "latency": test_latency();
        "long_rows": test_long_rows();
        "pictures": test_pictures();
        "backpressure": test_backpressure();
        "malformed": test_malformed();
        "late_tile": test_late_tile();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "both_resets": test_both_resets();
        "registers": test_registers();
        "restart_skew": test_restart_skew();
        "tile_switch": test_tile_switch();
        "reset_ports": test_reset_ports();
        "row_parity": test_row_parity();
        default: fail($sformatf("unknown test %s", test_list[n]));
      endcase
    end
    finish_run();
  end

endmodule
