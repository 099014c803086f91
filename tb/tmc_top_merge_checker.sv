// Merged record checker

module tmc_top_merge_checker (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  int unsigned  cycle,
  input  logic         mrg_tvalid,
  input  logic         mrg_tready,
  input  logic         mrg_tlast,
  input  logic [511:0] mrg_tdata
);

  import tmc_pkg::*;
  import tmc_ref_pkg::*;
  import tmc_top_order_pkg::*;

  localparam int RESET_GRACE = 2;
  localparam int LATENCY_LIMIT = 12;

  merge_order  order;
  bit          trace;
  int unsigned detail_left;
  int unsigned detail_total;

  int unsigned errors;
  int unsigned records;
  int unsigned records_since_reset;
  logic [4:0]  error_tiles;
  int unsigned measured;
  int unsigned measured_tile[LANES];
  int          latency_at[int];
  int          worst_latency;
  int          worst_plain_latency;
  int          switches_measured[LANES];
  int          switches_waiting[LANES];
  int          worst_switch[LANES];
  bit          any_record;

  record_t     received;
  merged_t     current;
  bit          current_known;
  int unsigned beat_index;
  int unsigned previous_end;
  int unsigned ready_low_cycle;
  bit          check_gaps;
  int unsigned reset_age;
  bit          hold_armed;
  logic         previous_valid;
  logic         previous_ready;
  logic         previous_last;
  logic [511:0] previous_data;

  initial begin
    errors = 0;
    detail_total = 0;
    trace = $test$plusargs("trace_records");
    records = 0;
    records_since_reset = 0;
    error_tiles = '0;
    current_known = 1'b0;
    measured = 0;
    measured_tile = '{default: 0};
    worst_latency = -1;
    worst_plain_latency = -1;
    switches_measured = '{default: 0};
    switches_waiting = '{default: 0};
    worst_switch = '{default: -1};
    any_record = 1'b0;
    beat_index = 0;
    previous_end = 0;
    ready_low_cycle = 0;
    check_gaps = 1'b0;
    reset_age = 0;
    hold_armed = 1'b0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 60) begin
      $display("ERROR merge: %s (cycle %0d)", text, cycle);
    end
  endfunction

  // Drop everything in flight, as a core reset does
  function automatic void flush();
    beat_index = 0;
    current_known = 1'b0;
    records_since_reset = 0;
    error_tiles = '0;
  endfunction

  // Build the key of a CTU position for the latency table
  function automatic int position_key(input int pic_num, input int ctu_x, input int ctu_y);
    return (pic_num % 256) | (ctu_x << 8) | (ctu_y << 16);
  endfunction

  // Tell whether a record is partly received
  function automatic bit busy();
    return beat_index != 0;
  endfunction

  function automatic string position(input logic [255:0] word);
    return $sformatf("pic %0d ctu (%0d,%0d) tile %0d", word[7:0], word[15:8], word[23:16], word[67:66]);
  endfunction

  // Compare one field
  // Only the first few differing fields of each record and of the run are printed.
  function automatic int compare_field(input string where, input string name, input logic [63:0] got,
                                       input logic [63:0] want);
    if (got === want) begin
      return 0;
    end
    if (detail_left != 0 && detail_total < 300) begin
      $display("ERROR merge: %s: field %s expected %0d got %0d", where, name, want, got);
      detail_left--;
      detail_total++;
    end
    return 1;
  endfunction

  // Compare a whole record field by field
  function automatic void compare_record(input record_t got_flat, input record_t want_flat);
    logic [7:0][255:0] got;
    logic [7:0][255:0] want;
    string where;
    int    differences;
    int    unit;
    int    row;
    logic [1023:0] got_bs;
    logic [1023:0] want_bs;
    logic [511:0]  got_cbf;
    logic [511:0]  want_cbf;

    got = got_flat;
    want = want_flat;
    if (got === want) begin
      return;
    end
    where = $sformatf("record %s", position(want[0]));
    differences = 0;
    detail_left = 6;

    // Word 0
    differences += compare_field(where, "pic_num", got[0][7:0], want[0][7:0]);
    differences += compare_field(where, "ctu_x", got[0][15:8], want[0][15:8]);
    differences += compare_field(where, "ctu_y", got[0][23:16], want[0][23:16]);
    differences += compare_field(where, "tile_col", got[0][27:24], want[0][27:24]);
    differences += compare_field(where, "tile_cols_m1", got[0][31:28], want[0][31:28]);
    differences += compare_field(where, "width8", got[0][35:32], want[0][35:32]);
    differences += compare_field(where, "height8", got[0][39:36], want[0][39:36]);
    differences += compare_field(where, "qp", got[0][45:40], want[0][45:40]);
    differences += compare_field(where, "pic_start", got[0][46], want[0][46]);
    differences += compare_field(where, "header bit 47", got[0][47], want[0][47]);
    differences += compare_field(where, "pic_rows_m1", got[0][55:48], want[0][55:48]);
    differences += compare_field(where, "header bits 63:56", got[0][63:56], want[0][63:56]);
    differences += compare_field(where, "error", got[0][64], want[0][64]);
    differences += compare_field(where, "substitute", got[0][65], want[0][65]);
    differences += compare_field(where, "tile", got[0][67:66], want[0][67:66]);
    differences += compare_field(where, "cause", got[0][71:68], want[0][71:68]);
    differences += compare_field(where, "word 0 bits 127:72", got[0][127:72], want[0][127:72]);
    for (row = 0; row < 16; row++) begin
      differences += compare_field(where, $sformatf("cross_bs row %0d luma", row),
                                   got[0][128 + 4 * row +: 2], want[0][128 + 4 * row +: 2]);
      differences += compare_field(where, $sformatf("cross_bs row %0d chroma", row),
                                   got[0][130 + 4 * row +: 2], want[0][130 + 4 * row +: 2]);
    end
    differences += compare_field(where, "word 0 bits 255:192", got[0][255:192], want[0][255:192]);

    // In-tile strengths
    got_bs = {got[4], got[3], got[2], got[1]};
    want_bs = {want[4], want[3], want[2], want[1]};
    for (unit = 0; unit < 256; unit++) begin
      if (got_bs[4 * unit +: 4] !== want_bs[4 * unit +: 4]) begin
        differences += compare_field(where, $sformatf("tile_bs unit (%0d,%0d) bs_left", unit % 16, unit / 16),
                                     got_bs[4 * unit +: 2], want_bs[4 * unit +: 2]);
        differences += compare_field(where, $sformatf("tile_bs unit (%0d,%0d) bs_top", unit % 16, unit / 16),
                                     got_bs[4 * unit + 2 +: 2], want_bs[4 * unit + 2 +: 2]);
      end
    end

    // Intra and coded maps
    for (unit = 0; unit < 256; unit++) begin
      if (got[5][unit] !== want[5][unit]) begin
        differences += compare_field(where, $sformatf("intra_map unit (%0d,%0d)", unit % 16, unit / 16),
                                     got[5][unit], want[5][unit]);
      end
    end
    got_cbf = {got[7], got[6]};
    want_cbf = {want[7], want[6]};
    for (unit = 0; unit < 256; unit++) begin
      if (got_cbf[2 * unit +: 2] !== want_cbf[2 * unit +: 2]) begin
        differences += compare_field(where, $sformatf("cbf_map unit (%0d,%0d)", unit % 16, unit / 16),
                                     got_cbf[2 * unit +: 2], want_cbf[2 * unit +: 2]);
      end
    end

    if (differences == 0) begin
      fail($sformatf("%s: unknown bits in the record", where));
    end else begin
      fail($sformatf("%s: %0d fields differ", where, differences));
    end
  endfunction

  // Open a record at its first beat
  function automatic void open_record();
    string       problem;
    int          start;
    int          latency;
    bit          switch_record;

    current_known = 1'b0;
    if (order == null) begin
      fail("record without a merge order");
      return;
    end
    if (!order.next(current, problem)) begin
      fail($sformatf("record left before the bench expected one: %s", problem));
      return;
    end
    current_known = 1'b1;

    // Measure the latency
    // The merge is busy until the cycle after the previous record's last beat, so the count
    // starts there if the record was complete earlier. A record that met mrg_tready low after it
    // was complete is left out, because the sink held it back.
    if (!current.timed) begin
      return;
    end
    start = current.complete;
    if (any_record && int'(previous_end) + 1 > start) begin
      start = int'(previous_end) + 1;
    end
    if (trace) begin
      $display("merge: record %s complete at %0d, previous record ended at %0d, first beat at %0d",
               position(current.record[255:0]), current.complete, previous_end, cycle);
    end
    if (int'(ready_low_cycle) >= current.complete) begin
      return;
    end
    latency = int'(cycle) - start;
    measured++;
    measured_tile[current.tile]++;
    latency_at[int'(current.record[23:0])] = latency;
    check_gaps = 1'b1;
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    switch_record = (current.record[27:24] == 0);
    if (!switch_record || current.tile == 0) begin
      if (latency > worst_plain_latency) begin
        worst_plain_latency = latency;
      end
    end
    if (switch_record) begin
      switches_measured[current.tile]++;
      if (start > current.complete) begin
        switches_waiting[current.tile]++;
      end
      if (latency > worst_switch[current.tile]) begin
        worst_switch[current.tile] = latency;
      end
    end
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("record %s left %0d cycles after cycle %0d (complete at %0d, previous record ended at %0d), limit %0d",
                     position(current.record[255:0]), latency, start, current.complete, previous_end,
                     LATENCY_LIMIT));
    end
  endfunction

  // Close a received record
  function automatic void close_record();
    records++;
    records_since_reset++;
    if (!current_known) begin
      fail($sformatf("unexpected record %s", position(received[255:0])));
      return;
    end
    compare_record(received, current.record);
    if (current.record[64]) begin
      error_tiles[current.tile] = 1'b1;
    end
    if (current.pic_mismatch) begin
      error_tiles[4] = 1'b1;
    end
    current_known = 1'b0;
  endfunction

  // Watch the merged stream
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_age++;
      if (reset_age > RESET_GRACE && mrg_tvalid !== 1'b0) begin
        fail($sformatf("mrg_tvalid is not low at edge n+%0d of a core reset", reset_age));
      end
      hold_armed = 1'b0;
      beat_index = 0;
      check_gaps = 1'b0;
      any_record = 1'b0;
      ready_low_cycle = cycle;
    end else begin
      reset_age = 0;
      if (mrg_tvalid !== 1'b0 && mrg_tvalid !== 1'b1) begin
        fail($sformatf("mrg_tvalid is %b", mrg_tvalid));
      end

      // Check the hold rules
      if (hold_armed) begin
        if (previous_valid === 1'b1 && previous_ready === 1'b0) begin
          if (mrg_tvalid !== 1'b1) begin
            fail("mrg_tvalid withdrawn before the beat was taken");
          end
          if (mrg_tdata !== previous_data || mrg_tlast !== previous_last) begin
            fail("mrg_tdata or mrg_tlast changed while the beat waited for mrg_tready");
          end
        end
        if (mrg_tvalid === 1'b0 && (mrg_tdata !== previous_data || mrg_tlast !== previous_last)) begin
          fail("mrg_tdata or mrg_tlast changed while mrg_tvalid is low");
        end
      end

      // Check the beat timing of measured records
      if (check_gaps && beat_index != 0 && mrg_tready === 1'b1 && mrg_tvalid !== 1'b1) begin
        fail($sformatf("gap after beat %0d of a record without contention", beat_index - 1));
        check_gaps = 1'b0;
      end

      // Take a beat
      if (mrg_tvalid === 1'b1 && mrg_tready === 1'b1) begin
        if (beat_index == 0) begin
          check_gaps = 1'b0;
          open_record();
        end
        received[512 * beat_index +: 512] = mrg_tdata;
        if (mrg_tlast !== (beat_index == 3)) begin
          fail($sformatf("mrg_tlast is %b on beat %0d", mrg_tlast, beat_index));
        end
        if (beat_index == 3) begin
          close_record();
          beat_index = 0;
          previous_end = cycle;
          any_record = 1'b1;
          check_gaps = 1'b0;
        end else begin
          beat_index++;
        end
      end
      if (mrg_tready !== 1'b1) begin
        ready_low_cycle = cycle;
      end
      previous_valid = mrg_tvalid;
      previous_ready = mrg_tready;
      previous_last = mrg_tlast;
      previous_data = mrg_tdata;
      hold_armed = 1'b1;
    end
  end

endmodule
