module scan_shift_tb;

`ifdef MCR_TOP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 1;
`endif

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] expected;
  logic [CHAINS-1:0] history [$];
  logic [31:0] lfsr [CHAINS];
  logic [31:0] state;
  int length [CHAINS];
  int inverted [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  int value;
  int longest = 0;
  int failed = 0;

  // shift mode; the other inputs are left open, because SE selects SI in every flop
`ifdef MCR_TOP
  mcr_top dut (
    .clk_core  (1'b0),
    .scan_clk  (scan_clk),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .rst_n     (1'b0)
  );
`else
  mcr_port dut (
    .clk_core  (1'b0),
    .scan_clk  (scan_clk),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .rst_n     (1'b0)
  );
`endif

  // scan_in changes and scan_out is strobed while the clock is low, when the lockup latch at the
  // end of each chain is open
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value)) begin
        $fatal(1, "scan_shift: +length%0d is needed", k);
      end
      length[k] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", k), value)) begin
        $fatal(1, "scan_shift: +inverted%0d is needed", k);
      end
      inverted[k] = value;
      longest = length[k] > longest ? length[k] : longest;
      errors[k] = 0;
      checked[k] = 0;
    end

    // Each chain has a seed of its own to avoid a pass when two chains are swapped at the pins.
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h1 + k * 32'h9e37_79b9;
      lfsr[k] = state;
      scan_in[k] = state[0];
    end
    history.push_back(scan_in);
    #1;

    for (int cycle = 0; cycle < longest + 512; cycle++) begin
      scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      #4;
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k] - 1) begin
          expected = history[cycle - length[k] + 1];
          checked[k]++;
          if (scan_out[k] !== (expected[k] ^ inverted[k][0])) begin
            errors[k]++;
            if (errors[k] <= 5) begin
              $display("scan_shift: chain %0d, edge %0d, scan_out %b, expected %b", k, cycle, scan_out[k],
                expected[k] ^ inverted[k][0]);
            end
          end
        end
        state = lfsr[k];
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        lfsr[k] = state;
        scan_in[k] = state[0];
      end
      history.push_back(scan_in);
      #1;
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k]) begin
        failed++;
        $display("scan_shift: chain %0d FAIL, %0d of %0d bits wrong through %0d flops", k, errors[k], checked[k],
          length[k]);
      end else begin
        $display("scan_shift: chain %0d PASS, %0d bits through %0d flops", k, checked[k], length[k]);
      end
    end
    if (failed) begin
      $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan_shift: PASS, %0d of %0d chains", CHAINS, CHAINS);
    end
    $finish;
  end

endmodule
