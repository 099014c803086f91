// Output queue

module top_outq #(
  parameter int WIDTH = 513,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic [DEPTH-1:0] filled,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int SPARES = DEPTH - 1;
  localparam int COUNT_BITS = $clog2(DEPTH);
  localparam int GROUP_BITS = 64;
  localparam int DATA_GROUPS = (WIDTH - 1 + GROUP_BITS - 1) / GROUP_BITS;
  localparam int GROUPS = DATA_GROUPS + 1;

  logic [WIDTH-1:0]      spare [SPARES];
  logic [SPARES-1:0]     spare_head;
  logic [SPARES-1:0]     spare_tail;
  logic [SPARES-1:0]     spare_head_turned;
  logic [SPARES-1:0]     spare_tail_turned;
  logic [COUNT_BITS-1:0] spare_count;
  logic                  spare_any;
  logic                  head_load;
  logic [COUNT_BITS-1:0] count_if_load;
  logic [COUNT_BITS-1:0] count_if_hold;
  logic [SPARES-1:0]     head_if_load;
  logic [SPARES-1:0]     tail_if_load;
  logic [SPARES-1:0]     tail_if_hold;
  logic [SPARES-1:0]     pick_if_load;
  logic [SPARES-1:0]     pick_if_hold;
  logic                  valid_if_load;
  logic [COUNT_BITS:0]   total;
  logic [SPARES-1:0]     pick [GROUPS];
  logic [GROUPS-1:0]     valid_copy;
  logic                  clear;

  // The head register drives the port. Each 64-bit group of the head has its own copy of the
  // valid bit and of the spare select, so no select net fans out to the whole word.
  assign spare_any = (spare_count != '0);
  assign head_load = ~out_valid | out_ready;

  // Work out the next state for a cycle in which the head loads and for one in which it holds
  // The port's ready arrives late, so it only picks between the two at the end of each path.
  // A word pushed while the head holds, or while spares wait, goes to the tail spare.
  assign count_if_load = spare_any ? spare_count - COUNT_BITS'(1) + COUNT_BITS'(push) : '0;
  assign count_if_hold = spare_count + COUNT_BITS'(push);
  assign head_if_load = spare_any ? spare_head_turned : spare_head;
  assign tail_if_load = (push & spare_any) ? spare_tail_turned : spare_tail;
  assign tail_if_hold = push ? spare_tail_turned : spare_tail;
  assign pick_if_load = (count_if_load != '0) ? head_if_load : '0;
  assign pick_if_hold = (count_if_hold != '0) ? spare_head : '0;
  assign valid_if_load = spare_any | push;

  // Clear the queue from the landed core reset as well, so that tvalid is low by the third edge
  // of a reset
  assign clear = ~rst_n | ~port_rst_n;

  // Report the fill level from the registers, so that the port's ready reaches no more of them
  assign total = (COUNT_BITS + 1)'(out_valid) + {1'b0, spare_count};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      filled[i] = (total > (COUNT_BITS + 1)'(i));
    end
  end

  // Turn the one-hot spare pointers
  if (SPARES == 1) begin : g_one_spare
    assign spare_head = 1'b1;
    assign spare_tail = 1'b1;
    assign spare_head_turned = 1'b1;
    assign spare_tail_turned = 1'b1;
  end else begin : g_spares
    assign spare_head_turned = {spare_head[SPARES-2:0], spare_head[SPARES-1]};
    assign spare_tail_turned = {spare_tail[SPARES-2:0], spare_tail[SPARES-1]};

    always_ff @(posedge clk) begin
      if (clear) begin
        spare_head <= SPARES'(1);
        spare_tail <= SPARES'(1);
      end else begin
        spare_head <= head_load ? head_if_load : spare_head;
        spare_tail <= head_load ? tail_if_load : tail_if_hold;
      end
    end
  end

  // Write every word into the spare at the tail, also one that goes straight to the head
  // The tail spare is free whenever the producer may push, so the write needs no term of the
  // port's ready, and only the count decides whether the spare holds a word.
  for (genvar i = 0; i < SPARES; i++) begin : g_spare
    always_ff @(posedge clk) begin
      if (push & spare_tail[i]) begin
        spare[i] <= push_data;
      end
    end
  end

  // Update the spare count and the head valid, with a copy of the valid bit and the select for
  // every group
  always_ff @(posedge clk) begin
    if (clear) begin
      spare_count <= '0;
      out_valid <= 1'b0;
      valid_copy <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        pick[g] <= '0;
      end
    end else begin
      spare_count <= head_load ? count_if_load : count_if_hold;
      out_valid <= head_load ? valid_if_load : 1'b1;
      for (int g = 0; g < GROUPS; g++) begin
        valid_copy[g] <= (~valid_copy[g] | out_ready) ? valid_if_load : 1'b1;
        pick[g] <= (~valid_copy[g] | out_ready) ? pick_if_load : pick_if_hold;
      end
    end
  end

  // Load the head by groups, from the oldest spare or else from the input
  // The last group is the top bit (tlast) alone. It is reset, so that no control output is
  // unknown before the first word.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW = (g == DATA_GROUPS) ? WIDTH - 1 : g * GROUP_BITS;
    localparam int HIGH = (g == DATA_GROUPS) ? WIDTH - 1
                        : ((LOW + GROUP_BITS > WIDTH - 1) ? WIDTH - 2 : LOW + GROUP_BITS - 1);

    logic            group_load;
    logic [HIGH:LOW] group_next;

    assign group_load = (~valid_copy[g] | out_ready) & ((pick[g] != '0) | push);

    always_comb begin
      group_next = (pick[g] != '0) ? '0 : push_data[HIGH:LOW];
      for (int i = 0; i < SPARES; i++) begin
        if (pick[g][i]) begin
          group_next = group_next | spare[i][HIGH:LOW];
        end
      end
    end

    if (g == DATA_GROUPS) begin : g_last
      always_ff @(posedge clk) begin
        if (clear) begin
          out_data[HIGH] <= 1'b0;
        end else if (group_load) begin
          out_data[HIGH] <= group_next[HIGH];
        end
      end
    end else begin : g_body
      always_ff @(posedge clk) begin
        if (group_load) begin
          out_data[HIGH:LOW] <= group_next;
        end
      end
    end
  end

endmodule
