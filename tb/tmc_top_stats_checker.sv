// Statistics packet checker

module tmc_top_stats_checker (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  int unsigned  cycle,
  input  logic         sts_tvalid,
  input  logic         sts_tready,
  input  logic         sts_tlast,
  input  logic [255:0] sts_tdata
);

  import tmc_pkg::*;
  import tmc_ref_pkg::*;

  localparam int RESET_GRACE = 2;

  lane_model   lanes[LANES];
  int unsigned detail_left;
  int unsigned detail_total;

  int unsigned errors;
  int unsigned packets;
  int unsigned packets_since_reset;

  packet_t     received;
  int unsigned word_index;
  int unsigned reset_age;
  bit          hold_armed;
  logic         previous_valid;
  logic         previous_ready;
  logic         previous_last;
  logic [255:0] previous_data;

  initial begin
    errors = 0;
    detail_total = 0;
    packets = 0;
    packets_since_reset = 0;
    word_index = 0;
    reset_age = 0;
    hold_armed = 1'b0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 60) begin
      $display("ERROR stats: %s (cycle %0d)", text, cycle);
    end
  endfunction

  // Drop everything in flight, as a core reset does
  function automatic void flush();
    word_index = 0;
    packets_since_reset = 0;
  endfunction

  // Tell whether a packet is partly received
  function automatic bit busy();
    return word_index != 0;
  endfunction

  function automatic string position(input logic [255:0] word);
    return $sformatf("pic %0d ctu (%0d,%0d) tile %0d", word[7:0], word[15:8], word[23:16], word[67:66]);
  endfunction

  // Compare one field
  // Only the first few differing fields of each packet and of the run are printed.
  function automatic int compare_field(input string where, input string name, input logic [63:0] got,
                                       input logic [63:0] want);
    if (got === want) begin
      return 0;
    end
    if (detail_left != 0 && detail_total < 300) begin
      $display("ERROR stats: %s: field %s expected %0d got %0d", where, name, want, got);
      detail_left--;
      detail_total++;
    end
    return 1;
  endfunction

  // Name an SAO entry
  function automatic string sao_name(input int entry);
    if (entry < 48) begin
      return $sformatf("EO component %0d class %0d category %0d", entry / 16, (entry % 16) / 4,
                       entry % 4 + 1);
    end
    return $sformatf("BO component %0d band %0d", (entry - 48) / 32, (entry - 48) % 32);
  endfunction

  // Compare a whole packet field by field
  function automatic void compare_packet(input packet_t got_flat, input packet_t want_flat);
    logic [STAT_WORDS-1:0][255:0] got;
    logic [STAT_WORDS-1:0][255:0] want;
    string where;
    int    differences;
    logic [6911:0] got_sao;
    logic [6911:0] want_sao;
    logic [1791:0] got_alf;
    logic [1791:0] want_alf;

    got = got_flat;
    want = want_flat;
    if (got === want) begin
      return;
    end
    where = $sformatf("packet %s", position(want[0]));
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
    differences += compare_field(where, "pic_rows_m1", got[0][55:48], want[0][55:48]);
    differences += compare_field(where, "header reserved bits", {got[0][63:56], got[0][47]},
                                 {want[0][63:56], want[0][47]});
    differences += compare_field(where, "error", got[0][64], want[0][64]);
    differences += compare_field(where, "substitute", got[0][65], want[0][65]);
    differences += compare_field(where, "tile", got[0][67:66], want[0][67:66]);
    differences += compare_field(where, "cause", got[0][71:68], want[0][71:68]);
    differences += compare_field(where, "word 0 bits 127:72", got[0][127:72], want[0][127:72]);
    differences += compare_field(where, "word 0 bits 191:128", got[0][191:128], want[0][191:128]);
    differences += compare_field(where, "word 0 bits 255:192", got[0][255:192], want[0][255:192]);

    // SAO entries
    for (int word = 0; word < 27; word++) begin
      got_sao[256 * word +: 256] = got[1 + word];
      want_sao[256 * word +: 256] = want[1 + word];
    end
    for (int entry = 0; entry < 144; entry++) begin
      differences += compare_field(where, {sao_name(entry), " sum"}, got_sao[48 * entry +: 32],
                                   want_sao[48 * entry +: 32]);
      differences += compare_field(where, {sao_name(entry), " count"}, got_sao[48 * entry + 32 +: 16],
                                   want_sao[48 * entry + 32 +: 16]);
    end

    // ALF entries
    for (int word = 0; word < 7; word++) begin
      got_alf[256 * word +: 256] = got[28 + word];
      want_alf[256 * word +: 256] = want[28 + word];
    end
    for (int block = 0; block < 256; block++) begin
      differences += compare_field(where, $sformatf("ALF block (%0d,%0d) class", block % 16, block / 16),
                                   got_alf[7 * block +: 5], want_alf[7 * block +: 5]);
      differences += compare_field(where, $sformatf("ALF block (%0d,%0d) transpose", block % 16, block / 16),
                                   got_alf[7 * block + 5 +: 2], want_alf[7 * block + 5 +: 2]);
    end

    if (differences == 0) begin
      fail($sformatf("%s: unknown bits in the packet", where));
    end else begin
      fail($sformatf("%s: %0d fields differ", where, differences));
    end
  endfunction

  // Close a received packet
  function automatic void close_packet();
    int tile;

    packets++;
    packets_since_reset++;
    if (^received[67:66] === 1'bx) begin
      fail("packet with an unknown tile number");
      return;
    end
    tile = int'(received[67:66]);
    if (lanes[tile] == null || lanes[tile].packets.size() == 0) begin
      fail($sformatf("unexpected packet %s", position(received[255:0])));
      return;
    end
    compare_packet(received, merged_packet(lanes[tile].packets.pop_front(), tile));
  endfunction

  // Watch the statistics stream
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_age++;
      if (reset_age > RESET_GRACE && sts_tvalid !== 1'b0) begin
        fail($sformatf("sts_tvalid is not low at edge n+%0d of a core reset", reset_age));
      end
      hold_armed = 1'b0;
      word_index = 0;
    end else begin
      reset_age = 0;
      if (sts_tvalid !== 1'b0 && sts_tvalid !== 1'b1) begin
        fail($sformatf("sts_tvalid is %b", sts_tvalid));
      end

      // Check the hold rules
      if (hold_armed) begin
        if (previous_valid === 1'b1 && previous_ready === 1'b0) begin
          if (sts_tvalid !== 1'b1) begin
            fail("sts_tvalid withdrawn before the beat was taken");
          end
          if (sts_tdata !== previous_data || sts_tlast !== previous_last) begin
            fail("sts_tdata or sts_tlast changed while the beat waited for sts_tready");
          end
        end
        if (sts_tvalid === 1'b0 && (sts_tdata !== previous_data || sts_tlast !== previous_last)) begin
          fail("sts_tdata or sts_tlast changed while sts_tvalid is low");
        end
      end

      // Take a beat
      if (sts_tvalid === 1'b1 && sts_tready === 1'b1) begin
        received[256 * word_index +: 256] = sts_tdata;
        if (sts_tlast !== (word_index == STAT_WORDS - 1)) begin
          fail($sformatf("sts_tlast is %b on word %0d", sts_tlast, word_index));
        end
        if (word_index == STAT_WORDS - 1) begin
          close_packet();
          word_index = 0;
        end else begin
          word_index++;
        end
      end
      previous_valid = sts_tvalid;
      previous_ready = sts_tready;
      previous_last = sts_tlast;
      previous_data = sts_tdata;
      hold_armed = 1'b1;
    end
  end

endmodule
