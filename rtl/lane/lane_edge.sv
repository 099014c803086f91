// Tile-edge column queue

module lane_edge (
  input  logic         clk,
  input  logic         rst_n,

  // unit mode fields of the column, in row order
  input  logic         hit_valid,
  input  logic         hit_final,
  input  logic [2:0]   hit_buf,
  input  logic [3:0]   hit_row,
  input  logic [81:0]  hit_data,

  // column bookkeeping
  input  logic         meta_valid,
  input  logic [2:0]   meta_buf,
  input  logic [7:0]   meta_ctu_y,
  input  logic [7:0]   meta_pic_num,
  input  logic         done_valid,
  input  logic [2:0]   done_buf,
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

  // Stage each entry and write it as two 64-bit words
  logic        stage_full;
  logic [1:0]  write_stage;
  logic [2:0]  write_buf;
  logic [3:0]  write_row;
  logic [81:0] write_data;
  logic        write_busy;

  assign write_busy = (write_stage != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_full  <= 1'b0;
      write_stage <= 2'd0;
    end else begin
      if (hit_valid) begin
        stage_full <= 1'b1;
      end
      if (hit_valid) begin
        write_stage <= 2'd1;
      end else if (write_stage == 2'd1) begin
        write_stage <= 2'd2;
      end else begin
        write_stage <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hit_valid) begin
      write_buf  <= hit_buf;
      write_row  <= hit_row;
      write_data <= hit_data;
    end
  end

  // Column state by buffer
  logic [4:0]  count [8];
  logic [7:0]  done;
  logic [7:0]  ctu_y [8];
  logic [7:0]  pic_num [8];

  // Send pointer
  typedef enum logic [1:0] {
    S_PICK,
    S_HIGH,
    S_WAIT,
    S_PUSH
  } send_state_t;

  send_state_t send_state;
  logic [2:0]  send_buf;
  logic [3:0]  send_row;
  logic [63:0] low_word;
  logic        real_row;
  logic        filler_row;
  logic        stage_match;
  logic        room;
  logic        read_low;
  logic        read_high;
  logic        push;
  logic        push_real;
  logic [81:0] push_mode;
  logic        release_buf;
  logic        pre_valid;

  assign real_row    = ({1'b0, send_row} < count[send_buf]);
  assign filler_row  = ~real_row & done[send_buf];
  assign stage_match = stage_full & (write_buf == send_buf) & (write_row == send_row);
  assign room        = ~pre_valid;

  // Pick the source of the entry at the pointer
  // An entry still in the stage leaves from there, so a column goes out as fast as its units
  // are parsed while the port keeps up. Entries behind a stalled port are read back from the
  // SRAM, whose writes take priority.
  always_comb begin
    read_low  = 1'b0;
    read_high = 1'b0;
    push      = 1'b0;
    push_real = 1'b0;
    push_mode = write_data;
    case (send_state)
      S_PICK: begin
        if (room && real_row && stage_match) begin
          push      = 1'b1;
          push_real = 1'b1;
        end else if (room && real_row) begin
          read_low = ~write_busy;
        end else if (room && filler_row) begin
          push = 1'b1;
        end
      end
      S_HIGH, S_WAIT: begin
        read_high = ~write_busy;
      end
      default: begin
        push      = 1'b1;
        push_real = 1'b1;
        push_mode = {ram_rdata[17:0], low_word};
      end
    endcase
  end

  assign release_buf = push & (send_row == 4'd15);
  assign col_free    = release_buf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_state <= S_PICK;
      send_buf   <= 3'd0;
      send_row   <= 4'd0;
    end else begin
      case (send_state)
        S_PICK: begin
          if (read_low) begin
            send_state <= S_HIGH;
          end
        end
        S_HIGH: begin
          send_state <= read_high ? S_PUSH : S_WAIT;
        end
        S_WAIT: begin
          if (read_high) begin
            send_state <= S_PUSH;
          end
        end
        default: begin
          send_state <= S_PICK;
        end
      endcase
      if (push) begin
        send_row <= send_row + 4'd1;
      end
      if (release_buf) begin
        send_buf <= send_buf + 3'd1;
      end
    end
  end

  // Keep the low word, which is valid only in the cycle after its read
  always_ff @(posedge clk) begin
    if (send_state == S_HIGH) begin
      low_word <= ram_rdata;
    end
  end

  // Share the SRAM port
  always_comb begin
    ram_ce    = write_busy | read_low | read_high;
    ram_we    = write_busy;
    ram_wdata = (write_stage == 2'd1) ? write_data[63:0] : {46'd0, write_data[81:64]};
    if (write_busy) begin
      ram_addr = {write_buf, write_row, write_stage == 2'd2};
    end else begin
      ram_addr = {send_buf, send_row, read_high};
    end
  end

  // Count the parsed rows of each column and free it after its last entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 8; b++) begin
        count[b] <= 5'd0;
      end
      done <= 8'd0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (release_buf && send_buf == 3'(b)) begin
          count[b] <= 5'd0;
          done[b]  <= 1'b0;
        end else begin
          if (hit_valid && hit_buf == 3'(b)) begin
            count[b] <= count[b] + 5'd1;
          end
          if ((hit_valid && hit_final && hit_buf == 3'(b)) || (done_valid && done_buf == 3'(b))) begin
            done[b] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (meta_valid) begin
      ctu_y[meta_buf]   <= meta_ctu_y;
      pic_num[meta_buf] <= meta_pic_num;
    end
  end

  // Build the entry
  logic [98:0] push_entry;

  assign push_entry = {pic_num[send_buf], ctu_y[send_buf], push_real, push_real ? push_mode : 82'd0};

  // Hold up to two entries at the port
  logic        out_free;
  logic        pre_last;
  logic [98:0] pre_entry;
  logic [98:0] out_entry;

  assign out_free = ~edge_valid | edge_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      edge_last  <= 1'b0;
      pre_valid  <= 1'b0;
    end else begin
      if (out_free) begin
        if (pre_valid) begin
          edge_valid <= 1'b1;
          edge_last  <= pre_last;
        end else if (push) begin
          edge_valid <= 1'b1;
          edge_last  <= (send_row == 4'd15);
        end else begin
          edge_valid <= 1'b0;
        end
      end
      pre_valid <= (pre_valid & ~out_free) | (push & ~out_free);
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && pre_valid) begin
      out_entry <= pre_entry;
    end else if (out_free && push) begin
      out_entry <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      pre_last  <= (send_row == 4'd15);
      pre_entry <= push_entry;
    end
  end

  // Tie off the reserved bits
  assign edge_data = {29'd0, out_entry};

endmodule
