// Stream skid buffer

module lane_skid #(
  parameter int WIDTH = 8,
  parameter bit BYPASS = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,

  // port side
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             room_ok,

  // beats as they land
  output logic             land_valid,
  output logic [WIDTH-1:0] land_data,

  // consumer side
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Port register, then a two-entry queue
  logic             ready_q;
  logic             port_valid;
  logic             port_new;
  logic [WIDTH-1:0] port_data;
  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             back_valid;
  logic [WIDTH-1:0] back_data;

  logic             pop;
  logic             pop_direct;
  logic             port_move;
  logic             head_next;
  logic             back_next;
  logic             port_next;
  logic [1:0]       count_next;
  logic             ready_next;

  // Drop ready in the first cycle of a reset too, so that no beat is taken while the logic behind it is in reset
  assign in_ready   = ready_q & rst_n;
  assign land_valid = port_new;
  assign land_data  = port_data;

  // Serve the head, or the port register directly when bypassing an empty queue
  if (BYPASS) begin : g_bypass
    assign out_valid  = head_valid | port_valid;
    assign out_data   = head_valid ? head_data : port_data;
    assign pop_direct = ~head_valid & port_valid & out_ready;
  end else begin : g_plain
    assign out_valid  = head_valid;
    assign out_data   = head_data;
    assign pop_direct = 1'b0;
  end

  assign pop = head_valid & out_ready;

  // Move the port beat into the queue when a place is free after the pop
  always_comb begin
    port_move = 1'b0;
    if (port_valid && !pop_direct) begin
      if (!head_valid || !back_valid || pop) begin
        port_move = 1'b1;
      end
    end
  end

  // Update the occupancy
  always_comb begin
    head_next = head_valid;
    back_next = back_valid;
    if (pop) begin
      head_next = back_valid | port_move;
      back_next = back_valid & port_move;
    end else if (port_move) begin
      head_next = 1'b1;
      back_next = head_valid;
    end
    port_next  = port_valid & ~port_move & ~pop_direct;
    count_next = {1'b0, head_next} + {1'b0, back_next};
  end

  // Accept a new beat only if the beat that may already be on its way can still move on
  always_comb begin
    if (ready_q) begin
      ready_next = (count_next <= 2'd1);
    end else begin
      ready_next = ({1'b0, count_next} + {2'b00, port_next}) <= 3'd2;
    end
    ready_next = ready_next & room_ok;
  end

  // Load the port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      port_valid <= 1'b0;
      port_new   <= 1'b0;
    end else begin
      ready_q <= ready_next;
      if (ready_q) begin
        port_valid <= in_valid;
        port_new   <= in_valid;
      end else begin
        port_valid <= port_next;
        port_new   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      port_data <= in_data;
    end
  end

  // Shift the queue entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      head_valid <= head_next;
      back_valid <= back_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (back_valid) begin
        head_data <= back_data;
      end else if (port_move) begin
        head_data <= port_data;
      end
      if (back_valid && port_move) begin
        back_data <= port_data;
      end
    end else if (port_move) begin
      if (head_valid) begin
        back_data <= port_data;
      end else begin
        head_data <= port_data;
      end
    end
  end

endmodule
