// Record queue

module lane_rec (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // record words from the parser
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [3:0]   wr_slot,
  input  logic [2:0]   wr_word,
  input  logic [255:0] wr_data,
  input  logic         body_done,

  // CTU closes
  input  logic         closed_valid,
  input  logic         closed_error,
  input  logic         closed_sub,
  input  logic [3:0]   closed_cause,
  input  logic         closed_row_end,
  output logic         slot_free,

  // record port
  input  logic         rec_grant,
  input  logic         rec_grant_row,
  output logic         rec_valid,
  output logic         rec_last,
  output logic [255:0] rec_data
);

  // Register the grant inputs
  logic grant_q;
  logic grant_row_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      grant_q     <= 1'b0;
      grant_row_q <= 1'b0;
    end else begin
      grant_q     <= rec_grant;
      grant_row_q <= rec_grant_row;
    end
  end

  // Record state per slot
  logic [15:0] slot_error;
  logic [15:0] slot_sub;
  logic [15:0] slot_row_end;
  logic [3:0]  slot_cause [16];

  // Count closed and written records, since slots are closed, written and read in CTU order
  logic [4:0]  head;
  logic [4:0]  closed_count;
  logic [4:0]  body_count;
  logic [4:0]  closed_next;
  logic [4:0]  body_next;

  assign closed_next = closed_count + {4'd0, closed_valid};
  assign body_next   = body_count + {4'd0, body_done};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      closed_count <= 5'd0;
      body_count   <= 5'd0;
    end else begin
      closed_count <= closed_next;
      body_count   <= body_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (closed_valid) begin
      slot_error[closed_count[3:0]]   <= closed_error;
      slot_sub[closed_count[3:0]]     <= closed_sub;
      slot_row_end[closed_count[3:0]] <= closed_row_end;
      slot_cause[closed_count[3:0]]   <= closed_cause;
    end
  end

  // Permissions and row parity
  logic        close_here;
  logic [4:0]  permits;
  logic        parity;
  logic        grant_match;
  logic        have_permit;
  logic        rd_busy;
  logic [2:0]  rd_word;
  logic [3:0]  rd_slot;
  logic        start;
  logic        head_ready;
  logic        row_end;

  assign grant_match = grant_q & (grant_row_q == parity);
  assign have_permit = (permits != 5'd0) | grant_match;
  assign head_ready  = (closed_next != head) & (body_next != head);
  assign row_end     = close_here ? closed_row_end : slot_row_end[head[3:0]];

  // Start the next record so that its first read follows the last read of the one before
  assign start = have_permit & head_ready & (~rd_busy | (rd_word == 3'd7));

  // Count permissions and toggle the row parity at a row end
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      permits <= 5'd0;
      parity  <= 1'b0;
    end else if (start && row_end) begin
      permits <= 5'd0;
      parity  <= ~parity;
    end else if (start) begin
      permits <= permits + {4'd0, grant_match} - 5'd1;
    end else if (grant_match && permits != 5'd31) begin
      permits <= permits + 5'd1;
    end
  end

  // Step through the eight words
  logic        out_error;
  logic        out_sub;
  logic [3:0]  out_cause;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rd_busy <= 1'b0;
      rd_word <= 3'd0;
      head    <= 5'd0;
    end else begin
      if (start) begin
        rd_busy <= 1'b1;
        rd_word <= 3'd0;
        head    <= head + 5'd1;
      end else if (rd_busy) begin
        rd_word <= rd_word + 3'd1;
        if (rd_word == 3'd7) begin
          rd_busy <= 1'b0;
        end
      end
    end
  end

  // Take the flags from the close itself when it lands in the cycle of the start
  assign close_here = closed_valid & (closed_count == head);

  always_ff @(posedge core_clk) begin
    if (start) begin
      rd_slot   <= head[3:0];
      out_error <= close_here ? closed_error : slot_error[head[3:0]];
      out_sub   <= close_here ? closed_sub : slot_sub[head[3:0]];
      out_cause <= close_here ? closed_cause : slot_cause[head[3:0]];
    end
  end

  assign slot_free = rd_busy & (rd_word == 3'd7);

  // Bank the queue by word parity. A record's reads alternate banks, so a write waits at most one cycle.
  logic         rd_bank;
  logic         wr_bank;
  logic         rq0_ce;
  logic         rq0_we;
  logic [5:0]   rq0_addr;
  logic         rq1_ce;
  logic         rq1_we;
  logic [5:0]   rq1_addr;
  logic [255:0] rq0_rdata;
  logic [255:0] rq1_rdata;
  logic [5:0]   rd_addr;
  logic [5:0]   wr_addr;

  assign rd_bank  = rd_word[0];
  assign wr_bank  = wr_word[0];
  assign wr_ready = wr_valid & ~(rd_busy & (rd_bank == wr_bank));
  assign rd_addr  = {rd_slot, rd_word[2:1]};
  assign wr_addr  = {wr_slot, wr_word[2:1]};

  always_comb begin
    rq0_we   = wr_ready & ~wr_bank;
    rq1_we   = wr_ready & wr_bank;
    rq0_ce   = rq0_we | (rd_busy & ~rd_bank);
    rq1_ce   = rq1_we | (rd_busy & rd_bank);
    rq0_addr = rq0_we ? wr_addr : rd_addr;
    rq1_addr = rq1_we ? wr_addr : rd_addr;
  end

  tmc_sram_64x256 u_rq0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (rq0_ce),
    .we      (rq0_we),
    .addr    (rq0_addr),
    .wdata   (wr_data),
    .rdata   (rq0_rdata)
  );

  tmc_sram_64x256 u_rq1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (rq1_ce),
    .we      (rq1_we),
    .addr    (rq1_addr),
    .wdata   (wr_data),
    .rdata   (rq1_rdata)
  );

  // Stage the read data
  logic         data_valid;
  logic [2:0]   data_word;
  logic         data_error;
  logic [3:0]   height8;
  logic [255:0] data_raw;
  logic         data_zero;
  logic [255:0] beat;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= rd_busy;
    end
  end

  // Stage the error flag with the word, because the next record's start reloads it before this record's word 7 is staged
  always_ff @(posedge core_clk) begin
    if (rd_busy) begin
      data_word  <= rd_word;
      data_error <= out_error;
    end
  end

  assign data_raw = data_word[0] ? rq1_rdata : rq0_rdata;

  // Zero the words of rows past the valid height, and every body word of an error record
  always_comb begin
    case (data_word)
      3'd2: data_zero = (height8 < 4'd3);
      3'd3: data_zero = (height8 < 4'd5);
      3'd4: data_zero = (height8 < 4'd7);
      3'd7: data_zero = (height8 < 4'd5);
      default: data_zero = 1'b0;
    endcase
    if (data_error) begin
      data_zero = 1'b1;
    end
    if (data_word == 3'd0) begin
      beat = {184'd0, out_cause, 2'b00, out_sub, out_error, data_raw[63:0]};
    end else if (data_zero) begin
      beat = '0;
    end else begin
      beat = data_raw;
    end
  end

  always_ff @(posedge core_clk) begin
    if (data_valid && data_word == 3'd0) begin
      height8 <= data_raw[39:36];
    end
  end

  // Drive the record port
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rec_valid <= 1'b0;
      rec_last  <= 1'b0;
      rec_data  <= '0;
    end else begin
      rec_valid <= data_valid;
      if (data_valid) begin
        rec_last <= (data_word == 3'd7);
        rec_data <= beat;
      end
    end
  end

endmodule
