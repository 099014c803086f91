// Scan chain flush and shift check

module scan_chain_check #(
  parameter int CHAINS = 8,
  parameter int FIRST = 0
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                failures
);

  int max_length;
  int length [CHAINS];
  int expected [CHAINS];
  logic polarity [CHAINS];
  logic history [CHAINS][$];

  initial begin
    scan_in = '0;
    done = 1'b0;
    failures = 0;
    if (!$value$plusargs("max_length=%d", max_length)) begin
      max_length = 10000;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      if (!$value$plusargs($sformatf("expect_%0d=%%d", FIRST + chain), expected[chain])) begin
        expected[chain] = -1;
      end
    end

    // Fill every chain with zeros
    $display("scan: flushing %0d chains with zeros for %0d cycles", CHAINS, max_length);
    @(negedge clk);
    repeat (max_length) @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity[chain] = scan_out[chain];
    end

    // Count the cycles that a one takes to reach each output
    $display("scan: measuring chain lengths");
    scan_in = '1;
    for (int cycle = 1; cycle <= max_length; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && scan_out[chain] !== polarity[chain]) begin
          length[chain] = cycle;
        end
      end
    end

    // Shift a random pattern and compare each output with its input, delayed by the length.
    // The ones of the measurement still fill the chain ahead of it.
    $display("scan: shifting a random pattern for %0d cycles", max_length + 256);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 1; cycle < length[chain]; cycle++) begin
        history[chain].push_back(1'b1);
      end
    end
    for (int cycle = 0; cycle < max_length + 256; cycle++) begin
      scan_in = CHAINS'($urandom);
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain].push_back(scan_in[chain]);
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0) begin
          if (scan_out[chain] !== (history[chain].pop_front() ^ polarity[chain])) begin
            $display("scan: chain %0d lost the pattern in shift cycle %0d", FIRST + chain, cycle);
            length[chain] = 0;
          end
        end
      end
    end

    // Report each chain against the flow's count
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] <= 0) begin
        $display("scan: ERROR chain %0d is broken", FIRST + chain);
        failures++;
      end else if (expected[chain] >= 0 && length[chain] != expected[chain]) begin
        $display("scan: ERROR chain %0d has %0d flops, the flow reported %0d", FIRST + chain, length[chain],
          expected[chain]);
        failures++;
      end else begin
        $display("scan: chain %0d shifts through %0d flops (%s), flow %0d", FIRST + chain, length[chain],
          polarity[chain] ? "inverting" : "not inverting", expected[chain]);
      end
    end
    done = 1'b1;
  end

endmodule
