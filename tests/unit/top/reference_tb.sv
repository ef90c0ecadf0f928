// ------------------------------------------------------------------
// reference_tb.sv             Reference count, rate and loss
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module reference_tb;

  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  logic        crossing_valid = 1'b0;
  logic [31:0] crossing_instant = '0;
  logic        ref_valid;
  logic [31:0] ref_instant;
  logic [23:0] ref_count;
  logic [23:0] ref_rate;
  logic        ref_lost;

  reference_accumulator dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .crossing_valid   (crossing_valid),
    .crossing_instant (crossing_instant),
    .ref_valid        (ref_valid),
    .ref_instant      (ref_instant),
    .ref_count        (ref_count),
    .ref_rate         (ref_rate),
    .ref_lost         (ref_lost)
  );

  logic [35:0] stimulus [MAX_CYCLES];
  logic [83:0] expected [MAX_CYCLES];

  int errors = 0;
  int cycles = 0;
  int crossings = 0;
  int lost_cycles = 0;

  task automatic check(input int cycle);
    logic [83:0] want;
    want = expected[cycle];
    if (ref_valid !== want[80] || ref_lost !== want[81]) begin
      errors++;
      $error("cycle %0d: valid %b lost %b, expected %b %b", cycle, ref_valid, ref_lost, want[80], want[81]);
    end else if (ref_valid && (ref_instant !== want[79:48] || ref_count !== want[47:24] || ref_rate !== want[23:0])) begin
      errors++;
      $error("cycle %0d: instant %08x count %0d rate %0d, expected %08x %0d %0d", cycle, ref_instant, ref_count,
             ref_rate, want[79:48], want[47:24], want[23:0]);
    end
  endtask

  initial begin
    $readmemh("tests/cases/top/reference_stimulus.hex", stimulus);
    $readmemh("tests/cases/top/reference_expected.hex", expected);
    while (!stimulus[cycles][35]) begin
      cycles++;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      crossing_valid = stimulus[cycle][32];
      crossing_instant = stimulus[cycle][31:0];
      check(cycle);
      crossings += int'(ref_valid);
      lost_cycles += int'(ref_lost);
      @(negedge clk);
    end

    $display("reference: %0d cycles, %0d crossings, %0d cycles lost, %0d errors", cycles, crossings, lost_cycles, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
