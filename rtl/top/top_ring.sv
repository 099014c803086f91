// Register ring node

module top_ring
  import tmc_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_ready,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_ready,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [15:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_done,
  input  logic [1:0]  cmd_status,
  input  logic [31:0] cmd_rdata
);

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_DATA,
    RING_EXEC,
    RING_WAIT,
    RING_RESP_CMD,
    RING_RESP_DATA
  } ring_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK,
    CORE_DRAIN
  } core_state_t;

  // Ring half
  ring_state_t ring_state;
  logic        in_valid;
  logic [31:0] in_data;
  logic        data_phase;
  logic        passing;
  logic        command_flit;
  logic        for_node;
  logic        pass_now;
  logic [31:0] message_cmd;
  logic [31:0] message_data;
  logic [15:0] message_addr;
  logic        message_write;
  logic        ring_local;
  logic        core_listed;
  logic [1:0]  resp_status;
  logic [31:0] resp_data;
  logic [31:0] scratch;
  logic [31:0] local_value;
  logic [1:0]  local_status;
  logic        req;
  logic        ack_seen;

  // Core half
  core_state_t core_state;
  logic        req_seen;
  logic        armed;
  logic        ack;
  logic [1:0]  held_status;
  logic [31:0] held_rdata;

  // Land the ring input
  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
  end

  // Classify the flit
  assign command_flit = in_valid & ~data_phase;
  assign for_node = (in_data[27:20] == RING_NODE_ID) & ~in_data[30];
  assign pass_now = in_valid & (command_flit ? ~for_node : passing);

  // Decode the held message
  assign message_addr = message_cmd[15:0];
  assign message_write = message_cmd[31];
  assign ring_local = (message_addr[15:8] == 8'h00);
  assign core_listed = (message_addr[15:2] == 14'h0040)
                     | ((message_addr[15:6] == 10'h008) & (message_addr[3:0] <= 4'd4));

  // Read the ring registers
  always_comb begin
    local_status = 2'd0;
    local_value = 32'd0;
    case (message_addr)
      16'h0000: local_value = BLOCK_ID;
      16'h0001: local_value = scratch;
      16'h0002: local_value = {31'd0, core_ready};
      default:  local_status = 2'd2;
    endcase
  end

  // Track message framing
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      data_phase <= 1'b0;
      passing <= 1'b0;
    end else begin
      if (in_valid) begin
        data_phase <= ~data_phase;
      end
      if (command_flit) begin
        passing <= ~for_node;
      end
    end
  end

  // Hold the message for the crossing
  // These registers take no reset, because the core half may be sampling them when a ring reset
  // starts.
  always_ff @(posedge ring_clk) begin
    if (command_flit & for_node & (ring_state == RING_IDLE)) begin
      message_cmd <= in_data;
    end
    if (in_valid & data_phase & (ring_state == RING_DATA)) begin
      message_data <= in_data;
    end
  end

  // Execute the access
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      req <= 1'b0;
      scratch <= 32'd0;
      resp_status <= 2'd0;
      resp_data <= 32'd0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (command_flit & for_node) begin
            ring_state <= RING_DATA;
          end
        end
        RING_DATA: begin
          if (in_valid & data_phase) begin
            ring_state <= RING_EXEC;
          end
        end
        RING_EXEC: begin
          if (ring_local) begin
            resp_status <= local_status;
            resp_data <= message_write ? message_data : local_value;
            if (message_write & (message_addr == 16'h0001)) begin
              scratch <= message_data;
            end
            ring_state <= RING_RESP_CMD;
          end else if (!core_listed) begin
            resp_status <= 2'd2;
            resp_data <= message_write ? message_data : 32'd0;
            ring_state <= RING_RESP_CMD;
          end else if (!core_ready) begin
            resp_status <= 2'd1;
            resp_data <= message_write ? message_data : 32'd0;
            ring_state <= RING_RESP_CMD;
          end else if (!ack_seen) begin
            req <= 1'b1;
            ring_state <= RING_WAIT;
          end
        end
        RING_WAIT: begin
          if (ack_seen) begin
            req <= 1'b0;
            resp_status <= held_status;
            resp_data <= message_write ? message_data : held_rdata;
            ring_state <= RING_RESP_CMD;
          end else if (!core_ready) begin
            req <= 1'b0;
            resp_status <= 2'd1;
            resp_data <= message_write ? message_data : 32'd0;
            ring_state <= RING_RESP_CMD;
          end
        end
        RING_RESP_CMD: begin
          if (!pass_now) begin
            ring_state <= RING_RESP_DATA;
          end
        end
        RING_RESP_DATA: begin
          if (!pass_now) begin
            ring_state <= RING_IDLE;
          end
        end
        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  // Drive the ring output
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 32'd0;
    end else if (pass_now) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= in_data;
    end else if (ring_state == RING_RESP_CMD) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {message_write, 1'b1, resp_status, RING_NODE_ID, 4'd0, message_addr};
    end else if (ring_state == RING_RESP_DATA) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= resp_data;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  // Synchronise the request
  tmc_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // Synchronise the acknowledge
  tmc_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // Run the core half of the handshake
  // A ring reset clears this half through ring_ready, and the half then waits to see the request
  // low before it takes another, so that a request cut off by the reset is never replayed.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      armed <= 1'b0;
      ack <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      armed <= ring_ready & (armed | ~req_seen);
      cmd_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (req_seen & armed & ring_ready) begin
            cmd_valid <= 1'b1;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (cmd_done & ring_ready) begin
            ack <= 1'b1;
            core_state <= CORE_ACK;
          end else if (cmd_done) begin
            core_state <= CORE_IDLE;
          end else if (!ring_ready) begin
            core_state <= CORE_DRAIN;
          end
        end
        CORE_ACK: begin
          if (!req_seen | !ring_ready) begin
            ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        CORE_DRAIN: begin
          if (cmd_done) begin
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Take the held message into the core domain
  always_ff @(posedge core_clk) begin
    if ((core_state == CORE_IDLE) & req_seen & armed & ring_ready) begin
      cmd_write <= message_write;
      cmd_addr <= message_addr;
      cmd_wdata <= message_data;
    end
  end

  // Hold the response for the ring half
  always_ff @(posedge core_clk) begin
    if ((core_state == CORE_BUSY) & cmd_done) begin
      held_status <= cmd_status;
      held_rdata <= cmd_rdata;
    end
  end

endmodule
