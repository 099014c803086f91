// Core register file

module top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [15:0] cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        cmd_done,
  output logic [1:0]  cmd_status,
  output logic [31:0] cmd_rdata,
  input  logic        record_sent,
  input  logic        packet_sent,
  input  logic [4:0]  error_flags,
  output logic        chain_valid,
  output logic [47:0] chain_data,
  input  logic        return_valid,
  input  logic [47:0] return_data
);

  logic        chain_busy;
  logic        top_hit;
  logic        lane_hit;
  logic [31:0] scratch;
  logic [31:0] records;
  logic [31:0] packets;
  logic [4:0]  errors;
  logic [31:0] top_value;
  logic [4:0]  error_clear;

  // Decode the address
  assign top_hit = (cmd_addr[15:2] == 14'h0040);
  assign lane_hit = (cmd_addr[15:6] == 10'h008) & (cmd_addr[3:0] <= 4'd4);

  // Read the top registers
  always_comb begin
    case (cmd_addr[1:0])
      2'd0:    top_value = scratch;
      2'd1:    top_value = records;
      2'd2:    top_value = packets;
      default: top_value = {27'd0, errors};
    endcase
  end

  // Clear error bits on a write of 1
  assign error_clear = (cmd_valid & cmd_write & top_hit & (cmd_addr[1:0] == 2'd3)) ? cmd_wdata[4:0] : 5'd0;

  // Execute accesses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_done <= 1'b0;
      cmd_status <= 2'd0;
      cmd_rdata <= 32'd0;
      chain_busy <= 1'b0;
      chain_valid <= 1'b0;
      chain_data <= 48'd0;
      scratch <= 32'd0;
    end else begin
      cmd_done <= 1'b0;
      chain_valid <= 1'b0;
      if (cmd_valid & top_hit) begin
        cmd_done <= 1'b1;
        cmd_status <= 2'd0;
        cmd_rdata <= cmd_write ? cmd_wdata : top_value;
        if (cmd_write & (cmd_addr[1:0] == 2'd0)) begin
          scratch <= cmd_wdata;
        end
      end else if (cmd_valid & lane_hit) begin
        chain_busy <= 1'b1;
        chain_valid <= 1'b1;
        chain_data <= {4'd0, 1'b0, cmd_addr[5:4], cmd_write, 4'd0, cmd_addr[3:0], cmd_wdata};
      end else if (cmd_valid) begin
        cmd_done <= 1'b1;
        cmd_status <= 2'd2;
        cmd_rdata <= cmd_write ? cmd_wdata : 32'd0;
      end else if (chain_busy & return_valid) begin
        chain_busy <= 1'b0;
        cmd_done <= 1'b1;
        cmd_status <= return_data[43] ? 2'd0 : 2'd2;
        cmd_rdata <= return_data[31:0];
      end
    end
  end

  // Count records and packets, and collect errors
  // A new error wins over a clear of the same bit in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      records <= 32'd0;
      packets <= 32'd0;
      errors <= 5'd0;
    end else begin
      if (record_sent) begin
        records <= records + 32'd1;
      end
      if (packet_sent) begin
        packets <= packets + 32'd1;
      end
      errors <= (errors & ~error_clear) | error_flags;
    end
  end

endmodule
