// Lane registers

module lane_ctl (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // register chain
  input  logic        reg_in_valid,
  input  logic [47:0] reg_in_data,
  output logic        reg_out_valid,
  output logic [47:0] reg_out_data,

  // CTU closes
  input  logic        closed_valid,
  input  logic        closed_error,
  input  logic        closed_sub,
  input  logic [3:0]  closed_cause,
  input  logic        stray,

  // configuration
  output logic        cg_enable
);

  logic [3:0]  status;
  logic [15:0] err_ctus;
  logic [31:0] ctus;
  logic [31:0] scratch;

  // Decode the message
  logic [31:0] msg_data;
  logic [7:0]  msg_addr;
  logic        msg_write;
  logic [1:0]  msg_hops;
  logic        msg_done;
  logic        execute;
  logic        write_hit;
  logic [31:0] read_value;

  assign msg_data  = reg_in_data[31:0];
  assign msg_addr  = reg_in_data[39:32];
  assign msg_write = reg_in_data[40];
  assign msg_hops  = reg_in_data[42:41];
  assign msg_done  = reg_in_data[43];
  assign execute   = reg_in_valid & ~msg_done & (msg_hops == 2'd0);
  assign write_hit = execute & msg_write;

  // Read the register ahead of the output register, because the chain passes a message in one cycle
  always_comb begin
    case (msg_addr)
      8'd0: read_value = {28'd0, status};
      8'd1: read_value = {16'd0, err_ctus};
      8'd2: read_value = ctus;
      8'd3: read_value = {31'd0, cg_enable};
      8'd4: read_value = scratch;
      default: read_value = 32'd0;
    endcase
  end

  logic [43:0] out_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reg_out_valid <= 1'b0;
      out_q         <= '0;
    end else begin
      reg_out_valid <= reg_in_valid;
      if (reg_in_valid) begin
        if (execute) begin
          out_q <= {1'b1, 2'd0, msg_write, msg_addr, msg_write ? msg_data : read_value};
        end else if (!msg_done) begin
          out_q <= {1'b0, msg_hops - 2'd1, msg_write, msg_addr, msg_data};
        end else begin
          out_q <= reg_in_data[43:0];
        end
      end
    end
  end

  // Send reserved bits as 0
  assign reg_out_data = {4'd0, out_q};

  // Update status and counters. A cause that arrives with a clear stays set, and a dropped CTU that fits no position counts as a position mismatch.
  logic [3:0] status_set;

  always_comb begin
    status_set = (closed_valid && closed_error && !closed_sub) ? closed_cause : 4'd0;
    status_set[0] = status_set[0] | stray;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status    <= 4'd0;
      err_ctus  <= 16'd0;
      ctus      <= 32'd0;
      scratch   <= 32'd0;
      cg_enable <= 1'b1;
    end else begin
      if (write_hit && msg_addr == 8'd0) begin
        status <= (status & ~msg_data[3:0]) | status_set;
      end else begin
        status <= status | status_set;
      end
      if (closed_valid && closed_error && err_ctus != 16'hFFFF) begin
        err_ctus <= err_ctus + 16'd1;
      end
      if (closed_valid) begin
        ctus <= ctus + 32'd1;
      end
      if (write_hit && msg_addr == 8'd3) begin
        cg_enable <= msg_data[0];
      end
      if (write_hit && msg_addr == 8'd4) begin
        scratch <= msg_data;
      end
    end
  end

endmodule
