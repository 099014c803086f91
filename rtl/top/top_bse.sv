// Cross-tile boundary strength engine

module top_bse #(
  parameter int BOUNDARY = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         p_gclk,
  input  logic         q_gclk,
  output logic         p_load,
  output logic         q_load,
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
  logic [83:0] p_entry;
  logic [82:0] q_entry;
  logic        p_held;
  logic        q_held;
  logic        p_accept;
  logic        q_accept;
  logic        take;
  logic        p_held_next;
  logic        q_held_next;

  // Row control
  logic        row_active;
  logic        row_slot;
  logic        row_end;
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
  logic [16:0] delta [8];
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
  logic        result_valid;
  logic        result_row;
  logic        inject;

  // Subtract motion vector components
  function automatic logic [16:0] difference(input logic [15:0] a, input logic [15:0] b);
    return {a[15], a} - {b[15], b};
  endfunction

  // Flag a difference of half a sample or more
  function automatic logic far_apart(input logic [16:0] d);
    return ($signed(d) >= 17'sd8) | ($signed(d) <= -17'sd8);
  endfunction

  // Start a row only when the result slot of its ctu_y parity has been read
  // The first pair of a row waits in the holding registers until then, so both columns stall
  // and a result is never overwritten before the merge reads it.
  assign slot_free = ~slot_busy[p_entry[83]] & ~compare_valid & ~result_valid;

  // Join the two columns entry by entry
  assign p_accept = p_valid & p_ready;
  assign q_accept = q_valid & q_ready;
  assign take = p_held & q_held & (row_active | slot_free);
  assign p_held_next = p_accept | (p_held & ~take);
  assign q_held_next = q_accept | (q_held & ~take);
  assign row_end = take & (pair_index == 4'd15);

  // Load holding registers while they are empty
  assign p_load = p_ready;
  assign q_load = q_ready;

  always_ff @(posedge p_gclk) begin
    p_entry <= p_data[83:0];
  end

  always_ff @(posedge q_gclk) begin
    q_entry <= q_data[82:0];
  end

  // Track rows and results in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_held <= 1'b0;
      q_held <= 1'b0;
      p_ready <= 1'b0;
      q_ready <= 1'b0;
      row_active <= 1'b0;
      row_slot <= 1'b0;
      pair_index <= 4'd0;
      slot_busy <= 2'd0;
      ack_out <= 6'd0;
    end else begin
      p_held <= p_held_next;
      q_held <= q_held_next;
      p_ready <= ~p_held_next;
      q_ready <= ~q_held_next;
      ack_out <= ack_in;
      if (take) begin
        pair_index <= pair_index + 4'd1;
      end
      if (take & ~row_active) begin
        row_active <= 1'b1;
        row_slot <= p_entry[83];
      end else if (row_end) begin
        row_active <= 1'b0;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (take & ~row_active & (p_entry[83] == 1'(slot))) begin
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

  always_ff @(posedge clk) begin
    if (take) begin
      compare_index <= pair_index;
      compare_last <= (pair_index == 4'd15);
      compare_row <= row_active ? row_slot : p_entry[83];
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
  always_ff @(posedge clk) begin
    if (compare_valid) begin
      strengths[4*compare_index +: 4] <= {chroma, luma};
    end
  end

  // Hold the result until the chain has room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_row <= 1'b0;
    end else begin
      if (compare_valid & compare_last) begin
        result_valid <= 1'b1;
        result_row <= compare_row;
      end else if (inject) begin
        result_valid <= 1'b0;
      end
    end
  end

  // Pass results west, adding this boundary's when the chain is free
  assign inject = result_valid & ~up_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= up_valid | result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (up_valid) begin
      out_row <= up_row;
      out_boundary <= up_boundary;
      out_bs <= up_bs;
    end else if (result_valid) begin
      out_row <= result_row;
      out_boundary <= 2'(BOUNDARY);
      out_bs <= strengths;
    end
  end

endmodule
