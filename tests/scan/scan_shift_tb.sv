// ------------------------------------------------------------------
// scan_shift_tb.sv            Scan chain flush of a final netlist
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int DEPTH  = 16384;
  localparam real HALF_PERIOD = 20.0;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  int length [CHAINS];
  int longest;
  int errors = 0;
  logic [CHAINS-1:0] pattern [DEPTH];
  logic [CHAINS-1:0] observed [DEPTH];

  // Drives one bit a chain on the falling edge and samples the chain
  // outputs just before the next rising edge.
  task automatic shift(input int cycles, input int phase);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = 1'($urandom);
      end
      scan_in = pattern[cycle];
      #(HALF_PERIOD - 1.0);
      observed[cycle] = scan_out;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (observed[cycle][chain] !== pattern[cycle - length[chain]][chain]) begin
          if (errors < 10) begin
            $display("SCAN MISMATCH load %0d chain %0d cycle %0d: out %b, in %b", phase, chain, cycle,
                     observed[cycle][chain], pattern[cycle - length[chain]][chain]);
          end
          errors++;
        end
      end
    end
  endtask

  initial begin
    int mode;
    // A run with test_mode low shows the chains that a reset register
    // clears when the reset bypass is missing
    if ($value$plusargs("test_mode=%d", mode)) begin
      test_mode = 1'(mode);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (2 * longest + 2 > DEPTH) begin
      $display("SCAN FAIL chain of %0d is longer than the bench holds", longest);
      $finish;
    end

    // Reset through the pin, then shift mode
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // First load and unload
    shift(2 * longest + 1, 1);

    // Capture cycle between the loads
    @(negedge clk);
    scan_en = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;

    // Second load and unload
    shift(2 * longest + 1, 2);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN CHAIN %0d length %0d", chain, length[chain]);
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #(2.0 * HALF_PERIOD * (2 * DEPTH + 100));
    $display("SCAN FAIL watchdog");
    $finish;
  end

endmodule
