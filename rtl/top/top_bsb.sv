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
  logic        read_bank;
  logic        read_bypass;
  logic [63:0] bypass_bs;
  logic [1:0]  bank_ce;
  logic [1:0]  bank_we;
  logic [7:0]  bank_addr [2];
  logic [63:0] bank_rdata [2];

  // Read a final result unless a write holds its bank
  // A result that arrives while the merge already asks for it is passed on as it is written.
  assign read_go = read_request & ~read_done & slot_full[read_row][read_boundary]
                 & ~(result_valid & (result_row == read_row));
  assign write_hit = read_request & ~read_done & result_valid
                   & (result_row == read_row) & (result_boundary == read_boundary);

  // Steer each bank
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_we[b] = result_valid & (result_row == 1'(b));
    assign bank_ce[b] = bank_we[b] | (read_go & (read_row == 1'(b)));
    assign bank_addr[b] = {6'd0, bank_we[b] ? result_boundary : read_boundary};
  end

  tmc_sram_256x64 u_bsb0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (result_bs),
    .rdata   (bank_rdata[0])
  );

  tmc_sram_256x64 u_bsb1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (result_bs),
    .rdata   (bank_rdata[1])
  );

  // Mark slots written and read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full[0] <= 4'd0;
      slot_full[1] <= 4'd0;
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
      read_done <= read_go | write_hit;
      ack <= (read_go | write_hit) ? (6'd1 << {read_boundary, read_row}) : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go | write_hit) begin
      read_bank <= read_row;
      read_bypass <= write_hit;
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
