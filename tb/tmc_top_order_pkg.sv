// Merge order and cross_strengths-tile strengths

package tmc_top_order_pkg;

  import tmc_pkg::*;
  import tmc_ref_pkg::*;

  typedef struct {
    record_t record;
    int      tile;
    int      lane_index;
    bit      pic_mismatch;
    bit      timed;
    int      complete;
  } merged_t;

  class merge_order;

    lane_model    lanes[LANES];
    int           tile;
    int           remaining;
    int           taken[LANES];
    edge_column_t right_column[LANES];
    bit           right_known[LANES];
    bit           right_error[LANES];
    logic [7:0]   row_pic_num;

    // Unit pairs seen at tile boundaries, for the motion rule
    int           boundary_pairs;
    int           motion_pairs;
    int           swapped_pairs;

    // Cycle in which each expected record is complete, -1 where it has no last input beats
    int           complete_at[LANES][$];

    function new();
      reset();
    endfunction

    // Restart at tile 0, as after a core reset
    function void reset();
      tile = 0;
      remaining = 0;
      row_pic_num = '0;
      for (int k = 0; k < LANES; k++) begin
        taken[k] = 0;
        right_known[k] = 1'b0;
        right_error[k] = 1'b0;
        right_column[k] = '0;
        complete_at[k].delete();
      end
    endfunction

    // Note the records that a lane model made in this cycle
    // A record is complete a fixed delay after the input beat that closed it. Substitutes and
    // positions ended by an early picture start have no last input beats and are not timed.
    function void note_records(int lane, int made, int unsigned at_cycle, int delay);
      int first;
      first = lanes[lane].record_timed.size() - made;
      for (int n = 0; n < made; n++) begin
        complete_at[lane].push_back(lanes[lane].record_timed[first + n] ? int'(at_cycle) + delay : -1);
      end
    endfunction

    // Count what the lanes have made and the merge has not taken
    function int pending_records();
      int total;
      total = 0;
      for (int k = 0; k < LANES; k++) begin
        total += lanes[k].records.size();
      end
      return total;
    endfunction

    // Count the boundary unit pairs that reach the motion rule, and the bi-predicted ones whose
    // two tiles list the same two pictures in opposite order
    function void note_pairs(edge_column_t right, edge_column_t left);
      unit_t p;
      unit_t q;
      for (int r = 0; r < UNITS_PER_ROW; r++) begin
        if (!edge_entry(right, r)[ENTRY_VALID_BIT] || !edge_entry(left, r)[ENTRY_VALID_BIT]) begin
          continue;
        end
        p = unit_t'({4'b0, edge_entry(right, r)[81:0]});
        q = unit_t'({4'b0, edge_entry(left, r)[81:0]});
        boundary_pairs++;
        if (p.intra || q.intra || p.cbf_y || q.cbf_y) begin
          continue;
        end
        motion_pairs++;
        if (p.pred_l0 && p.pred_l1 && q.pred_l0 && q.pred_l1 && p.ref_pic_l0 != p.ref_pic_l1 &&
            p.ref_pic_l0 == q.ref_pic_l1 && p.ref_pic_l1 == q.ref_pic_l0) begin
          swapped_pairs++;
        end
      end
    endfunction

    // Take the next record in frame order, if its lane has made it
    // A tile's share of a row is counted from the tile_cols_m1 of its first record there, so a
    // malformed record with a wrong tile_col still stands for exactly one position.
    function bit next(output merged_t item, output string problem);
      lane_model   lane;
      record_t     record;
      header_t     header;
      edge_column_t left;
      logic [63:0] cross_strengths;
      bit          first;
      bit          last;

      problem = "";
      lane = lanes[tile];
      if (lane.records.size() == 0) begin
        problem = $sformatf("tile %0d has no finished record", tile);
        return 1'b0;
      end
      record = lane.records[0];
      header = header_t'(record[63:0]);
      first = (remaining == 0);
      last = first ? (header.tile_cols_m1 == 0) : (remaining == 1);

      // Check that the row's edge columns are there
      if (first && lane.left_columns.size() == 0) begin
        problem = $sformatf("tile %0d has no left column for row %0d", tile, header.ctu_y);
        return 1'b0;
      end
      if (first && tile > 0 && !right_known[tile - 1]) begin
        problem = $sformatf("tile %0d has no right column for row %0d", tile - 1, header.ctu_y);
        return 1'b0;
      end
      if (last && lane.right_columns.size() == 0) begin
        problem = $sformatf("tile %0d has no right column for row %0d", tile, header.ctu_y);
        return 1'b0;
      end

      // Pair the edge columns of the row
      cross_strengths = '0;
      if (first) begin
        left = lane.left_columns.pop_front();
        if (tile > 0) begin
          note_pairs(right_column[tile - 1], left);
          cross_strengths = cross_bs_field(right_column[tile - 1], left);
          if (right_error[tile - 1] || record[64]) begin
            cross_strengths = '0;
          end
          right_known[tile - 1] = 1'b0;
        end
      end
      if (last) begin
        right_column[tile] = lane.right_columns.pop_front();
        right_known[tile] = (tile < LANES - 1);
        right_error[tile] = record[64];
      end

      // Take the record and compare its picture with tile 0's in the row
      void'(lane.records.pop_front());
      void'(lane.record_timed.pop_front());
      item.complete = (complete_at[tile].size() != 0) ? complete_at[tile].pop_front() : -1;
      item.timed = (item.complete >= 0);
      if (tile == 0 && first) begin
        row_pic_num = header.pic_num;
      end
      item.pic_mismatch = (header.pic_num != row_pic_num);
      item.record = merged_record(record, tile, cross_strengths);
      item.tile = tile;
      item.lane_index = taken[tile];
      taken[tile]++;
      if (first) begin
        remaining = int'(header.tile_cols_m1) + 1;
      end
      remaining--;
      if (last) begin
        tile = (tile + 1) % LANES;
      end
      return 1'b1;
    endfunction

  endclass

endpackage
