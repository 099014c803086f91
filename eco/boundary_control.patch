diff --git a/rtl/top/tmc_top.sv b/rtl/top/tmc_top.sv
index 4849bbb..1539ba7 100644
--- a/rtl/top/tmc_top.sv
+++ b/rtl/top/tmc_top.sv
@@ -168,6 +168,7 @@ module tmc_top
   logic         cmd_done;
   logic [1:0]   cmd_status;
   logic [31:0]  cmd_rdata;
+  logic [2:0]   filter_across;
   logic         return2_valid;
   logic [47:0]  return2_data;
   logic         return1_valid;
@@ -592,6 +593,7 @@ module tmc_top
     .bs_boundary  (bs_boundary),
     .bs_done      (bs_done),
     .bs_data      (bs_data),
+    .filter_across (filter_across),
     .mrg_tvalid   (mrg_tvalid),
     .mrg_tready   (mrg_tready),
     .mrg_tlast    (mrg_tlast),
@@ -637,7 +639,8 @@ module tmc_top
     .chain_valid  (reg_in_valid[0]),
     .chain_data   (reg_in_data[0]),
     .return_valid (return1_valid),
-    .return_data  (return1_data)
+    .return_data  (return1_data),
+    .filter_across (filter_across)
   );
 
   // Register chain through the lanes and back west
diff --git a/rtl/top/top_merge.sv b/rtl/top/top_merge.sv
index eceeea2..de47cc0 100644
--- a/rtl/top/top_merge.sv
+++ b/rtl/top/top_merge.sv
@@ -16,6 +16,7 @@ module top_merge (
   output logic [1:0]   bs_boundary,
   input  logic         bs_done,
   input  logic [63:0]  bs_data,
+  input  logic [2:0]   filter_across,
   output logic         mrg_tvalid,
   input  logic         mrg_tready,
   output logic         mrg_tlast,
@@ -59,6 +60,8 @@ module top_merge (
   logic [3:0]   words_needed;
   logic         bs_ready;
   logic [63:0]  cross_bs;
+  logic [2:0]   filter_across_q;
+  logic         boundary_filtered;
   logic         previous_error;
   logic         issue;
   logic         slot_done;
@@ -232,9 +235,30 @@ module top_merge (
     end
   end
 
+  // Copy the boundary filter bits beside the merge
+  // The register file sits in the west block, so its bits get a cycle of their own to cross the
+  // die. A write reaches the merge two cycles after it executes.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      filter_across_q <= 3'b111;
+    end else begin
+      filter_across_q <= filter_across;
+    end
+  end
+
+  // Clear the strengths of a boundary that is not filtered
+  // The setting is taken with the strengths, so every bit of a record follows one setting.
+  always_comb begin
+    case (bs_boundary)
+      2'd0:    boundary_filtered = filter_across_q[0];
+      2'd1:    boundary_filtered = filter_across_q[1];
+      default: boundary_filtered = filter_across_q[2];
+    endcase
+  end
+
   always_ff @(posedge clk) begin
     if (bs_done) begin
-      cross_bs <= bs_data;
+      cross_bs <= boundary_filtered ? bs_data : 64'd0;
     end
   end
 
diff --git a/rtl/top/top_regs.sv b/rtl/top/top_regs.sv
index 9a74bb4..e6f2bc4 100644
--- a/rtl/top/top_regs.sv
+++ b/rtl/top/top_regs.sv
@@ -16,12 +16,14 @@ module top_regs (
   output logic        chain_valid,
   output logic [47:0] chain_data,
   input  logic        return_valid,
-  input  logic [47:0] return_data
+  input  logic [47:0] return_data,
+  output logic [2:0]  filter_across
 );
 
   logic        chain_busy;
   logic        top_hit;
   logic        lane_hit;
+  logic        cfg_hit;
   logic [31:0] scratch;
   logic [31:0] records;
   logic [31:0] packets;
@@ -32,6 +34,7 @@ module top_regs (
   // Decode the address
   assign top_hit = (cmd_addr[15:2] == 14'h0040);
   assign lane_hit = (cmd_addr[15:6] == 10'h008) & (cmd_addr[3:0] <= 4'd4);
+  assign cfg_hit = (cmd_addr == 16'h0104);
 
   // Read the top registers
   always_comb begin
@@ -56,6 +59,7 @@ module top_regs (
       chain_valid <= 1'b0;
       chain_data <= 48'd0;
       scratch <= 32'd0;
+      filter_across <= 3'b111;
     end else begin
       cmd_done <= 1'b0;
       chain_valid <= 1'b0;
@@ -66,6 +70,13 @@ module top_regs (
         if (cmd_write & (cmd_addr[1:0] == 2'd0)) begin
           scratch <= cmd_wdata;
         end
+      end else if (cmd_valid & cfg_hit) begin
+        cmd_done <= 1'b1;
+        cmd_status <= 2'd0;
+        cmd_rdata <= cmd_write ? cmd_wdata : {29'd0, filter_across};
+        if (cmd_write) begin
+          filter_across <= cmd_wdata[2:0];
+        end
       end else if (cmd_valid & lane_hit) begin
         chain_busy <= 1'b1;
         chain_valid <= 1'b1;
diff --git a/rtl/top/top_ring.sv b/rtl/top/top_ring.sv
index 03efdfa..7be4c59 100644
--- a/rtl/top/top_ring.sv
+++ b/rtl/top/top_ring.sv
@@ -85,6 +85,7 @@ module top_ring
   assign message_write = message_cmd[31];
   assign ring_local = (message_addr[15:8] == 8'h00);
   assign core_listed = (message_addr[15:2] == 14'h0040)
+                     | (message_addr == 16'h0104)
                      | ((message_addr[15:6] == 10'h008) & (message_addr[3:0] <= 4'd4));
 
   // Read the ring registers
diff --git a/tb/tmc_ref_pkg.sv b/tb/tmc_ref_pkg.sv
index ba461b1..f84ce66 100644
--- a/tb/tmc_ref_pkg.sv
+++ b/tb/tmc_ref_pkg.sv
@@ -507,6 +507,16 @@ package tmc_ref_pkg;
     return field;
   endfunction
 
+  // Clear the strengths of a boundary whose filter is off
+  // Only tile k+1's first record of a row carries them, so the other records pass as they are.
+  function automatic logic [63:0] boundary_filter(logic [63:0] cross_bs, logic [2:0] filter_across,
+                                                  int tile);
+    if (tile > 0 && !filter_across[tile - 1]) begin
+      return '0;
+    end
+    return cross_bs;
+  endfunction
+
   // Add the tile number and the cross-tile strengths to a lane record
   function automatic record_t merged_record(record_t record, int tile, logic [63:0] cross_bs);
     record[67:66] = 2'(tile);
diff --git a/tb/tmc_top_merge_checker.sv b/tb/tmc_top_merge_checker.sv
index b14b989..eda70d0 100644
--- a/tb/tmc_top_merge_checker.sv
+++ b/tb/tmc_top_merge_checker.sv
@@ -39,6 +39,7 @@ module tmc_top_merge_checker (
   record_t     received;
   merged_t     current;
   bit          current_known;
+  realtime     opened_at;
   int unsigned beat_index;
   int unsigned previous_end;
   int unsigned ready_low_cycle;
@@ -218,6 +219,7 @@ module tmc_top_merge_checker (
       return;
     end
     current_known = 1'b1;
+    opened_at = $realtime;
 
     // Measure the latency
     // The merge is busy until the cycle after the previous record's last beat, so the count
@@ -269,13 +271,25 @@ module tmc_top_merge_checker (
 
   // Close a received record
   function automatic void close_record();
+    record_t want;
+    string   problem;
     records++;
     records_since_reset++;
     if (!current_known) begin
       fail($sformatf("unexpected record %s", position(received[255:0])));
       return;
     end
-    compare_record(received, current.record);
+
+    // Choose the boundary filter setting that the record may carry
+    want = current.record;
+    if (current.tile_first) begin
+      want[191:128] = order.judge_filter(current.tile, current.full_cross, received[191:128], opened_at,
+                                         problem);
+      if (problem != "") begin
+        fail($sformatf("record %s %s", position(want[255:0]), problem));
+      end
+    end
+    compare_record(received, want);
     if (current.record[64]) begin
       error_tiles[current.tile] = 1'b1;
     end
diff --git a/tb/tmc_top_order_pkg.sv b/tb/tmc_top_order_pkg.sv
index 01f63b1..7a3192d 100644
--- a/tb/tmc_top_order_pkg.sv
+++ b/tb/tmc_top_order_pkg.sv
@@ -1,4 +1,4 @@
-// Merge order and cross_strengths-tile strengths
+// Merge order and cross-tile strengths
 
 package tmc_top_order_pkg;
 
@@ -6,14 +6,25 @@ package tmc_top_order_pkg;
   import tmc_ref_pkg::*;
 
   typedef struct {
-    record_t record;
-    int      tile;
-    int      lane_index;
-    bit      pic_mismatch;
-    bit      timed;
-    int      complete;
+    record_t     record;
+    int          tile;
+    int          lane_index;
+    bit          pic_mismatch;
+    bit          timed;
+    int          complete;
+    bit          tile_first;
+    logic [63:0] full_cross;
   } merged_t;
 
+  // A TOP_CFG write whose switch point has not been seen in the merged output
+  typedef struct {
+    logic [2:0] value;
+    realtime    posted_at;
+    bit         answered;
+    realtime    answered_at;
+    int         after;
+  } filter_write_t;
+
   class merge_order;
 
     lane_model    lanes[LANES];
@@ -30,10 +41,28 @@ package tmc_top_order_pkg;
     int           motion_pairs;
     int           swapped_pairs;
 
+    // Boundary filter setting carried by the records, and the writes still taking effect
+    logic [2:0]    filter_across;
+    filter_write_t filter_writes[$];
+    logic [2:0]    filter_before;
+    bit            filter_switched;
+    int            tile_first_records;
+    int            cleared_records;
+    int            cleared_boundary[LANES - 1];
+    int            kept_records;
+    int            switch_points;
+    int            late_records;
+
     // Cycle in which each expected record is complete, -1 where it has no last input beats
     int           complete_at[LANES][$];
 
     function new();
+      tile_first_records = 0;
+      cleared_records = 0;
+      cleared_boundary = '{default: 0};
+      kept_records = 0;
+      switch_points = 0;
+      late_records = 0;
       reset();
     endfunction
 
@@ -42,6 +71,9 @@ package tmc_top_order_pkg;
       tile = 0;
       remaining = 0;
       row_pic_num = '0;
+      filter_across = 3'b111;
+      filter_writes.delete();
+      filter_switched = 1'b0;
       for (int k = 0; k < LANES; k++) begin
         taken[k] = 0;
         right_known[k] = 1'b0;
@@ -95,6 +127,121 @@ package tmc_top_order_pkg;
       end
     endfunction
 
+    // Note a TOP_CFG write before it is sent
+    function void post_filter_write(logic [2:0] value, realtime at);
+      filter_writes.push_back('{value: value, posted_at: at, answered: 1'b0, answered_at: 0.0, after: 0});
+    endfunction
+
+    // Note the response of the last posted write, or forget the write if it had no effect
+    function void answer_filter_write(bit landed, realtime at);
+      if (filter_writes.size() == 0) begin
+        return;
+      end
+      if (!landed) begin
+        void'(filter_writes.pop_back());
+        return;
+      end
+      filter_writes[filter_writes.size() - 1].answered = 1'b1;
+      filter_writes[filter_writes.size() - 1].answered_at = at;
+    endfunction
+
+    // Let every write take effect at once
+    // Only for writes made while no record is in flight, so the next record must carry the last value.
+    function void settle_filter();
+      while (filter_writes.size() != 0) begin
+        take_filter_write();
+      end
+      filter_switched = 1'b0;
+    endfunction
+
+    // Retire the oldest write, whose switch point has passed
+    function void take_filter_write();
+      filter_before = filter_across;
+      filter_switched = 1'b1;
+      filter_across = filter_writes[0].value;
+      void'(filter_writes.pop_front());
+    endfunction
+
+    // Return the setting in force for n = 0, else the value of the n-th write in flight
+    function logic [2:0] filter_setting(int n);
+      return (n == 0) ? filter_across : filter_writes[n - 1].value;
+    endfunction
+
+    // Judge the cross_bs field of a tile-first record against the settings it may carry
+    // Of the tile-first records that leave after a write's response, only the first may still carry
+    // the older setting, and a record that left before the write was posted cannot carry the new one.
+    function logic [63:0] judge_filter(int tile, logic [63:0] full, logic [63:0] got, realtime left_at,
+                                       output string problem);
+      int lowest;
+      int highest;
+      logic [63:0] want;
+
+      problem = "";
+      tile_first_records++;
+      lowest = 0;
+      highest = filter_writes.size();
+      foreach (filter_writes[n]) begin
+        if (filter_writes[n].answered && left_at > filter_writes[n].answered_at) begin
+          filter_writes[n].after++;
+          if (filter_writes[n].after > 1) begin
+            lowest = n + 1;
+          end
+        end
+        if (left_at < filter_writes[n].posted_at && highest > n) begin
+          highest = n;
+        end
+      end
+
+      // Take the oldest allowed setting that gives the field, and retire the writes before it
+      for (int n = lowest; n <= highest; n++) begin
+        want = boundary_filter(full, filter_setting(n), tile);
+        if (want === got) begin
+          if (n != 0 && boundary_filter(full, filter_setting(0), tile) !== want) begin
+            switch_points++;
+          end
+          if (n < filter_writes.size() && filter_writes[n].answered &&
+              left_at > filter_writes[n].answered_at &&
+              boundary_filter(full, filter_setting(n + 1), tile) !== want) begin
+            late_records++;
+          end
+          repeat (n) begin
+            take_filter_write();
+          end
+          if (want != full) begin
+            cleared_records++;
+            cleared_boundary[tile - 1]++;
+          end else if (full != 0) begin
+            kept_records++;
+          end
+          return want;
+        end
+      end
+
+      // Name the rule that the field breaks
+      for (int n = 0; n < lowest; n++) begin
+        if (boundary_filter(full, filter_setting(n), tile) === got) begin
+          problem = $sformatf("carries the setting %03b from before write %0d as tile-first record %0d after its response",
+                              filter_setting(n), lowest, filter_writes[lowest - 1].after);
+          return boundary_filter(full, filter_setting(lowest), tile);
+        end
+      end
+      for (int n = highest + 1; n <= filter_writes.size(); n++) begin
+        if (boundary_filter(full, filter_setting(n), tile) === got) begin
+          problem = $sformatf("carries the setting %03b of write %0d, but left before that write was sent",
+                              filter_setting(n), n);
+          return boundary_filter(full, filter_setting(lowest), tile);
+        end
+      end
+      if (filter_switched && boundary_filter(full, filter_before, tile) === got) begin
+        problem = $sformatf("carries the older setting %03b after a record with the setting %03b had left",
+                            filter_before, filter_across);
+        return boundary_filter(full, filter_setting(lowest), tile);
+      end
+      problem = $sformatf("cross_bs %016h matches no setting from %03b to %03b (full strengths %016h)",
+                          got, filter_setting(lowest), filter_setting(highest), full);
+      return boundary_filter(full, filter_setting(lowest), tile);
+    endfunction
+
     // Take the next record in frame order, if its lane has made it
     // A tile's share of a row is counted from the tile_cols_m1 of its first record there, so a
     // malformed record with a wrong tile_col still stands for exactly one position.
@@ -160,7 +307,9 @@ package tmc_top_order_pkg;
         row_pic_num = header.pic_num;
       end
       item.pic_mismatch = (header.pic_num != row_pic_num);
-      item.record = merged_record(record, tile, cross_strengths);
+      item.tile_first = first && tile > 0;
+      item.full_cross = cross_strengths;
+      item.record = merged_record(record, tile, boundary_filter(cross_strengths, filter_across, tile));
       item.tile = tile;
       item.lane_index = taken[tile];
       taken[tile]++;
diff --git a/tb/tmc_top_ring_master.sv b/tb/tmc_top_ring_master.sv
index 574a7ec..b90c407 100644
--- a/tb/tmc_top_ring_master.sv
+++ b/tb/tmc_top_ring_master.sv
@@ -19,6 +19,7 @@ module tmc_top_ring_master (
     logic [31:0] command;
     logic [31:0] data;
     int unsigned edge_number;
+    realtime     seen_at;
   } message_t;
 
   typedef struct {
@@ -38,12 +39,16 @@ module tmc_top_ring_master (
   int unsigned issued;
   int unsigned completed;
   bit          result_answered;
+  event        request_posted;
+  event        request_served;
   logic [1:0]  result_status;
   logic [31:0] result_data;
+  realtime     result_seen_at;
 
   logic        await_data;
   logic [31:0] pending_command;
   int unsigned pending_edge;
+  realtime     pending_seen_at;
   logic [31:0] previous_data;
   bit          hold_armed;
   int unsigned reset_age;
@@ -93,9 +98,11 @@ module tmc_top_ring_master (
         if (!await_data) begin
           pending_command = ring_out_data;
           pending_edge = edge_count;
+          pending_seen_at = $realtime;
           await_data = 1'b1;
         end else begin
-          returned.push_back('{command: pending_command, data: ring_out_data, edge_number: pending_edge});
+          returned.push_back('{command: pending_command, data: ring_out_data, edge_number: pending_edge,
+                              seen_at: pending_seen_at});
           await_data = 1'b0;
         end
       end else begin
@@ -219,7 +226,9 @@ module tmc_top_ring_master (
     bit          answered;
 
     forever begin
-      wait (requests.size() != 0);
+      while (requests.size() == 0) begin
+        @(request_posted);
+      end
       request = requests.pop_front();
       resets_before = reset_events;
       send(request.command, request.data, arrival);
@@ -227,7 +236,9 @@ module tmc_top_ring_master (
       result_answered = answered;
       result_status = 2'bxx;
       result_data = 'x;
+      result_seen_at = 0.0;
       if (answered) begin
+        result_seen_at = message.seen_at;
         result_status = message.command[29:28];
         result_data = message.data;
         if (request.pass) begin
@@ -241,6 +252,7 @@ module tmc_top_ring_master (
                  request.data, answered, result_status, result_data);
       end
       completed++;
+      ->request_served;
     end
   end
 
@@ -253,7 +265,10 @@ module tmc_top_ring_master (
     issued++;
     requests.push_back('{command: command_flit(write, address), data: data,
                          pass: 1'b0});
-    wait (completed > ticket);
+    ->request_posted;
+    while (completed <= ticket) begin
+      @(request_served);
+    end
     answered = result_answered;
     status = result_status;
     read_data = result_data;
@@ -265,7 +280,10 @@ module tmc_top_ring_master (
     ticket = issued;
     issued++;
     requests.push_back('{command: command, data: data, pass: 1'b1});
-    wait (completed > ticket);
+    ->request_posted;
+    while (completed <= ticket) begin
+      @(request_served);
+    end
   endtask
 
 endmodule
diff --git a/tb/tmc_top_tb.sv b/tb/tmc_top_tb.sv
index 92ff0c4..ad37bec 100644
--- a/tb/tmc_top_tb.sv
+++ b/tb/tmc_top_tb.sv
@@ -26,6 +26,7 @@ module tmc_top_tb;
   localparam logic [15:0] TOP_RECORDS = 16'h0101;
   localparam logic [15:0] TOP_PACKETS = 16'h0102;
   localparam logic [15:0] TOP_ERRORS = 16'h0103;
+  localparam logic [15:0] TOP_CFG = 16'h0104;
   localparam int LANE_STATUS = 0;
   localparam int LANE_ERR_CTUS = 1;
   localparam int LANE_CTUS = 2;
@@ -112,11 +113,13 @@ module tmc_top_tb;
   // Register view
   logic [31:0] ring_scratch_value;
   logic [31:0] top_scratch_value;
+  logic [2:0]  top_cfg_value;
   logic [31:0] lane_scratch_value[LANES];
   logic        lane_cfg_value[LANES];
   int unsigned pic_counter;
   int unsigned reset_count;
   bit          background_stop;
+  bit          filter_writer_stop;
   logic [31:0] background_top_data;
 
   // Reset bookkeeping
@@ -467,6 +470,7 @@ module tmc_top_tb;
         merge_check.flush();
         stats_check.flush();
         top_scratch_value = '0;
+        top_cfg_value = 3'b111;
         for (int k = 0; k < LANES; k++) begin
           lane_scratch_value[k] = '0;
           lane_cfg_value[k] = 1'b1;
@@ -700,6 +704,7 @@ module tmc_top_tb;
     check_read(TOP_RECORDS, merge_check.records_since_reset, "TOP_RECORDS");
     check_read(TOP_PACKETS, stats_check.packets_since_reset, "TOP_PACKETS");
     check_read(TOP_ERRORS, {27'd0, merge_check.error_tiles}, "TOP_ERRORS");
+    check_read(TOP_CFG, {29'd0, top_cfg_value}, "TOP_CFG");
     for (int k = 0; k < LANES; k++) begin
       check_read(lane_address(k, LANE_STATUS), {28'd0, models[k].status_bits},
                  $sformatf("lane %0d LANE_STATUS", k));
@@ -711,6 +716,46 @@ module tmc_top_tb;
     end
   endtask
 
+  // Write TOP_CFG and tell the merge order when the new setting may show
+  // A write made while nothing is in flight must show from the next tile-first record on.
+  task automatic write_filter(input logic [31:0] value);
+    bit          idle;
+    bit          answered;
+    logic [1:0]  status;
+    logic [31:0] returned;
+
+    idle = drained();
+    order.post_filter_write(value[2:0], $realtime);
+    ring_access(1'b1, TOP_CFG, value, answered, status, returned);
+    if (!answered || status !== 2'd0) begin
+      fail($sformatf("write of TOP_CFG %08h got %s", value,
+                     answered ? $sformatf("status %0d", status) : "no response"));
+      order.answer_filter_write(1'b0, 0.0);
+      return;
+    end
+    order.answer_filter_write(1'b1, ring.result_seen_at);
+    top_cfg_value = value[2:0];
+    if (idle && drained()) begin
+      order.settle_filter();
+    end
+  endtask
+
+  // Judge a TOP_CFG read that may meet a core domain not yet seen ready
+  function automatic void judge_early_filter_read(input bit answered, input logic [1:0] status,
+                                                  input logic [31:0] value, input logic [2:0] expected,
+                                                  input string when);
+    if (!answered) begin
+      fail($sformatf("TOP_CFG read %s got no response", when));
+    end else if (status === 2'd1) begin
+      if (value !== 32'h0) begin
+        fail($sformatf("TOP_CFG read %s gave status 1 with data %08h", when, value));
+      end
+    end else if (status !== 2'd0 || value !== {29'd0, expected}) begin
+      fail($sformatf("TOP_CFG read %s gave status %0d data %08h, expected status 1, or 0 with %08h", when,
+                     status, value, {29'd0, expected}));
+    end
+  endfunction
+
   // Pulse the ring reset for a number of ring cycles
   // Requests change at the falling edge and reach the port at the next rising edge.
   task automatic pulse_ring_reset(input int unsigned length);
@@ -808,6 +853,82 @@ module tmc_top_tb;
              merge_check.measured, worst, merge_check.worst_plain_latency);
     latency_figure = 1'b1;
     check_registers("after the latency run");
+    filter_in_traffic();
+    check_registers("after TOP_CFG writes in traffic");
+  endtask
+
+  // Change TOP_CFG while records leave and between pictures
+  task automatic filter_in_traffic();
+    logic [31:0] value;
+    int          writes;
+    int          switches;
+    int unsigned records;
+
+    // Hold the output behind tile 0's first record while the merge holds tile 1's strengths, and
+    // flip every bit
+    // Lane 1 starts late, so the output can be blocked between the two records.
+    records = merge_check.records;
+    start_cycle[1] = cycle + 800;
+    queue_picture(make_picture(256, 128));
+    while (merge_check.records == records) begin
+      @(posedge core_clk);
+    end
+    mrg_mode = 3;
+    while (order.pending_records() < LANES - 1) begin
+      @(posedge core_clk);
+    end
+    repeat (100) @(posedge core_clk);
+    $display("bench: TOP_CFG write with the output held at cycle %0d", cycle);
+    write_filter({29'd0, ~top_cfg_value});
+    repeat ($urandom_range(40)) @(posedge core_clk);
+    mrg_mode = 0;
+    wait_drained("output held across a TOP_CFG write");
+    $display("bench: %0d record left after the held write's response with the older setting",
+             order.late_records);
+
+    // Write random settings at random times under long and short stalls
+    writes = 0;
+    filter_writer_stop = 1'b0;
+    fork
+      begin
+        mrg_mode = 2;
+        queue_picture(make_picture(256, 256));
+        wait_drained("long stalls with TOP_CFG writes");
+        mrg_mode = 1;
+        source_gap_percent = 20;
+        queue_picture(make_picture(256, 192, CONTENT_EXTREME));
+        wait_drained("short stalls with TOP_CFG writes");
+        filter_writer_stop = 1'b1;
+      end
+      begin
+        while (!filter_writer_stop) begin
+          repeat ($urandom_range(700, 60)) @(posedge core_clk);
+          if (!filter_writer_stop) begin
+            value = $urandom();
+            value[2:0] = top_cfg_value ^ 3'($urandom_range(7, 1));
+            write_filter(value);
+            writes++;
+          end
+        end
+      end
+    join
+    mrg_mode = 0;
+    source_gap_percent = 0;
+
+    // Change the setting between pictures
+    for (int n = 0; n < 2; n++) begin
+      write_filter({29'd0, ~top_cfg_value});
+      queue_picture(make_picture(256, 64));
+      wait_drained($sformatf("picture with TOP_CFG %03b", top_cfg_value));
+    end
+    switches = order.switch_points;
+    $display("bench: %0d TOP_CFG writes in traffic, %0d switch points seen, %0d of %0d tile-first records cleared",
+             writes, switches, order.cleared_records, order.tile_first_records);
+    $display("bench: %0d records left after a write's response with the older setting", order.late_records);
+    if (switches == 0) begin
+      fail("no TOP_CFG write in traffic showed a switch point");
+    end
+    write_filter(32'h7);
   endtask
 
   // Full tile rows with the longest decision streams
@@ -1217,6 +1338,64 @@ module tmc_top_tb;
     queue_picture(make_picture(512, 72));
     wait_drained("traffic after the sweep");
     check_registers("after the core reset sweep");
+    filter_core_reset();
+  endtask
+
+  // Core reset in mid-traffic with every boundary unfiltered
+  // The reset is held until the ring side has seen it, so that a TOP_CFG write inside it must
+  // come back with status 1 and leave no trace.
+  task automatic filter_core_reset();
+    int          cleared;
+    int          kept;
+    bit          answered;
+    logic [1:0]  status;
+    logic [31:0] value;
+
+    // Clear every boundary and start a picture
+    write_filter(32'h0);
+    cleared = order.cleared_records;
+    queue_picture(make_picture(768, 128));
+    while (order.cleared_records == cleared && !drained()) begin
+      @(posedge core_clk);
+    end
+    if (order.cleared_records == cleared) begin
+      fail("no record left with cleared strengths before the core reset");
+    end
+    repeat ($urandom_range(400)) @(posedge core_clk);
+    $display("bench: core reset with TOP_CFG 000 in mid-traffic at cycle %0d", cycle);
+
+    // Access TOP_CFG while the core is held in reset
+    begin_core_reset();
+    for (int attempt = 0; attempt < 8; attempt++) begin
+      ring_access(1'b0, RING_STATUS, 32'h0, answered, status, value);
+      if (value === 32'h0) begin
+        break;
+      end
+    end
+    if (value !== 32'h0) begin
+      fail($sformatf("RING_STATUS still reads %08h during the core reset", value));
+    end
+    check_write(TOP_CFG, 32'h2, "TOP_CFG during the core reset", 2'd1);
+    check_read(TOP_CFG, 32'h0, "TOP_CFG during the core reset", 2'd1);
+
+    // Release with a new picture and read TOP_CFG in the first ring cycle
+    queue_picture(make_picture(512, 72));
+    kept = order.kept_records;
+    @(negedge core_clk);
+    core_rst_request_n = 1'b1;
+    ring_access(1'b0, TOP_CFG, 32'h0, answered, status, value);
+    judge_early_filter_read(answered, status, value, 3'b111, "in the first cycle after the core reset");
+    poll_core_register(TOP_CFG, value);
+    if (value !== 32'h7) begin
+      fail($sformatf("TOP_CFG reads %08h after the core reset, expected 00000007", value));
+    end
+
+    // Expect full strengths again
+    wait_drained("restart after the core reset with boundaries unfiltered");
+    if (order.kept_records == kept) begin
+      fail("no record after the core reset carried strengths");
+    end
+    check_registers("after the core reset with boundaries unfiltered");
   endtask
 
   // Ring reset during a ring access, at one ring-cycle offset
@@ -1347,6 +1526,39 @@ module tmc_top_tb;
     queue_picture(make_picture(512, 72));
     wait_drained("traffic after the sweep");
     check_registers("after the ring reset sweep");
+    filter_ring_reset();
+  endtask
+
+  // Ring reset in mid-traffic with boundary 1 unfiltered
+  task automatic filter_ring_reset();
+    int          cleared;
+    bit          answered;
+    logic [1:0]  status;
+    logic [31:0] value;
+
+    // Start a picture with TOP_CFG 101 and reset the ring during it
+    write_filter(32'h5);
+    cleared = order.cleared_boundary[1];
+    queue_picture(make_picture(512, 72));
+    repeat ($urandom_range(1800, 900)) @(posedge core_clk);
+    $display("bench: ring reset with TOP_CFG 101 in mid-traffic at cycle %0d", cycle);
+    pulse_ring_reset(RING_RESET_CYCLES);
+
+    // Read TOP_CFG in the first ring cycle after the reset, then until the core is seen ready
+    ring.access(1'b0, TOP_CFG, 32'h0, answered, status, value);
+    judge_early_filter_read(answered, status, value, 3'b101, "in the first cycle after the ring reset");
+    poll_core_register(TOP_CFG, value);
+    if (value !== 32'h5) begin
+      fail($sformatf("TOP_CFG reads %08h after the ring reset, expected 00000005", value));
+    end
+
+    // Check that the setting held for the whole picture
+    wait_drained("traffic across a ring reset with boundary 1 unfiltered");
+    if (order.cleared_boundary[1] == cleared) begin
+      fail("no record of boundary 1 had its strengths cleared across the ring reset");
+    end
+    check_registers("after the ring reset with boundary 1 unfiltered");
+    write_filter(32'h7);
   endtask
 
   // Random ring traffic until told to stop
@@ -1627,6 +1839,7 @@ module tmc_top_tb;
   // Register map, pass-through and clock-gate settings
   task automatic test_registers();
     logic [15:0] unlisted[$];
+    logic [31:0] filter_values[$];
     logic [31:0] command;
     logic [7:0]  node;
 
@@ -1669,7 +1882,7 @@ module tmc_top_tb;
     check_registers("after writing the read-only registers");
 
     // Unlisted addresses in both domains
-    unlisted = '{16'h0003, 16'h0010, 16'h00FF, 16'h0104, 16'h01FF, 16'h0205, 16'h020F, 16'h0215,
+    unlisted = '{16'h0003, 16'h0010, 16'h00FF, 16'h0105, 16'h01FF, 16'h0205, 16'h020F, 16'h0215,
                  16'h0240, 16'h0280, 16'h0300, 16'h1100, 16'h8100, 16'hFFFF};
     foreach (unlisted[n]) begin
       check_read(unlisted[n], 32'h0, $sformatf("unlisted %04h", unlisted[n]), 2'd2);
@@ -1709,6 +1922,37 @@ module tmc_top_tb;
     wait_drained("traffic with gating on");
     source_gap_percent = 0;
     check_registers("after traffic with gating on");
+
+    // Write the boundary filter bits, with the bits above them ignored
+    filter_values = '{32'h0, 32'h1, 32'h2, 32'h4, 32'h3, 32'h6, 32'h5, 32'hFFFF_FFF8, 32'hA5A5_5A5A,
+                      32'hFFFF_FFFF};
+    foreach (filter_values[n]) begin
+      write_filter(filter_values[n]);
+      check_read(TOP_CFG, {29'd0, filter_values[n][2:0]}, "TOP_CFG");
+    end
+    check_registers("after writing TOP_CFG");
+    filter_pictures();
+    check_registers("after traffic with unfiltered boundaries");
+  endtask
+
+  // Turn off the filter of each boundary alone, then of all three, for a picture each
+  task automatic filter_pictures();
+    logic [2:0] settings[4];
+    int         cleared[LANES - 1];
+
+    settings = '{3'b110, 3'b101, 3'b011, 3'b000};
+    foreach (settings[n]) begin
+      cleared = order.cleared_boundary;
+      write_filter({29'd0, settings[n]});
+      queue_picture(make_picture(256, 128));
+      wait_drained($sformatf("traffic with TOP_CFG %03b", settings[n]));
+      for (int b = 0; b < LANES - 1; b++) begin
+        if (!settings[n][b] && order.cleared_boundary[b] == cleared[b]) begin
+          fail($sformatf("TOP_CFG %03b cleared no strengths at boundary %0d", settings[n], b));
+        end
+      end
+    end
+    write_filter(32'h7);
   endtask
 
 
@@ -1750,6 +1994,7 @@ module tmc_top_tb;
     last_progress = 0;
     ring_scratch_value = '0;
     top_scratch_value = '0;
+    top_cfg_value = 3'b111;
     order = new();
     streams = new();
     for (int k = 0; k < LANES; k++) begin
diff --git a/tb/xprop/tmc_top_xprop_tb.sv b/tb/xprop/tmc_top_xprop_tb.sv
index 588233e..e525801 100644
--- a/tb/xprop/tmc_top_xprop_tb.sv
+++ b/tb/xprop/tmc_top_xprop_tb.sv
@@ -156,6 +156,12 @@ module tmc_top_xprop_tb;
       for (int chain = 0; chain < 36; chain++) begin
         check_bit($sformatf("scan_out[%0d]", chain), scan_out[chain]);
       end
+
+      // Check the boundary filter bits, which reach no port until a boundary's strengths leave
+      for (int boundary = 0; boundary < 3; boundary++) begin
+        check_bit($sformatf("u_regs.filter_across[%0d]", boundary), dut.u_regs.filter_across[boundary]);
+        check_bit($sformatf("u_merge.filter_across_q[%0d]", boundary), dut.u_merge.filter_across_q[boundary]);
+      end
     end
   end
 
