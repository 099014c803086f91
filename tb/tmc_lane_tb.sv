// Tile lane testbench

module tmc_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tmc_pkg::*;
  import tmc_ref_pkg::*;

  typedef struct packed {
    logic  last;
    word_t data;
  } beat_t;

  localparam int PACKET_BEATS = STAT_WORDS * 8;
  localparam int RESET_LENGTH = 64;
  localparam int READY_LIMIT = 16;
  localparam int RECORD_DELAY = 6;
  localparam int STATS_BACKLOG = 1;
  localparam int IDLE_LIMIT = 8000;
  localparam int ERROR_LIMIT = 40;

  // Lane register addresses
  localparam int LANE_STATUS = 0;
  localparam int LANE_ERR_CTUS = 1;
  localparam int LANE_CTUS = 2;
  localparam int LANE_CFG = 3;
  localparam int LANE_SCRATCH = 4;

  // Malformed CTU kinds
  localparam int BREAK_NONE = 0;
  localparam int BREAK_DUPLICATE_DECISION = 1;
  localparam int BREAK_DROP_DECISION = 2;
  localparam int BREAK_SHORT_SAMPLES = 3;
  localparam int BREAK_LONG_SAMPLES = 4;
  localparam int BREAK_POSITION = 5;
  localparam int BREAK_PIC_NUM = 6;
  localparam int BREAK_PAIRING = 7;
  localparam int BREAK_DECISION_COUNT = 8;
  localparam int BREAK_DROP_SAMPLES = 9;
  localparam int BREAK_DUPLICATE_SAMPLES = 10;
  localparam int BREAK_TRUNCATE = 11;
  localparam int BREAK_GEOMETRY = 12;
  localparam int BREAK_HEIGHT = 13;
  localparam int BREAK_ONE_SAMPLE = 14;
  localparam int BREAK_SAMPLE_PIC_NUM = 15;

  // Lane ports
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

  tmc_lane dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .dec_tvalid    (dec_tvalid),
    .dec_tready    (dec_tready),
    .dec_tlast     (dec_tlast),
    .dec_tdata     (dec_tdata),
    .smp_tvalid    (smp_tvalid),
    .smp_tready    (smp_tready),
    .smp_tlast     (smp_tlast),
    .smp_tdata     (smp_tdata),
    .rec_grant     (rec_grant),
    .rec_grant_row (rec_grant_row),
    .rec_valid     (rec_valid),
    .rec_last      (rec_last),
    .rec_data      (rec_data),
    .st_valid      (st_valid),
    .st_ready      (st_ready),
    .st_last       (st_last),
    .st_data       (st_data),
    .edgel_valid   (edgel_valid),
    .edgel_ready   (edgel_ready),
    .edgel_last    (edgel_last),
    .edgel_data    (edgel_data),
    .edger_valid   (edger_valid),
    .edger_ready   (edger_ready),
    .edger_last    (edger_last),
    .edger_data    (edger_data),
    .reg_in_valid  (reg_in_valid),
    .reg_in_data   (reg_in_data),
    .reg_out_valid (reg_out_valid),
    .reg_out_data  (reg_out_data)
  );

  // Run settings
  string       test_list;
  string       test_names[$];
  string       test_name;
  real         period_ns;
  int unsigned first_seed;
  int unsigned seed;
  int          max_cycles;
  int          errors;
  int          cycle;
  lane_model   model;

  // Stimulus and sink behaviour
  beat_t dec_queue[$];
  beat_t smp_queue[$];
  bit    dec_offer;
  bit    smp_offer;
  int    dec_gap_pct;
  int    smp_gap_pct;
  int    long_gap_pct;
  int    dec_gap_left;
  int    smp_gap_left;
  int    smp_gap_max;
  int    smp_gap_requests;
  int    st_ready_pct;
  int    edge_ready_pct;
  int    st_stall_until;
  int    edgel_stall_until;
  int    edger_stall_until;
  int    grant_stall_until;
  bit    grant_games;
  bit    late_start_flags;
  int    drop_beats_left;
  int    grant_delay_max;
  int    grant_delay_left;

  // Reset tracking
  int reset_edges;
  int release_edges;
  bit dec_ready_seen;
  bit smp_ready_seen;

  // Input transfers
  int last_transfer_cycle;
  int smp_ctu_starts[$];
  bit smp_in_ctu;
  int smp_ctu_beats;
  int smp_ctus_taken;
  int smp_beats_taken;
  int smp_stall_cycles;
  int smp_previous_transfer;
  int smp_widest_gap;
  int close_cycles[$];
  int close_backlogs[$];
  int packets_received;
  int records_mirrored;

  // Record port
  int      rec_beat;
  record_t rec_current;
  bit      rec_row_end;
  bit      rec_timed;
  bit      permission;
  int      permission_cycle;
  bit      row_parity;
  int      last_record_end;
  int      row_end_cycle;
  int      records_checked;
  int      exact_timings;

  // Statistics and edge ports
  int           st_beat;
  packet_t      st_collect;
  packet_t      st_received[$];
  int           packets_checked;
  int           edgel_beat;
  int           edger_beat;
  edge_column_t edgel_collect;
  edge_column_t edger_collect;
  edge_column_t edgel_received[$];
  edge_column_t edger_received[$];
  int           edgel_checked;
  int           edger_checked;

  // Previous output values for the hold checks
  logic         prev_checked;
  logic [255:0] prev_rec_data;
  logic         prev_rec_last;
  logic         prev_st_valid;
  logic         prev_st_ready;
  logic         prev_st_last;
  logic [31:0]  prev_st_data;
  logic         prev_edgel_valid;
  logic         prev_edgel_ready;
  logic         prev_edgel_last;
  logic [127:0] prev_edgel_data;
  logic         prev_edger_valid;
  logic         prev_edger_ready;
  logic         prev_edger_last;
  logic [127:0] prev_edger_data;
  logic [47:0]  prev_reg_out_data;

  // Register chain
  logic [47:0] reg_queue[$];
  int          reg_gap_pct;
  bit          reg_expect_valid;
  logic [47:0] reg_expect_data;
  int          reg_responses;
  bit          lane_cfg;
  logic [31:0] lane_scratch;

  // Coverage of the expected statistics
  bit alf_classes_seen[25];
  bit transposes_seen[4];
  bit eo_entries_seen[48];
  bit bands_seen[96];

  // Random numbers
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Split a comma-separated list of test names
  function automatic void split_list(string text, ref string names[$]);
    int start;
    names.delete();
    start = 0;
    for (int n = 0; n <= text.len(); n++) begin
      if (n == text.len() || text[n] == ",") begin
        names.push_back(text.substr(start, n - 1));
        start = n + 1;
      end
    end
  endfunction

  // Report a failure, printing the first few
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors == ERROR_LIMIT) begin
      $display("ERROR further errors are counted but not printed");
    end
  endfunction

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.73529;
    end
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Flush bench state when a reset hits
  function automatic void flush_state();
    model.reset();
    dec_queue.delete();
    smp_queue.delete();
    dec_offer = 1'b0;
    smp_offer = 1'b0;
    close_cycles.delete();
    close_backlogs.delete();
    packets_received = 0;
    records_mirrored = 0;
    smp_in_ctu = 1'b0;
    smp_ctu_beats = 0;
    smp_ctus_taken = 0;
    smp_beats_taken = 0;
    smp_gap_requests = 0;
    smp_previous_transfer = -1;
    smp_widest_gap = 0;
    rec_beat = 0;
    permission = 1'b0;
    row_parity = 1'b0;
    last_record_end = -1000;
    row_end_cycle = -1000;
    st_beat = 0;
    st_received.delete();
    edgel_beat = 0;
    edger_beat = 0;
    edgel_received.delete();
    edger_received.delete();
    reg_expect_valid = 1'b0;
    lane_cfg = 1'b1;
    lane_scratch = '0;
    dec_ready_seen = 1'b0;
    smp_ready_seen = 1'b0;
    drop_beats_left = 0;
  endfunction

  // Check the outputs while reset is low
  function automatic void observe_reset();
    reset_edges++;
    release_edges = 0;
    prev_checked = 1'b0;
    if (reset_edges == 1) begin
      flush_state();
    end
    if (reset_edges >= 3) begin
      if (dec_tready !== 1'b0 || smp_tready !== 1'b0) begin
        fail($sformatf("tready high during reset (dec %b, smp %b)", dec_tready, smp_tready));
      end
      if (rec_valid !== 1'b0 || st_valid !== 1'b0 || edgel_valid !== 1'b0 || edger_valid !== 1'b0) begin
        fail($sformatf("valid high during reset (rec %b, st %b, edgel %b, edger %b)",
                       rec_valid, st_valid, edgel_valid, edger_valid));
      end
    end
  endfunction

  // Check that no control output is unknown
  function automatic void check_known();
    if ($isunknown({dec_tready, smp_tready, rec_valid, rec_last, st_valid, st_last, edgel_valid,
                    edgel_last, edger_valid, edger_last, reg_out_valid})) begin
      fail($sformatf("unknown control output: dec_tready %b smp_tready %b rec %b/%b st %b/%b edgel %b/%b edger %b/%b reg %b",
                     dec_tready, smp_tready, rec_valid, rec_last, st_valid, st_last, edgel_valid,
                     edgel_last, edger_valid, edger_last, reg_out_valid));
    end
  endfunction

  // Mirror the records that the model has closed
  function automatic void mirror_records();
    while (records_mirrored < model.records_made) begin
      close_cycles.push_back(cycle);
      close_backlogs.push_back(records_mirrored - packets_received);
      records_mirrored++;
    end
  endfunction

  // Take the input beats that the lane accepted
  function automatic void take_inputs();
    beat_t beat;
    if (dec_tvalid && dec_tready) begin
      beat = dec_queue.pop_front();
      dec_offer = 1'b0;
      last_transfer_cycle = cycle;
      model.push_decision(beat.data, beat.last);
      mirror_records();
    end
    if (smp_tvalid && !smp_tready) begin
      smp_stall_cycles++;
    end
    if (smp_tvalid && smp_tready) begin
      beat = smp_queue.pop_front();
      smp_offer = 1'b0;
      last_transfer_cycle = cycle;
      if (!smp_in_ctu) begin
        smp_ctu_starts.push_back(cycle);
      end

      // Dropped beats offered without gaps must be taken in consecutive cycles
      if (drop_beats_left > 0) begin
        if (smp_previous_transfer >= 0 && cycle - smp_previous_transfer != 1) begin
          fail($sformatf("dropped sample beat taken %0d cycles after the one before it, expected 1",
                         cycle - smp_previous_transfer));
        end
        drop_beats_left--;
      end
      if (smp_ctu_starts.size() >= 2 && smp_previous_transfer >= 0 &&
          cycle - smp_previous_transfer > smp_widest_gap) begin
        smp_widest_gap = cycle - smp_previous_transfer;
      end
      smp_previous_transfer = cycle;
      smp_in_ctu = !beat.last;
      smp_ctu_beats = beat.last ? 0 : smp_ctu_beats + 1;
      smp_ctus_taken += beat.last;
      smp_beats_taken++;

      // Draw the idle cycles ahead of the next sample beat
      if (smp_gap_requests > 0) begin
        smp_gap_left = smp_gap_max + 1;
        smp_gap_requests--;
      end else if (smp_gap_max > 0 && chance(30)) begin
        smp_gap_left = pick(2, smp_gap_max + 1);
      end
      model.push_sample(beat.data, beat.last);
      mirror_records();
    end
  endfunction

  // Check tready after the end of a reset
  function automatic void check_ready_after_reset();
    if (dec_tready === 1'b1) begin
      dec_ready_seen = 1'b1;
    end
    if (smp_tready === 1'b1) begin
      smp_ready_seen = 1'b1;
    end
    if (release_edges == READY_LIMIT + 1 && (!dec_ready_seen || !smp_ready_seen)) begin
      fail($sformatf("tready still low %0d cycles after reset (dec seen %b, smp seen %b)",
                     READY_LIMIT, dec_ready_seen, smp_ready_seen));
    end
  endfunction

  // Describe a difference in one record word
  function automatic string record_difference(int w, word_t expected, word_t got);
    string text;
    int u;
    if (w == 0) begin
      text = "";
      if (expected[63:0] !== got[63:0]) begin
        text = {text, $sformatf(" header %h/%h", expected[63:0], got[63:0])};
      end
      if (expected[71:64] !== got[71:64]) begin
        text = {text, $sformatf(" error %b/%b substitute %b/%b tile %0d/%0d cause %b/%b",
                                expected[64], got[64], expected[65], got[65], expected[67:66],
                                got[67:66], expected[71:68], got[71:68])};
      end
      if (expected[255:72] !== got[255:72]) begin
        text = {text, $sformatf(" cross_bs %h/%h reserved %h/%h", expected[191:128], got[191:128],
                                {expected[255:192], expected[127:72]}, {got[255:192], got[127:72]})};
      end
      return text;
    end
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      if (expected[bit_index] !== got[bit_index]) begin
        if (w <= 4) begin
          u = (256 * (w - 1) + bit_index) / 4;
          return $sformatf(" tile_bs unit %0d (ux %0d, uy %0d) %b/%b", u, u % 16, u / 16,
                           expected[4 * (bit_index / 4) +: 4], got[4 * (bit_index / 4) +: 4]);
        end
        if (w == 5) begin
          return $sformatf(" intra_map unit %0d %b/%b", bit_index, expected[bit_index], got[bit_index]);
        end
        u = (256 * (w - 6) + bit_index) / 2;
        return $sformatf(" cbf_map unit %0d (ux %0d, uy %0d) %b/%b", u, u % 16, u / 16,
                         expected[2 * (bit_index / 2) +: 2], got[2 * (bit_index / 2) +: 2]);
      end
    end
    return "";
  endfunction

  // Describe where two statistics packets differ
  function automatic string packet_difference(packet_t expected, packet_t got);
    string text;
    int shown;
    int c;
    text = "";
    shown = 0;
    if (expected[255:0] !== got[255:0]) begin
      text = $sformatf(" word 0 header %h/%h flags %h/%h rest %h/%h", expected[63:0], got[63:0],
                       expected[71:64], got[71:64], expected[255:72], got[255:72]);
      shown++;
    end
    for (int e = 0; e < 144 && shown < 4; e++) begin
      if (expected[SAO_FIELD_BASE + 48*e +: 48] !== got[SAO_FIELD_BASE + 48*e +: 48]) begin
        if (e < 48) begin
          c = e / 16;
          text = {text, $sformatf(" | EO comp %0d class %0d cat %0d", c, (e % 16) / 4, e % 4 + 1)};
        end else begin
          c = (e - 48) / 32;
          text = {text, $sformatf(" | BO comp %0d band %0d", c, (e - 48) % 32)};
        end
        text = {text, $sformatf(" sum %0d/%0d count %0d/%0d",
                                $signed(expected[SAO_FIELD_BASE + 48*e +: 32]),
                                $signed(got[SAO_FIELD_BASE + 48*e +: 32]),
                                expected[SAO_FIELD_BASE + 48*e + 32 +: 16],
                                got[SAO_FIELD_BASE + 48*e + 32 +: 16])};
        shown++;
      end
    end
    for (int b = 0; b < 256 && shown < 4; b++) begin
      if (expected[ALF_FIELD_BASE + 7*b +: 7] !== got[ALF_FIELD_BASE + 7*b +: 7]) begin
        text = {text, $sformatf(" | ALF block (%0d, %0d) class %0d/%0d transpose %0d/%0d", b % 16, b / 16,
                                expected[ALF_FIELD_BASE + 7*b +: 5], got[ALF_FIELD_BASE + 7*b +: 5],
                                expected[ALF_FIELD_BASE + 7*b + 5 +: 2], got[ALF_FIELD_BASE + 7*b + 5 +: 2])};
        shown++;
      end
    end
    return text;
  endfunction

  // Describe where two edge columns differ
  function automatic string column_difference(edge_column_t expected, edge_column_t got);
    edge_entry_t e;
    edge_entry_t g;
    for (int r = 0; r < UNITS_PER_ROW; r++) begin
      e = edge_entry(expected, r);
      g = edge_entry(got, r);
      if (e !== g) begin
        return $sformatf(" entry %0d: valid %b/%b ctu_y %0d/%0d pic_num %0d/%0d modes %h/%h rest %h/%h", r,
                         e[82], g[82], e[90:83], g[90:83], e[98:91], g[98:91], e[81:0], g[81:0],
                         e[127:99], g[127:99]);
      end
    end
    return "";
  endfunction

  // Note which classes and categories a packet exercises
  function automatic void note_coverage(packet_t packet);
    if (packet[64]) begin
      return;
    end
    for (int b = 0; b < 256; b++) begin
      alf_classes_seen[packet[ALF_FIELD_BASE + 7*b +: 5] % 25] = 1'b1;
      transposes_seen[packet[ALF_FIELD_BASE + 7*b + 5 +: 2]] = 1'b1;
    end
    for (int e = 0; e < 144; e++) begin
      if (packet[SAO_FIELD_BASE + 48*e + 32 +: 16] != 0) begin
        if (e < 48) begin
          eo_entries_seen[e] = 1'b1;
        end else begin
          bands_seen[e - 48] = 1'b1;
        end
      end
    end
  endfunction

  // Check the record port
  function automatic void check_records();
    header_t header;
    int close;
    int backlog;
    if (rec_valid === 1'b1) begin
      if (rec_beat == 0) begin
        if (model.records.size() == 0) begin
          fail("record beat with no closed CTU waiting");
          rec_current = '0;
          rec_timed = 1'b0;
          close = cycle;
          backlog = 0;
        end else begin
          rec_current = model.records.pop_front();
          rec_timed = model.record_timed.pop_front();
          close = close_cycles.pop_front();
          backlog = close_backlogs.pop_front();
        end
        header = rec_current[63:0];
        if (!permission) begin
          fail($sformatf("record (ctu_x %0d, ctu_y %0d) sent without a permission", header.ctu_x, header.ctu_y));
        end
        permission = 1'b0;

        // Check the fixed delay after the later last input beat
        // Substitutes, and positions ended by an early picture start, have no last input beats.
        // Earlier statistics packets still queued at the st port can hold a record back, so the
        // exact delay is judged only while at most one of them is still leaving.
        if (rec_timed) begin
          if (cycle < close + RECORD_DELAY) begin
            fail($sformatf("record (ctu_x %0d, ctu_y %0d) left %0d cycles after its last input beat, expected %0d (backlog %0d)",
                           header.ctu_x, header.ctu_y, cycle - close, RECORD_DELAY, backlog));
          end else if (permission_cycle <= close && last_record_end <= close + RECORD_DELAY - 1 &&
                     backlog <= STATS_BACKLOG) begin
            exact_timings++;
            if (cycle != close + RECORD_DELAY) begin
              fail($sformatf("record (ctu_x %0d, ctu_y %0d) left %0d cycles after its last input beat, expected %0d (backlog %0d)",
                             header.ctu_x, header.ctu_y, cycle - close, RECORD_DELAY, backlog));
            end
          end
        end
        rec_row_end = (header.tile_col == header.tile_cols_m1);
        if (rec_current[64]) begin
          $display("cycle %0d: record (ctu_x %0d, ctu_y %0d, pic %0d) expected with error, cause %b, substitute %b",
                   cycle, header.ctu_x, header.ctu_y, header.pic_num, rec_current[71:68], rec_current[65]);
        end
      end
      if (rec_data !== record_word(rec_current, rec_beat)) begin
        header = rec_current[63:0];
        fail($sformatf("record (ctu_x %0d, ctu_y %0d) word %0d expected/got:%s", header.ctu_x, header.ctu_y,
                       rec_beat, record_difference(rec_beat, record_word(rec_current, rec_beat), rec_data)));
      end
      if (rec_last !== (rec_beat == 7)) begin
        fail($sformatf("rec_last %b on record word %0d", rec_last, rec_beat));
      end
      rec_beat++;
      if (rec_beat == RECORD_WORDS) begin
        rec_beat = 0;
        records_checked++;
        last_record_end = cycle;
        if (rec_row_end) begin
          row_parity = !row_parity;
          row_end_cycle = cycle;
        end
      end
    end else begin
      if (rec_beat != 0) begin
        fail($sformatf("record interrupted after %0d words", rec_beat));
        rec_beat = 0;
      end
      if (prev_checked && (rec_data !== prev_rec_data || rec_last !== prev_rec_last)) begin
        fail("rec_data or rec_last changed while rec_valid was low");
      end
    end

    // Take a grant pulse
    if (rec_grant && rec_grant_row == row_parity && !permission) begin
      permission = 1'b1;
      permission_cycle = cycle;
    end
  endfunction

  // Check the statistics port
  function automatic void check_statistics();
    if (prev_checked && prev_st_valid && !prev_st_ready &&
        (st_valid !== 1'b1 || st_data !== prev_st_data || st_last !== prev_st_last)) begin
      fail("statistics beat withdrawn or changed while st_ready was low");
    end
    if (prev_checked && st_valid !== 1'b1 && (st_data !== prev_st_data || st_last !== prev_st_last)) begin
      fail("st_data or st_last changed while st_valid was low");
    end
    if (st_valid === 1'b1 && st_ready) begin
      st_collect[32*st_beat +: 32] = st_data;
      if (st_last !== (st_beat == PACKET_BEATS - 1)) begin
        fail($sformatf("st_last %b on statistics beat %0d", st_last, st_beat));
      end
      st_beat++;
      if (st_last === 1'b1 || st_beat == PACKET_BEATS) begin
        st_received.push_back(st_collect);
        packets_received++;
        st_collect = '0;
        st_beat = 0;
      end
    end
  endfunction

  // Check one edge column port
  function automatic void check_edge_port(string name, logic valid, logic ready, logic last,
                                          logic [127:0] data, logic prev_valid, logic prev_ready,
                                          logic prev_last, logic [127:0] prev_data, ref int beat,
                                          ref edge_column_t collect, ref edge_column_t received[$]);
    if (prev_checked && prev_valid && !prev_ready &&
        (valid !== 1'b1 || data !== prev_data || last !== prev_last)) begin
      fail($sformatf("%s entry withdrawn or changed while ready was low", name));
    end
    if (prev_checked && valid !== 1'b1 && (data !== prev_data || last !== prev_last)) begin
      fail($sformatf("%s data or last changed while valid was low", name));
    end
    if (valid === 1'b1 && ready) begin
      collect[128*beat +: 128] = data;
      if (last !== (beat == UNITS_PER_ROW - 1)) begin
        fail($sformatf("%s last %b on entry %0d", name, last, beat));
      end
      beat++;
      if (last === 1'b1 || beat == UNITS_PER_ROW) begin
        received.push_back(collect);
        collect = '0;
        beat = 0;
      end
    end
  endfunction

  // Compare received packets and columns with the model in order
  function automatic void compare_outputs();
    packet_t expected_packet;
    packet_t got_packet;
    edge_column_t expected_column;
    edge_column_t got_column;
    header_t header;
    while (st_received.size() > 0 && model.packets.size() > 0) begin
      expected_packet = model.packets.pop_front();
      got_packet = st_received.pop_front();
      header = expected_packet[63:0];
      note_coverage(expected_packet);
      if (got_packet !== expected_packet) begin
        fail($sformatf("packet (ctu_x %0d, ctu_y %0d, pic %0d) expected/got:%s", header.ctu_x, header.ctu_y,
                       header.pic_num, packet_difference(expected_packet, got_packet)));
      end
      packets_checked++;
    end
    while (edgel_received.size() > 0 && model.left_columns.size() > 0) begin
      expected_column = model.left_columns.pop_front();
      got_column = edgel_received.pop_front();
      if (got_column !== expected_column) begin
        fail($sformatf("left column %0d expected/got:%s", edgel_checked,
                       column_difference(expected_column, got_column)));
      end
      edgel_checked++;
    end
    while (edger_received.size() > 0 && model.right_columns.size() > 0) begin
      expected_column = model.right_columns.pop_front();
      got_column = edger_received.pop_front();
      if (got_column !== expected_column) begin
        fail($sformatf("right column %0d expected/got:%s", edger_checked,
                       column_difference(expected_column, got_column)));
      end
      edger_checked++;
    end
  endfunction

  // Read a lane register as the bench expects it
  function automatic logic [31:0] register_value(int address);
    case (address)
      LANE_STATUS: return {28'b0, model.status_bits};
      LANE_ERR_CTUS: return {16'b0, model.error_ctus};
      LANE_CTUS: return model.ctus;
      LANE_CFG: return {31'b0, lane_cfg};
      LANE_SCRATCH: return lane_scratch;
      default: return '0;
    endcase
  endfunction

  // Apply one chain message as the lane should
  function automatic logic [47:0] chain_step(logic [47:0] message);
    logic [47:0] result;
    int address;
    result = message;
    address = int'(message[39:32]);
    if (!message[43] && message[42:41] == 2'd0) begin
      result[43] = 1'b1;
      if (!message[40]) begin
        result[31:0] = register_value(address);
      end else begin
        case (address)
          LANE_STATUS: model.status_bits &= ~message[3:0];
          LANE_CFG: lane_cfg = message[0];
          LANE_SCRATCH: lane_scratch = message[31:0];
          default: ;
        endcase
      end
    end else if (!message[43]) begin
      result[42:41] = message[42:41] - 2'd1;
    end
    return result;
  endfunction

  // Check the register chain output
  function automatic void check_chain();
    if (reg_expect_valid) begin
      if (reg_out_valid !== 1'b1) begin
        fail($sformatf("chain message %h not passed on after one cycle", reg_expect_data));
      end else if (reg_out_data !== reg_expect_data) begin
        fail($sformatf("chain message expected %h got %h", reg_expect_data, reg_out_data));
      end
      reg_responses++;
    end else begin
      if (reg_out_valid !== 1'b0) begin
        fail("reg_out_valid high with no message");
      end
      if (prev_checked && reg_out_data !== prev_reg_out_data) begin
        fail("reg_out_data changed while reg_out_valid was low");
      end
    end
    reg_expect_valid = (reg_in_valid === 1'b1);
    if (reg_expect_valid) begin
      reg_expect_data = chain_step(reg_in_data);
    end
  endfunction

  // Keep this cycle's outputs for the hold checks
  function automatic void save_outputs();
    prev_checked = 1'b1;
    prev_rec_data = rec_data;
    prev_rec_last = rec_last;
    prev_st_valid = st_valid;
    prev_st_ready = st_ready;
    prev_st_last = st_last;
    prev_st_data = st_data;
    prev_edgel_valid = edgel_valid;
    prev_edgel_ready = edgel_ready;
    prev_edgel_last = edgel_last;
    prev_edgel_data = edgel_data;
    prev_edger_valid = edger_valid;
    prev_edger_ready = edger_ready;
    prev_edger_last = edger_last;
    prev_edger_data = edger_data;
    prev_reg_out_data = reg_out_data;
  endfunction

  // Check every output after reset
  function automatic void observe_running();
    release_edges++;
    reset_edges = 0;
    check_known();
    check_ready_after_reset();
    take_inputs();
    check_records();
    check_statistics();
    check_edge_port("edgel", edgel_valid, edgel_ready, edgel_last, edgel_data, prev_edgel_valid,
                    prev_edgel_ready, prev_edgel_last, prev_edgel_data, edgel_beat, edgel_collect,
                    edgel_received);
    check_edge_port("edger", edger_valid, edger_ready, edger_last, edger_data, prev_edger_valid,
                    prev_edger_ready, prev_edger_last, prev_edger_data, edger_beat, edger_collect,
                    edger_received);
    check_chain();
    compare_outputs();
    save_outputs();
  endfunction

  // Drive the two input streams
  task automatic drive_streams();
    bit running;
    running = (core_rst_n === 1'b1);

    // Decisions
    if (!dec_offer) begin
      if (dec_gap_left > 0) begin
        dec_gap_left--;
      end else if (running && chance(long_gap_pct)) begin
        dec_gap_left = pick(50, 400);
      end
      if (dec_queue.size() > 0 && dec_gap_left == 0 && (!running || !chance(dec_gap_pct)) &&
          (running || reset_edges >= 2)) begin
        dec_offer = 1'b1;
        dec_tvalid <= 1'b1;
        dec_tdata <= dec_queue[0].data;
        dec_tlast <= dec_queue[0].last;
      end else begin
        dec_tvalid <= 1'b0;
        dec_tdata <= {8{next_random()}};
        dec_tlast <= next_random() % 2;
      end
    end

    // Samples
    if (!smp_offer) begin
      if (smp_gap_left > 0) begin
        smp_gap_left--;
      end else if (running && chance(long_gap_pct)) begin
        smp_gap_left = pick(50, 400);
      end
      if (smp_queue.size() > 0 && smp_gap_left == 0 && (!running || !chance(smp_gap_pct)) &&
          (running || reset_edges >= 2)) begin
        smp_offer = 1'b1;
        smp_tvalid <= 1'b1;
        smp_tdata <= smp_queue[0].data;
        smp_tlast <= smp_queue[0].last;
      end else begin
        smp_tvalid <= 1'b0;
        smp_tdata <= {8{next_random()}};
        smp_tlast <= next_random() % 2;
      end
    end
  endtask

  // Drive the ready inputs of the output ports
  task automatic drive_sinks();
    st_ready <= (cycle >= st_stall_until) && chance(st_ready_pct);
    edgel_ready <= (cycle >= edgel_stall_until) && chance(edge_ready_pct);
    edger_ready <= (cycle >= edger_stall_until) && chance(edge_ready_pct);
  endtask

  // Drive the record grant
  task automatic drive_grant();
    bit pulse;
    bit row;
    pulse = 1'b0;
    row = row_parity;
    if (core_rst_n === 1'b1 && !permission && cycle >= grant_stall_until &&
        !(rec_beat != 0 && rec_row_end)) begin
      if (grant_delay_left > 0) begin
        grant_delay_left--;
      end else begin
        pulse = 1'b1;
        grant_delay_left = (grant_delay_max > 0) ? pick(0, grant_delay_max) : 0;
      end
    end
    if (grant_games && core_rst_n === 1'b1 && !pulse) begin
      // Old-parity pulses just after a row ends must be ignored
      if (cycle == row_end_cycle || cycle == row_end_cycle + 2) begin
        pulse = 1'b1;
        row = !row_parity;
      end else if (chance(3)) begin
        pulse = 1'b1;
        row = !row_parity;
      end
    end
    rec_grant <= pulse;
    rec_grant_row <= pulse ? row : next_random() % 2;
  endtask

  // Drive the register chain input
  task automatic drive_chain();
    if (core_rst_n === 1'b1 && reg_queue.size() > 0 && !chance(reg_gap_pct)) begin
      reg_in_valid <= 1'b1;
      reg_in_data <= reg_queue.pop_front();
    end else begin
      reg_in_valid <= 1'b0;
    end
  endtask

  // Bench clock edge
  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n !== 1'b1) begin
      observe_reset();
    end else begin
      observe_running();
    end
    drive_streams();
    drive_sinks();
    drive_grant();
    drive_chain();
    if (cycle >= max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      end_run();
    end
  end

  // Print the result and stop
  function automatic void end_run();
    $display("run %s: %0d cycles, %0d records (%0d with exact timing), %0d packets, %0d left and %0d right columns, %0d chain messages",
             test_list, cycle, records_checked, exact_timings, packets_checked, edgel_checked,
             edger_checked, reg_responses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Append the beats of one CTU to a stream
  function automatic void append_ctu(ref beat_t queue[$], ref word_t beats[$]);
    for (int n = 0; n < beats.size(); n++) begin
      queue.push_back({n == beats.size() - 1, beats[n]});
    end
  endfunction

  // Append a picture of one tile, with one CTU broken if asked
  function automatic void add_picture(picture_t picture, int tile, int broken = BREAK_NONE,
                                      int broken_col = 0, int broken_row = 0);
    word_t decision[$];
    word_t sample[$];
    word_t extra;
    int middle;
    for (int row = 0; row < picture_ctu_rows(picture); row++) begin
      for (int col = 0; col < int'(picture.tile_cols[tile]); col++) begin
        decision.delete();
        sample.delete();
        ctu_streams(picture, tile, col, row, decision, sample);

        // Set pic_start in the later sample beats too, where the lane must ignore it
        if (late_start_flags) begin
          for (int n = 1; n < sample.size(); n++) begin
            sample[n][SAMPLE_PIC_START_BIT] = 1'b1;
          end
        end
        if (broken == BREAK_TRUNCATE && row * int'(picture.tile_cols[tile]) + col >=
                                        broken_row * int'(picture.tile_cols[tile]) + broken_col) begin
          return;
        end
        if (col == broken_col && row == broken_row) begin
          middle = sample.size() / 2;
          case (broken)
            BREAK_DUPLICATE_DECISION: append_ctu(dec_queue, decision);
            BREAK_DROP_DECISION: decision.delete();
            BREAK_SHORT_SAMPLES: sample.delete(middle);
            BREAK_LONG_SAMPLES: begin
              extra = sample[middle];
              sample.insert(middle, extra);
            end
            BREAK_POSITION: decision[0][23:16] = decision[0][23:16] + 8'd1;
            BREAK_PIC_NUM: decision[0][7:0] = decision[0][7:0] + 8'd1;
            BREAK_PAIRING: sample[0][SAMPLE_PIC_START_BIT] = !sample[0][SAMPLE_PIC_START_BIT];
            BREAK_DECISION_COUNT: decision.delete(decision.size() - 1);
            BREAK_DROP_SAMPLES: sample.delete();
            BREAK_DUPLICATE_SAMPLES: append_ctu(smp_queue, sample);
            BREAK_GEOMETRY: decision[0][35:32] = 4'd0;
            BREAK_HEIGHT: decision[0][39:36] = 4'd9;
            BREAK_ONE_SAMPLE: sample = sample[0:0];
            BREAK_SAMPLE_PIC_NUM: sample[0][255:248] = decision[0][7:0] + 8'd127;
            default: ;
          endcase
        end
        append_ctu(dec_queue, decision);
        append_ctu(smp_queue, sample);
      end
    end
  endfunction

  // Queue a chain message
  function automatic void chain_message(int address, bit write, int hops, bit done, logic [31:0] data);
    reg_queue.push_back({4'b0, done, 2'(hops), write, 8'(address), data});
  endfunction

  // Wait for the chain to drain
  task automatic wait_chain();
    while (reg_queue.size() > 0 || reg_expect_valid || reg_in_valid) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
  endtask

  // Assert the reset, leaving room to queue the traffic that follows it
  task automatic begin_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (2) @(negedge core_clk);
  endtask

  task automatic end_reset();
    repeat (RESET_LENGTH - 2) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Check whether every queued beat has gone and every output has been checked
  function automatic bit drained();
    return dec_queue.size() == 0 && smp_queue.size() == 0 && model.records.size() == 0 &&
           model.packets.size() == 0 && model.left_columns.size() == 0 &&
           model.right_columns.size() == 0 && st_received.size() == 0 &&
           edgel_received.size() == 0 && edger_received.size() == 0 && rec_beat == 0 &&
           st_beat == 0 && edgel_beat == 0 && edger_beat == 0;
  endfunction

  // Wait until the lane has sent everything, failing if it stops
  // With keep_going set, a stall or a passed deadline fails the run but returns, so that the
  // next case can start from a core reset.
  task automatic wait_drained(string what, bit keep_going = 1'b0, int deadline = 0);
    int quiet;
    int last_seen;
    quiet = 0;
    last_seen = -1;
    while (!drained()) begin
      if (keep_going && deadline > 0 && cycle > deadline) begin
        fail($sformatf("%s: not drained by cycle %0d (%0d records, %0d packets still expected, %0d packets received unmatched)",
                       what, deadline, model.records.size(), model.packets.size(), st_received.size()));
        return;
      end
      @(negedge core_clk);
      if (records_checked + packets_checked + edgel_checked + edger_checked + dec_queue.size() +
          smp_queue.size() != last_seen) begin
        last_seen = records_checked + packets_checked + edgel_checked + edger_checked +
                    dec_queue.size() + smp_queue.size();
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet > IDLE_LIMIT) begin
        fail($sformatf("%s: no progress for %0d cycles (dec %0d and smp %0d beats queued, %0d records, %0d packets, %0d left and %0d right columns expected; %0d packets, %0d/%0d columns received)",
                       what, IDLE_LIMIT, dec_queue.size(), smp_queue.size(), model.records.size(),
                       model.packets.size(), model.left_columns.size(), model.right_columns.size(),
                       st_received.size(), edgel_received.size(), edger_received.size()));
        if (keep_going) begin
          return;
        end
        end_run();
      end
    end
    $display("cycle %0d: %s done, %0d records and %0d packets checked", cycle, what, records_checked,
             packets_checked);
  endtask

  // Read every lane register and check it against the model
  task automatic read_registers();
    for (int a = LANE_STATUS; a <= LANE_SCRATCH; a++) begin
      chain_message(a, 1'b0, 0, 1'b0, next_random());
    end
    wait_chain();
  endtask

  // Print which classes and categories the run exercised
  function automatic void print_coverage();
    int classes;
    int transposes;
    int eo;
    int bands;
    classes = 0;
    transposes = 0;
    eo = 0;
    bands = 0;
    foreach (alf_classes_seen[i]) classes += alf_classes_seen[i];
    foreach (transposes_seen[i]) transposes += transposes_seen[i];
    foreach (eo_entries_seen[i]) eo += eo_entries_seen[i];
    foreach (bands_seen[i]) bands += bands_seen[i];
    $display("coverage: ALF classes %0d/25, transposes %0d/4, EO entries %0d/48, bands %0d/96",
             classes, transposes, eo, bands);
  endfunction

  // Set the traffic shape
  function automatic void set_traffic(int gap_pct, int long_pct, int st_pct, int edge_pct, int delay_max);
    dec_gap_pct = gap_pct;
    smp_gap_pct = gap_pct;
    long_gap_pct = long_pct;
    st_ready_pct = st_pct;
    edge_ready_pct = edge_pct;
    grant_delay_max = delay_max;
  endfunction

  // Send pictures of one tile and check everything
  task automatic run_pictures(int width, int height, int tile, int count, logic [1:0] content);
    picture_t picture;
    begin_reset();
    for (int n = 0; n < count; n++) begin
      picture = new_picture(seed + n, width, height, 200 + n);
      picture.content = content;
      add_picture(picture, tile);
    end
    $display("%0d pictures %0dx%0d, tile %0d of %0d CTUs by %0d rows", count, width, height, tile,
             picture.tile_cols[tile], picture_ctu_rows(picture));
    end_reset();
    wait_drained("pictures");
  endtask

  // Sustained workload: full CTUs, no gaps, no back-pressure
  task automatic run_workload();
    picture_t picture;
    int ctu_cycles;
    int first;
    int last;
    set_traffic(0, 0, 100, 100, 0);
    picture = new_picture(seed, 1024, 192, 1);
    begin_reset();
    add_picture(picture, 1);
    end_reset();
    wait_drained("workload");
    first = 1;
    last = smp_ctu_starts.size() - 1;
    ctu_cycles = (smp_ctu_starts[last] - smp_ctu_starts[first]) / (last - first);
    $display("%0d CTUs, sample stalls %0d cycles, widest step between sample beats %0d cycles",
             smp_ctu_starts.size(), smp_stall_cycles, smp_widest_gap);
    if (smp_widest_gap > 8 / LUMA_PER_CYCLE) begin
      fail($sformatf("sample beats %0d cycles apart in the sustained run, expected %0d", smp_widest_gap,
                     8 / LUMA_PER_CYCLE));
    end
    $display("FIGURE ctu_cycles %0d", ctu_cycles);
    $display("FIGURE luma_per_cycle %0d", LUMA_PER_CYCLE);
    if (ctu_cycles * LUMA_PER_CYCLE > 4096) begin
      fail($sformatf("sustained rate %0d cycles a CTU, expected %0d", ctu_cycles, 4096 / LUMA_PER_CYCLE));
    end
  endtask

  // Queue a one-row picture of tile 1 with the next picture number
  function automatic void add_flat(picture_t picture, ref int pic_num, input int broken, input int broken_col);
    picture.pic_num = 8'(pic_num++);
    picture.seed = seed + 32'(pic_num);
    add_picture(picture, 1, broken, broken_col, 0);
  endfunction

  // Malformed CTUs, each followed by a clean picture start
  task automatic run_malformed();
    picture_t flat_picture;
    picture_t full_picture;
    int pic_num;
    set_traffic(10, 0, 100, 100, 4);
    pic_num = 250;
    begin_reset();
    flat_picture = new_picture(seed, 1024, 8, 0);
    full_picture = new_picture(seed + 1, 512, 72, 0);
    for (int kind = BREAK_NONE; kind <= BREAK_DECISION_COUNT; kind++) begin
      flat_picture.pic_num = 8'(pic_num++);
      flat_picture.seed = seed + 32'(kind);
      case (kind)
        BREAK_DUPLICATE_DECISION: add_picture(flat_picture, 1, kind, 1, 0);
        BREAK_DROP_DECISION: add_picture(flat_picture, 1, kind, 1, 0);
        BREAK_SHORT_SAMPLES: add_picture(flat_picture, 1, kind, 0, 0);
        BREAK_LONG_SAMPLES: add_picture(flat_picture, 1, kind, 3, 0);
        BREAK_POSITION: add_picture(flat_picture, 1, kind, 2, 0);
        BREAK_PIC_NUM: add_picture(flat_picture, 1, kind, 1, 0);
        BREAK_PAIRING: add_picture(flat_picture, 1, kind, 2, 0);
        BREAK_DECISION_COUNT: add_picture(flat_picture, 1, kind, 2, 0);
        default: add_picture(flat_picture, 1);
      endcase
    end
    full_picture.pic_num = 8'(pic_num++);
    add_picture(full_picture, 2, BREAK_SHORT_SAMPLES, 1, 0);
    full_picture.pic_num = 8'(pic_num++);
    add_picture(full_picture, 2, BREAK_LONG_SAMPLES, 0, 0);
    full_picture.pic_num = 8'(pic_num++);
    add_picture(full_picture, 2);
    flat_picture.pic_num = 8'(pic_num++);
    add_picture(flat_picture, 1);
    $display("queued %0d pictures with malformed CTUs (511- and 513-beat CTUs in the full-size ones)", pic_num - 250);

    // Lost and repeated last CTUs of a picture, in each stream
    add_flat(flat_picture, pic_num, BREAK_DROP_DECISION, 3);
    add_flat(flat_picture, pic_num, BREAK_NONE, 0);
    add_flat(flat_picture, pic_num, BREAK_DUPLICATE_DECISION, 3);
    add_flat(flat_picture, pic_num, BREAK_NONE, 0);
    add_flat(flat_picture, pic_num, BREAK_DROP_SAMPLES, 3);
    add_flat(flat_picture, pic_num, BREAK_NONE, 0);
    add_flat(flat_picture, pic_num, BREAK_DUPLICATE_SAMPLES, 3);
    add_flat(flat_picture, pic_num, BREAK_NONE, 0);

    // Picture numbers that jump ahead at a start, fall behind, and start early in mid-picture
    pic_num += 3;
    add_flat(flat_picture, pic_num, BREAK_NONE, 0);
    pic_num--;
    add_flat(flat_picture, pic_num, BREAK_NONE, 0);
    add_flat(flat_picture, pic_num, BREAK_NONE, 0);
    add_flat(flat_picture, pic_num, BREAK_TRUNCATE, 2);
    pic_num++;
    add_flat(flat_picture, pic_num, BREAK_NONE, 0);

    // The last decision CTU lost where the next picture skips one
    add_flat(flat_picture, pic_num, BREAK_DROP_DECISION, 3);
    pic_num++;
    add_flat(flat_picture, pic_num, BREAK_NONE, 0);

    // Headers with no valid width or too great a height, and a one-beat sample CTU
    add_flat(flat_picture, pic_num, BREAK_GEOMETRY, 1);
    add_flat(flat_picture, pic_num, BREAK_HEIGHT, 2);
    add_flat(flat_picture, pic_num, BREAK_ONE_SAMPLE, 0);
    add_flat(flat_picture, pic_num, BREAK_NONE, 0);
    $display("queued picture-boundary cases up to picture %0d", 8'(pic_num - 1));
    end_reset();
    wait_drained("malformed pictures");
  endtask

  // Long back-pressure on the record, statistics and edge ports
  task automatic run_backpressure();
    picture_t picture;
    int pending;
    set_traffic(5, 0, 100, 100, 0);
    picture = new_picture(seed, 200, 18 * 64, 3);
    grant_stall_until = 1 << 30;
    begin_reset();
    add_picture(picture, 3);
    end_reset();

    // Withhold grants until the lane stops taking input
    while (cycle - last_transfer_cycle < 400) begin
      @(negedge core_clk);
    end
    pending = model.records.size();
    $display("cycle %0d: input stopped with %0d records queued and no grant", cycle, pending);
    if (pending < QUEUE_RECORDS) begin
      fail($sformatf("lane stopped taking input with only %0d records queued", pending));
    end

    // Stall the statistics port, then the edge ports
    grant_stall_until = 0;
    st_stall_until = cycle + 1500;
    wait_drained("grants released, statistics stalled");
    picture = new_picture(seed + 1, 200, 6 * 64 + 16, 4);
    edgel_stall_until = cycle + 1200;
    edger_stall_until = cycle + 600;
    grant_stall_until = cycle + 800;
    add_picture(picture, 3);
    set_traffic(20, 1, 40, 40, 30);
    wait_drained("edge ports stalled");

    // Hold both edge ports long enough for more than eight one-CTU rows to finish
    picture = new_picture(seed + 2, 200, 13 * 64, 5);
    set_traffic(0, 0, 100, 100, 0);
    edgel_stall_until = cycle + 2200;
    edger_stall_until = cycle + 2600;
    add_picture(picture, 3);
    wait_drained("edge ports held over many rows");
  endtask

  // Core reset in mid-traffic at its minimum length
  task automatic run_reset();
    picture_t picture;
    set_traffic(10, 0, 80, 80, 10);
    picture = new_picture(seed, 512, 128, 10);
    begin_reset();
    add_picture(picture, 1);
    end_reset();
    chain_message(LANE_SCRATCH, 1'b1, 0, 1'b0, 32'hA5A5_0F0F);
    chain_message(LANE_CFG, 1'b1, 0, 1'b0, 32'h0);

    // Reset in the middle of the second CTU
    while (smp_ctu_starts.size() < 2) begin
      @(negedge core_clk);
    end
    repeat (pick(50, 300)) @(negedge core_clk);
    $display("cycle %0d: core reset in mid-CTU", cycle);
    begin_reset();
    picture = new_picture(seed + 1, 512, 128, 20);
    add_picture(picture, 1);
    end_reset();
    wait_drained("picture after the first reset");
    read_registers();

    // Reset while a statistics packet of the next picture is leaving
    picture = new_picture(seed + 2, 512, 128, 21);
    add_picture(picture, 1);
    while (!(st_valid === 1'b1 && st_beat > 100)) begin
      @(negedge core_clk);
    end
    $display("cycle %0d: core reset while a packet is leaving", cycle);
    begin_reset();
    picture = new_picture(seed + 3, 512, 128, 40);
    add_picture(picture, 1);
    end_reset();
    wait_drained("picture after the second reset");
  endtask

  // Register chain accesses with every hop count
  task automatic run_registers();
    picture_t picture;
    logic [31:0] value;
    set_traffic(10, 0, 90, 90, 5);
    reg_gap_pct = 40;
    begin_reset();
    end_reset();
    repeat (20) @(negedge core_clk);

    // Reset values, then writes to every register
    read_registers();
    for (int a = LANE_STATUS; a <= LANE_SCRATCH; a++) begin
      chain_message(a, 1'b1, 0, 1'b0, next_random());
    end
    read_registers();

    // Messages for other lanes and answered messages pass through
    for (int n = 0; n < 60; n++) begin
      chain_message(pick(0, 255), pick(0, 1), pick(1, 3), 1'b0, next_random());
      chain_message(pick(0, 255), pick(0, 1), pick(0, 3), 1'b1, next_random());
      if (n % 6 == 0) begin
        chain_message(pick(LANE_STATUS, LANE_SCRATCH), 1'b0, 0, 1'b0, next_random());
      end
    end
    reg_gap_pct = 0;
    chain_message(LANE_SCRATCH, 1'b1, 0, 1'b0, 32'h1234_5678);
    chain_message(LANE_SCRATCH, 1'b0, 0, 1'b0, 32'h0);
    chain_message(LANE_CFG, 1'b1, 0, 1'b0, 32'hFFFF_FFFE);
    chain_message(LANE_CFG, 1'b0, 0, 1'b0, 32'h0);
    wait_chain();
    reg_gap_pct = 30;

    // Traffic with malformed CTUs, scratch accesses on the way
    picture = new_picture(seed, 1024, 8, 7);
    add_picture(picture, 2, BREAK_SHORT_SAMPLES, 1, 0);
    picture.pic_num = 8;
    add_picture(picture, 2, BREAK_DECISION_COUNT, 2, 0);
    picture.pic_num = 9;
    add_picture(picture, 2);
    for (int n = 0; n < 40; n++) begin
      chain_message(LANE_SCRATCH, pick(0, 1), 0, 1'b0, next_random());
      chain_message(pick(0, 255), pick(0, 1), pick(1, 3), 1'b0, next_random());
    end
    wait_drained("traffic with malformed CTUs");
    read_registers();

    // Clear the status bits one at a time
    value = register_value(LANE_STATUS);
    $display("cycle %0d: LANE_STATUS %h, LANE_ERR_CTUS %0d, LANE_CTUS %0d", cycle, value,
             model.error_ctus, model.ctus);
    for (int b = 0; b < 4; b++) begin
      chain_message(LANE_STATUS, 1'b1, 0, 1'b0, 32'(1 << b));
      chain_message(LANE_STATUS, 1'b0, 0, 1'b0, 32'h0);
    end
    chain_message(LANE_CFG, 1'b1, 0, 1'b0, 32'h1);
    wait_chain();
    read_registers();
  endtask

  // Grant pulses that must be ignored, and late grants
  task automatic run_grants();
    picture_t picture;
    set_traffic(20, 0, 90, 90, 60);
    grant_games = 1'b1;
    begin_reset();
    for (int n = 0; n < 2; n++) begin
      picture = new_picture(seed + n, 768, 136, 60 + n);
      add_picture(picture, 2);
    end
    end_reset();
    wait_drained("pictures with late and stray grants");
  endtask

  // Land a LANE_CFG write in the gap after a lone sample beat, offset cycles after that beat
  // The beat has a full gap on each side, so that the classification clocks stop around it and
  // the write can land while a stage still holds the last step.
  task automatic land_in_gap(int ctu, bit value, int offset);
    int gap_start;
    smp_gap_requests = 2;
    while (smp_gap_requests > 0) begin
      @(negedge core_clk);
    end
    gap_start = cycle;
    repeat (offset - 2) @(negedge core_clk);
    chain_message(LANE_CFG, 1'b1, 0, 1'b0, {31'b0, value});
    repeat (2) @(negedge core_clk);
    $display("cycle %0d: CTU %0d beat %0d: LANE_CFG %0d -> %0d in idle cycle %0d of a %0d-cycle sample gap",
             cycle, ctu, smp_ctu_beats, !value, value, offset, smp_gap_max);
    if (smp_previous_transfer != gap_start) begin
      fail($sformatf("LANE_CFG write of CTU %0d missed its sample gap (beat at cycle %0d, gap from %0d)", ctu,
                     smp_previous_transfer, gap_start));
    end
  endtask

  // Wait for a number of sample beats
  task automatic wait_beats(int count);
    repeat (count) begin
      @(negedge core_clk);
      while (smp_previous_transfer != cycle) begin
        @(negedge core_clk);
      end
    end
  endtask

  // Land a LANE_CFG write between two beats of a gap-free stretch
  task automatic land_without_gap(int ctu, bit value);
    int gap_max;
    gap_max = smp_gap_max;
    smp_gap_max = 0;
    wait_beats(8);
    chain_message(LANE_CFG, 1'b1, 0, 1'b0, {31'b0, value});
    repeat (2) @(negedge core_clk);
    $display("cycle %0d: CTU %0d beat %0d: LANE_CFG %0d -> %0d between gap-free beats", cycle, ctu,
             smp_ctu_beats, !value, value);
    wait_beats(8);
    smp_gap_max = gap_max;
  endtask

  // Classification clock gating switched on and off in mid-CTU
  task automatic run_gating();
    picture_t picture;
    int first_cycle;
    int first_beats;
    set_traffic(10, 0, 100, 100, 0);
    smp_gap_pct = 0;
    smp_gap_max = 6;
    begin_reset();
    for (int n = 0; n < 2; n++) begin
      picture = new_picture(seed + n, 512, 128, 90 + n);
      add_picture(picture, 1);
    end
    end_reset();
    $display("2 pictures 512x128, tile 1 of 2 CTUs by 2 rows, sample gaps of up to %0d cycles", smp_gap_max);

    // CTUs 0, 4 and 6 switch gating off in gaps, at the first beat and five times more
    // The other CTUs switch it on in a gap, or change it once between gap-free beats.
    first_cycle = -1;
    first_beats = 0;
    for (int ctu = 0; ctu < 8; ctu++) begin
      if (ctu > 0) begin
        while (!(smp_ctus_taken == ctu - 1 && smp_ctu_beats == 511)) begin
          @(negedge core_clk);
        end
      end
      if (ctu == 1) begin
        first_cycle = cycle;
        first_beats = smp_beats_taken;
      end
      case (ctu)
        0, 4, 6: begin
          land_in_gap(ctu, 1'b0, 3 + ctu / 3);
          for (int offset = 2; offset <= smp_gap_max; offset++) begin
            wait_beats(pick(12, 30));
            land_in_gap(ctu, 1'b1, pick(2, smp_gap_max));
            wait_beats(pick(12, 30));
            land_in_gap(ctu, 1'b0, offset);
          end
        end
        2: begin
          wait_beats(pick(100, 400));
          land_without_gap(ctu, 1'b0);
        end
        3: begin
          wait_beats(pick(100, 400));
          land_without_gap(ctu, 1'b1);
        end
        default: begin
          wait_beats(pick(100, 400));
          land_in_gap(ctu, 1'b1, pick(2, smp_gap_max));
        end
      endcase
      if (smp_ctus_taken != ctu) begin
        fail($sformatf("sample CTU %0d ended before its LANE_CFG writes", ctu));
      end
    end
    $display("cycle %0d: sample beats in %0d%% of the cycles of CTUs 1 to 7", cycle,
             100 * (smp_beats_taken - first_beats) / (cycle - first_cycle));
    wait_drained("CTUs with LANE_CFG writes");
    read_registers();
  endtask

  // Queue a one-row picture of tile 1 with the given number
  function automatic void add_numbered(int width, int pic_num, int broken = BREAK_NONE);
    picture_t picture;
    picture = new_picture(seed + 32'(pic_num), width, 8, pic_num);
    add_picture(picture, 1, broken, 0, 0);
  endfunction

  // Picture starts 127, 128 and 129 pictures ahead of the previous one
  task automatic run_start_ahead();
    int first;
    max_cycles = cycle + 120000;
    set_traffic(5, 0, 100, 100, 2);

    // 128 ahead in both streams: malformed, and the next start must follow it
    first = pick(0, 255);
    begin_reset();
    add_numbered(512, first);
    add_numbered(512, first + 128);
    add_numbered(512, first + 129);
    $display("pictures %0d, %0d and %0d, two CTUs each", first, (first + 128) % 256, (first + 129) % 256);
    end_reset();
    wait_drained("start 128 ahead", 1'b1, cycle + 8000);
    read_registers();

    // First sample beat 128 ahead of the previous picture, decisions in step: a pairing fault
    first = pick(0, 255);
    begin_reset();
    add_numbered(512, first);
    add_numbered(512, first + 1, BREAK_SAMPLE_PIC_NUM);
    add_numbered(512, first + 2);
    add_numbered(512, first + 3);
    $display("pictures %0d to %0d, the first sample beat of %0d numbered %0d", first, (first + 3) % 256,
             (first + 1) % 256, (first + 128) % 256);
    end_reset();
    wait_drained("sample start 128 ahead", 1'b1, cycle + 8000);
    read_registers();

    // 129 ahead: malformed
    first = pick(0, 255);
    begin_reset();
    add_numbered(512, first);
    add_numbered(512, first + 129);
    add_numbered(512, first + 130);
    $display("pictures %0d, %0d and %0d", first, (first + 129) % 256, (first + 130) % 256);
    end_reset();
    wait_drained("start 129 ahead", 1'b1, cycle + 8000);
    read_registers();

    // 127 ahead: a jump over 126 pictures of one CTU
    first = pick(0, 255);
    begin_reset();
    add_numbered(256, first);
    add_numbered(256, first + 127);
    add_numbered(256, first + 128);
    $display("pictures %0d, %0d and %0d, one CTU each", first, (first + 127) % 256, (first + 128) % 256);
    end_reset();
    wait_drained("start 127 ahead", 1'b1, cycle + 60000);
  endtask

  // Start flags in every sample beat after the first
  // The pictures are numbered 200 and 201, so that the zero pic_num of a later beat reads as a
  // picture up to 127 ahead of the current one.
  task automatic run_start_flags();
    set_traffic(0, 0, 100, 100, 0);
    late_start_flags = 1'b1;
    run_pictures(512, 128, 1, 2, CONTENT_MIXED);
    late_start_flags = 1'b0;
  endtask

  // A sample stream cut in mid-picture at a core reset, offered without gaps
  // The lane drops every sample CTU up to the next picture start, and must take those beats
  // every cycle.
  task automatic run_cut_stream();
    picture_t picture;
    word_t decision[$];
    word_t sample[$];
    set_traffic(0, 0, 100, 100, 0);
    picture = new_picture(seed, 512, 128, 30);
    begin_reset();
    for (int row = 0; row < picture_ctu_rows(picture); row++) begin
      for (int col = 0; col < int'(picture.tile_cols[1]); col++) begin
        decision.delete();
        sample.delete();
        ctu_streams(picture, 1, col, row, decision, sample);
        if (row > 0 || col > 0) begin
          append_ctu(smp_queue, sample);
        end
      end
    end
    drop_beats_left = smp_queue.size();
    $display("%0d sample beats of a cut picture ahead of picture 31", drop_beats_left);
    picture = new_picture(seed + 1, 512, 128, 31);
    add_picture(picture, 1);
    end_reset();
    wait_drained("cut stream");
    if (drop_beats_left != 0) begin
      fail($sformatf("%0d beats of the cut picture not taken", drop_beats_left));
    end
  endtask

  // Random geometry and traffic
  task automatic run_random();
    picture_t picture;
    int columns;
    int width;
    int height;
    int tile;
    tile = pick(0, 3);
    columns = 4 * pick(1, 3) + pick(0, 3);
    width = 64 * (columns - 1) + 8 * pick(1, 8);
    height = 64 * pick(0, 1) + 8 * pick(1, 8);
    set_traffic(pick(0, 30), pick(0, 1), pick(60, 100), pick(50, 100), pick(0, 40));
    begin_reset();
    for (int n = 0; n < 2; n++) begin
      picture = new_picture(seed + n, width, height, 254 + n);
      picture.content = 2'(pick(0, 2));
      add_picture(picture, tile);
    end
    $display("2 pictures %0dx%0d, tile %0d of %0d CTUs by %0d rows, gaps %0d%%, st ready %0d%%",
             width, height, tile, picture.tile_cols[tile], picture_ctu_rows(picture), dec_gap_pct,
             st_ready_pct);
    end_reset();
    wait_drained("random pictures");
  endtask

  // Test sequence
  initial begin
    core_rst_n = 1'b0;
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
    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "workload";
    end
    if (!$value$plusargs("seed=%d", first_seed)) begin
      first_seed = 1;
    end
    split_list(test_list, test_names);
    model = new();
    flush_state();

    // Run the listed tests in turn, each with the next seed
    foreach (test_names[index]) begin
      test_name = test_names[index];
      seed = first_seed + index;
      random_state = 32'h1F2E_3D4C ^ (seed * 32'h9E37_79B1);
      max_cycles = cycle + 60000;
      set_traffic(0, 0, 100, 100, 0);
      smp_gap_max = 0;
      reg_gap_pct = 0;
      $display("run %s, seed %0d, clock period %0.5f ns, LUMA_PER_CYCLE %0d", test_name, seed, period_ns,
               LUMA_PER_CYCLE);

      case (test_name)
        "workload": run_workload();
        "hd": begin
          set_traffic(10, 0, 90, 90, 0);
          chain_message(LANE_CFG, 1'b1, 0, 1'b0, 32'h0);
          run_pictures(1920, 120, 3, 1, CONTENT_MIXED);
        end
        "p720": begin
          set_traffic(5, 1, 95, 95, 3);
          run_pictures(1280, 80, 1, 1, CONTENT_EXTREME);
        end
        "w1000": begin
          set_traffic(15, 0, 85, 85, 8);
          run_pictures(1000, 104, 3, 1, CONTENT_SMOOTH);
        end
        "wide1024": begin
          set_traffic(0, 0, 100, 100, 0);
          run_pictures(4096, 72, 2, 1, CONTENT_MIXED);
        end
        "w480": begin
          // Tile 3 ends each CTU row with a CTU 32 samples wide
          set_traffic(5, 0, 95, 95, 4);
          run_pictures(480, 128, 3, 2, CONTENT_MIXED);
        end
        "start_flags": run_start_flags();
        "cut_stream": run_cut_stream();
        "wide960": begin
          set_traffic(2, 0, 98, 98, 0);
          run_pictures(3840, 72, 0, 1, CONTENT_MIXED);
        end
        "malformed": run_malformed();
        "backpressure": run_backpressure();
        "reset": run_reset();
        "registers": run_registers();
        "grants": run_grants();
        "random": run_random();
        "gating": run_gating();
        "start_ahead": run_start_ahead();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      // Quiet tail, then the register view
      repeat (100) @(negedge core_clk);
      read_registers();
      repeat (10) @(negedge core_clk);
      if (!drained()) begin
        fail($sformatf("%s: outputs still expected at the end of the test", test_name));
      end
      $display("cycle %0d: test %s done, %0d errors so far", cycle, test_name, errors);
    end
    print_coverage();
    end_run();
  end

endmodule
