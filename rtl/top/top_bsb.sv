// Boundary result buffer

module top_bsb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        result_valid,
  input  logic        result_row,
  input  logic [1:0]  result_boundary,
  input  logic [63:0] result_bs,
  output logic [5:0]  ack,
  input  logic        read_request,
  input  logic        read_row,
  input  logic [1:0]  read_boundary,
  output logic        read_done,
  output logic [63:0] read_bs
);

  logic [3:0]  slot_full [2];
  logic        read_go;
  logic        write_hit;
  logic        fetch_valid;
  logic        fetch_bank;
  logic        fetch_bypass;
  logic        read_bank;
  logic        read_bypass;
  logic [63:0] bypass_bs;
  logic [1:0]  bank_ce;
  logic [1:0]  bank_we;
  logic [7:0]  bank_addr [2];
  logic [63:0] bank_wdata;
  logic [63:0] bank_rdata [2];

  // Read a final result unless a write holds its bank
  // A result that arrives while the merge already asks for it is passed on as it is written.
  // A read takes two cycles, and the request stays high until the merge has the data, so no
  // second read may start while one is in flight.
  assign read_go = read_request & ~read_done & ~fetch_valid & slot_full[read_row][read_boundary]
                 & ~(result_valid & (result_row == read_row));
  assign write_hit = read_request & ~read_done & ~fetch_valid & result_valid
                   & (result_row == read_row) & (result_boundary == read_boundary);

  // Register every macro input
  // The macro clock arrives after the registers' and the macro needs 50 ps of hold, so the
  // hold buffers go on these register-to-pin paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= 2'd0;
      bank_we <= 2'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_we[b] <= result_valid & (result_row == 1'(b));
        bank_ce[b] <= (result_valid & (result_row == 1'(b))) | (read_go & (read_row == 1'(b)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      bank_addr[b] <= {6'd0, (result_valid & (result_row == 1'(b))) ? result_boundary : read_boundary};
    end
    bank_wdata <= result_bs;
  end

  tmc_sram_256x64 u_bsb0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (bank_wdata),
    .rdata   (bank_rdata[0])
  );

  tmc_sram_256x64 u_bsb1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (bank_wdata),
    .rdata   (bank_rdata[1])
  );

  // Mark slots written and read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full[0] <= 4'd0;
      slot_full[1] <= 4'd0;
      fetch_valid <= 1'b0;
      read_done <= 1'b0;
      ack <= 6'd0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < 3; k++) begin
          if (result_valid & ~write_hit & (result_row == 1'(r)) & (result_boundary == 2'(k))) begin
            slot_full[r][k] <= 1'b1;
          end else if (read_go & (read_row == 1'(r)) & (read_boundary == 2'(k))) begin
            slot_full[r][k] <= 1'b0;
          end
        end
      end
      fetch_valid <= read_go | write_hit;
      read_done <= fetch_valid;
      ack <= (read_go | write_hit) ? (6'd1 << {read_boundary, read_row}) : 6'd0;
    end
  end

  // Follow the read to the macro output
  always_ff @(posedge clk) begin
    if (read_go | write_hit) begin
      fetch_bank <= read_row;
      fetch_bypass <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      read_bank <= fetch_bank;
      read_bypass <= fetch_bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (write_hit) begin
      bypass_bs <= result_bs;
    end
  end

  // Use the macro output only in the cycle after the read
  assign read_bs = read_bypass ? bypass_bs : bank_rdata[read_bank];

endmodule
