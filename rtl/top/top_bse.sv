// Cross-tile boundary strength engine

module top_bse #(
  parameter int BOUNDARY = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   p_gclk,
  input  logic [1:0]   q_gclk,
  output logic [1:0]   p_load,
  output logic [1:0]   q_load,
  input  logic         p_valid,
  output logic         p_ready,
  input  logic [127:0] p_data,
  input  logic         q_valid,
  output logic         q_ready,
  input  logic [127:0] q_data,
  input  logic         up_valid,
  input  logic         up_row,
  input  logic [1:0]   up_boundary,
  input  logic [63:0]  up_bs,
  output logic         out_valid,
  output logic         out_row,
  output logic [1:0]   out_boundary,
  output logic [63:0]  out_bs,
  input  logic [5:0]   ack_in,
  output logic [5:0]   ack_out
);

  // Column entries
  logic        p_head_valid;
  logic [82:0] p_entry;
  logic        q_head_valid;
  logic [83:0] q_entry;
  logic        take;

  // Row control
  logic        row_active;
  logic        row_slot;
  logic        slot_free;
  logic [3:0]  pair_index;
  logic [1:0]  slot_busy;
  logic [1:0]  ack_mine;

  // Compare stage
  logic        compare_valid;
  logic [3:0]  compare_index;
  logic        compare_last;
  logic        compare_row;
  logic        both_valid;
  logic        any_intra;
  logic        any_cbf_y;
  logic        any_cbf_c;
  logic [1:0]  p_pred;
  logic [1:0]  q_pred;
  logic        same_00;
  logic        same_11;
  logic        same_01;
  logic        same_10;
  logic        p_same;
  logic [17:0] delta [8];
  logic        differ_00;
  logic        differ_11;
  logic        differ_01;
  logic        differ_10;

  // Decision stage
  logic [1:0]  p_count;
  logic [1:0]  q_count;
  logic        single_same;
  logic        single_differ;
  logic        motion;
  logic [1:0]  luma;
  logic [1:0]  chroma;
  logic [63:0] strengths;
  logic [63:0] row_result;
  logic        local_valid;
  logic        hold_valid;
  logic        hold_row;
  logic [63:0] hold_bs;

  // Subtract motion vector components by bytes
  // The two halves are subtracted side by side, signed high byte and unsigned low byte, to keep
  // the carry chain out of the compare stage. The next stage tells from both halves whether the
  // full difference lies within 7.
  function automatic logic [17:0] difference(input logic [15:0] a, input logic [15:0] b);
    logic [8:0] high;
    logic [8:0] low;
    high = {a[15], a[15:8]} - {b[15], b[15:8]};
    low = {1'b0, a[7:0]} - {1'b0, b[7:0]};
    return {high, low};
  endfunction

  // Flag a difference of half a sample or more
  // The difference is 256 high + low, with low between -255 and 255, so it lies within 7 only
  // for a high byte of 0, 1 or -1.
  function automatic logic far_apart(input logic [17:0] d);
    logic [8:0] high;
    logic [8:0] low;
    logic       near;
    high = d[17:9];
    low = d[8:0];
    near = ((high == 9'd0) & ($signed(low) < 9'sd8) & ($signed(low) > -9'sd8))
         | ((high == 9'd1) & ($signed(low) <= -9'sd249))
         | ((high == 9'h1ff) & ($signed(low) >= 9'sd249));
    return ~near;
  endfunction

  // Queue each column's entries as they arrive
  top_column_queue #(
    .WIDTH (83)
  ) u_p_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .entry_gclk (p_gclk),
    .entry_load (p_load),
    .in_valid   (p_valid),
    .in_ready   (p_ready),
    .in_data    (p_data[82:0]),
    .head_valid (p_head_valid),
    .head_pop   (take),
    .head_data  (p_entry)
  );

  top_column_queue #(
    .WIDTH (84)
  ) u_q_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .entry_gclk (q_gclk),
    .entry_load (q_load),
    .in_valid   (q_valid),
    .in_ready   (q_ready),
    .in_data    (q_data[83:0]),
    .head_valid (q_head_valid),
    .head_pop   (take),
    .head_data  (q_entry)
  );

  // Start a row only when the result slot of its ctu_y parity has been read
  // The first pair of a row then waits at the queue heads and both edge ports stall, so a
  // result is never overwritten before the merge reads it. The last pair of a row also waits
  // while an earlier result is still held for the chain.
  // The slot follows the Q column's ctu_y, because the merge looks the result up by the ctu_y
  // of the east tile's record, and the two tiles can be at rows of different parity.
  assign slot_free = ~slot_busy[q_entry[83]];
  assign take = p_head_valid & q_head_valid & (row_active | slot_free) & ((pair_index != 4'd15) | ~hold_valid);

  // Track rows and results in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      row_slot <= 1'b0;
      pair_index <= 4'd0;
      slot_busy <= 2'd0;
      ack_out <= 6'd0;
    end else begin
      ack_out <= ack_in;
      if (take) begin
        pair_index <= pair_index + 4'd1;
      end
      if (take & ~row_active) begin
        row_active <= 1'b1;
        row_slot <= q_entry[83];
      end else if (take & (pair_index == 4'd15)) begin
        row_active <= 1'b0;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (take & ~row_active & (q_entry[83] == 1'(slot))) begin
          slot_busy[slot] <= 1'b1;
        end else if (ack_mine[slot]) begin
          slot_busy[slot] <= 1'b0;
        end
      end
    end
  end

  assign ack_mine = ack_out[2*BOUNDARY +: 2];

  // Compare the pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= take;
    end
  end

  // Load the compare stage every cycle
  // compare_valid marks the pair, so the stage needs no enable, and take fans out only to the
  // queues and the row control.
  always_ff @(posedge clk) begin
    compare_index <= pair_index;
    compare_last <= (pair_index == 4'd15);
    compare_row <= row_active ? row_slot : q_entry[83];
    both_valid <= p_entry[82] & q_entry[82];
    any_intra <= p_entry[0] | q_entry[0];
    any_cbf_y <= p_entry[3] | q_entry[3];
    any_cbf_c <= p_entry[4] | p_entry[5] | q_entry[4] | q_entry[5];
    p_pred <= p_entry[2:1];
    q_pred <= q_entry[2:1];
    same_00 <= (p_entry[11:6] == q_entry[11:6]);
    same_11 <= (p_entry[17:12] == q_entry[17:12]);
    same_01 <= (p_entry[11:6] == q_entry[17:12]);
    same_10 <= (p_entry[17:12] == q_entry[11:6]);
    p_same <= (p_entry[11:6] == p_entry[17:12]);
    delta[0] <= difference(p_entry[33:18], q_entry[33:18]);
    delta[1] <= difference(p_entry[49:34], q_entry[49:34]);
    delta[2] <= difference(p_entry[65:50], q_entry[65:50]);
    delta[3] <= difference(p_entry[81:66], q_entry[81:66]);
    delta[4] <= difference(p_entry[33:18], q_entry[65:50]);
    delta[5] <= difference(p_entry[49:34], q_entry[81:66]);
    delta[6] <= difference(p_entry[65:50], q_entry[33:18]);
    delta[7] <= difference(p_entry[81:66], q_entry[49:34]);
  end

  // Compare vectors by list pairs, L0 with L0, L1 with L1, and across
  assign differ_00 = far_apart(delta[0]) | far_apart(delta[1]);
  assign differ_11 = far_apart(delta[2]) | far_apart(delta[3]);
  assign differ_01 = far_apart(delta[4]) | far_apart(delta[5]);
  assign differ_10 = far_apart(delta[6]) | far_apart(delta[7]);

  // Apply the motion rule
  assign p_count = {1'b0, p_pred[0]} + {1'b0, p_pred[1]};
  assign q_count = {1'b0, q_pred[0]} + {1'b0, q_pred[1]};

  always_comb begin
    case ({p_pred[1], q_pred[1]})
      2'b00:   single_same = same_00;
      2'b01:   single_same = same_01;
      2'b10:   single_same = same_10;
      default: single_same = same_11;
    endcase
    case ({p_pred[1], q_pred[1]})
      2'b00:   single_differ = differ_00;
      2'b01:   single_differ = differ_01;
      2'b10:   single_differ = differ_10;
      default: single_differ = differ_11;
    endcase
  end

  always_comb begin
    if (p_count != q_count) begin
      motion = 1'b1;
    end else if (p_count == 2'd0) begin
      motion = 1'b0;
    end else if (p_count == 2'd1) begin
      motion = ~single_same | single_differ;
    end else if (!((same_00 & same_11) | (same_01 & same_10))) begin
      motion = 1'b1;
    end else if (!p_same) begin
      motion = (same_00 & same_11) ? (differ_00 | differ_11) : (differ_01 | differ_10);
    end else begin
      motion = (differ_00 | differ_11) & (differ_01 | differ_10);
    end
  end

  // Pick the luma and chroma strengths
  always_comb begin
    if (!both_valid) begin
      luma = 2'd0;
      chroma = 2'd0;
    end else if (any_intra) begin
      luma = 2'd2;
      chroma = 2'd2;
    end else begin
      luma = any_cbf_y ? 2'd1 : {1'b0, motion};
      chroma = any_cbf_c ? 2'd1 : 2'd0;
    end
  end

  // Collect the row of strengths
  // Each nibble is written by a decoded compare, because synthesis reads a variable part-select
  // back with a negative offset that the simulator takes as 0.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (compare_valid && compare_index == 4'(i)) begin
        strengths[4*i +: 4] <= {chroma, luma};
      end
    end
  end

  assign row_result = {chroma, luma, strengths[59:0]};
  assign local_valid = compare_valid & compare_last;

  // Send a finished row west at once, or hold it while results from the east pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      out_valid <= up_valid | hold_valid | local_valid;
      if (local_valid & up_valid) begin
        hold_valid <= 1'b1;
      end else if (~up_valid) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (local_valid) begin
      hold_row <= compare_row;
      hold_bs <= row_result;
    end
  end

  always_ff @(posedge clk) begin
    if (up_valid) begin
      out_row <= up_row;
      out_boundary <= up_boundary;
      out_bs <= up_bs;
    end else if (hold_valid) begin
      out_row <= hold_row;
      out_boundary <= 2'(BOUNDARY);
      out_bs <= hold_bs;
    end else if (local_valid) begin
      out_row <= compare_row;
      out_boundary <= 2'(BOUNDARY);
      out_bs <= row_result;
    end
  end

endmodule
