// Tile-edge column buffer

module lane_edge (
  input  logic         clk,
  input  logic         rst_n,

  // unit mode fields of the column
  input  logic         hit_valid,
  input  logic [2:0]   hit_buf,
  input  logic [3:0]   hit_row,
  input  logic [81:0]  hit_data,

  // buffer bookkeeping
  input  logic         meta_valid,
  input  logic [2:0]   meta_buf,
  input  logic [7:0]   meta_ctu_y,
  input  logic [7:0]   meta_pic_num,
  input  logic [3:0]   meta_height8,
  input  logic         done_valid,
  input  logic [2:0]   done_buf,
  input  logic         close_valid,
  input  logic [2:0]   close_buf,
  input  logic         close_error,
  output logic         col_free,

  // SRAM port
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [63:0]  ram_wdata,
  input  logic [63:0]  ram_rdata,

  // column port
  output logic         edge_valid,
  input  logic         edge_ready,
  output logic         edge_last,
  output logic [127:0] edge_data
);

  // Write an entry as two 64-bit words
  logic [1:0]  write_stage;
  logic [2:0]  write_buf;
  logic [3:0]  write_row;
  logic [81:0] write_data;
  logic        write_busy;

  assign write_busy = (write_stage != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_stage <= 2'd0;
    end else if (hit_valid) begin
      write_stage <= 2'd1;
    end else if (write_stage == 2'd1) begin
      write_stage <= 2'd2;
    end else begin
      write_stage <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_valid) begin
      write_buf  <= hit_buf;
      write_row  <= hit_row;
      write_data <= hit_data;
    end
  end

  // Buffer state
  logic [7:0] closed;
  logic [7:0] written;
  logic [7:0] failed;
  logic [7:0] ctu_y [8];
  logic [7:0] pic_num [8];
  logic [3:0] height8 [8];

  typedef enum logic [2:0] {
    R_WAIT,
    R_LO,
    R_HI,
    R_HI2,
    R_CAP,
    R_NEXT
  } send_state_t;

  send_state_t     send_state;
  logic [2:0]  send_buf;
  logic [3:0]  send_row;
  logic [63:0] low_word;
  logic        row_valid;
  logic        rd_issue;
  logic        load_out;
  logic        entry_valid;
  logic [81:0] entry_mode;
  logic        release_buf;

  assign row_valid = ~failed[send_buf] & ({1'b0, send_row} < {height8[send_buf], 1'b0});

  // Give writes the port and read in the free cycles
  always_comb begin
    rd_issue    = 1'b0;
    load_out    = 1'b0;
    entry_valid = 1'b0;
    entry_mode  = '0;
    case (send_state)
      R_LO: begin
        if (row_valid) begin
          rd_issue = ~write_busy;
        end else begin
          load_out = 1'b1;
        end
      end
      R_HI: begin
        rd_issue = ~write_busy;
      end
      R_HI2: begin
        rd_issue = ~write_busy;
      end
      R_CAP: begin
        load_out    = 1'b1;
        entry_valid = 1'b1;
        entry_mode  = {ram_rdata[17:0], low_word};
      end
      default: begin
      end
    endcase
  end

  assign release_buf = load_out & (send_row == 4'd15);

  always_comb begin
    ram_ce    = write_busy | rd_issue;
    ram_we    = write_busy;
    ram_wdata = (write_stage == 2'd1) ? write_data[63:0] : {46'd0, write_data[81:64]};
    if (write_busy) begin
      ram_addr = {write_buf, write_row, write_stage == 2'd2};
    end else begin
      ram_addr = {send_buf, send_row, send_state != R_LO};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_state <= R_WAIT;
      send_buf   <= 3'd0;
      send_row   <= 4'd0;
    end else begin
      case (send_state)
        R_WAIT: begin
          if (closed[send_buf] && written[send_buf] && !edge_valid) begin
            send_state <= R_LO;
            send_row   <= 4'd0;
          end
        end
        R_LO: begin
          if (rd_issue) begin
            send_state <= R_HI;
          end else if (load_out) begin
            send_state <= R_NEXT;
          end
        end
        R_HI: begin
          send_state <= rd_issue ? R_CAP : R_HI2;
        end
        R_HI2: begin
          if (rd_issue) begin
            send_state <= R_CAP;
          end
        end
        R_CAP: begin
          send_state <= R_NEXT;
        end
        default: begin
          if (!edge_valid) begin
            send_state <= R_LO;
            send_row   <= send_row + 4'd1;
          end
        end
      endcase
      if (release_buf) begin
        send_state <= R_WAIT;
        send_buf   <= send_buf + 3'd1;
      end
    end
  end

  // Keep the low word, which is valid only in the cycle after its read
  always_ff @(posedge clk) begin
    if (send_state == R_HI) begin
      low_word <= ram_rdata;
    end
  end

  // Track the buffer flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed  <= 8'd0;
      written <= 8'd0;
      failed  <= 8'd0;
    end else begin
      if (release_buf) begin
        closed[send_buf]  <= 1'b0;
        written[send_buf] <= 1'b0;
      end
      if (done_valid) begin
        written[done_buf] <= 1'b1;
      end
      if (close_valid) begin
        closed[close_buf] <= 1'b1;
        failed[close_buf] <= close_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (meta_valid) begin
      ctu_y[meta_buf]   <= meta_ctu_y;
      pic_num[meta_buf] <= meta_pic_num;
      height8[meta_buf] <= meta_height8;
    end
  end

  assign col_free = release_buf;

  // Drive the column port
  logic [98:0] entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      edge_last  <= 1'b0;
      entry_q    <= '0;
    end else begin
      if (load_out) begin
        edge_valid <= 1'b1;
        edge_last  <= (send_row == 4'd15);
        entry_q    <= {pic_num[send_buf], ctu_y[send_buf], entry_valid, entry_mode};
      end else if (edge_ready) begin
        edge_valid <= 1'b0;
      end
    end
  end

  // Tie off the reserved bits
  assign edge_data = {29'd0, entry_q};

endmodule
