// ------------------------------------------------------------------
// reset_tb.sv                 Reset release, timebase and strobe
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_tb;

  localparam int MAX_EDGES = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic strobe = 1'b0;

  always #3.75 clk = ~clk;

  logic        reset_n;
  logic [3:0]  partition_reset_n;
  logic        strobe_reset_n;
  logic [47:0] timebase;
  logic        strobe_valid;
  logic [31:0] strobe_instant;
  logic [7:0]  strobe_sequence;
  logic [7:0]  next_sequence;

  reset_synchronizer #(
    .PARTITIONS (4)
  ) u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .reset_n           (reset_n),
    .partition_reset_n (partition_reset_n),
    .strobe_reset_n    (strobe_reset_n)
  );

  timebase u_timebase (
    .clk   (clk),
    .rst_n (reset_n),
    .count (timebase)
  );

  strobe_synchronizer u_strobe (
    .clk             (clk),
    .rst_n           (strobe_reset_n),
    .strobe          (strobe),
    .timebase        (timebase[23:0]),
    .strobe_valid    (strobe_valid),
    .strobe_instant  (strobe_instant),
    .strobe_sequence (strobe_sequence),
    .next_sequence   (next_sequence)
  );

  logic [3:0]  stimulus [MAX_EDGES];
  logic [99:0] expected [MAX_EDGES];

  int errors = 0;
  int edges = 0;
  int strobes = 0;

  task automatic check(input int edge_index);
    logic [99:0] want;
    want = expected[edge_index];
    if (reset_n !== want[99] || partition_reset_n !== {4{want[98]}} || strobe_reset_n !== want[97]) begin
      errors++;
      $error("edge %0d: resets %b %b %b, expected %b %b %b", edge_index, reset_n, partition_reset_n, strobe_reset_n,
             want[99], want[98], want[97]);
    end
    if (strobe_valid !== want[96] || timebase !== want[95:48] || next_sequence !== want[7:0]) begin
      errors++;
      $error("edge %0d: strobe %b timebase %0d next %0d, expected %b %0d %0d", edge_index, strobe_valid, timebase,
             next_sequence, want[96], want[95:48], want[7:0]);
    end else if (strobe_valid && (strobe_instant !== want[47:16] || strobe_sequence !== want[15:8])) begin
      errors++;
      $error("edge %0d: instant %08x sequence %0d, expected %08x %0d", edge_index, strobe_instant, strobe_sequence,
             want[47:16], want[15:8]);
    end
  endtask

  initial begin
    $readmemh("tests/cases/top/reset_stimulus.hex", stimulus);
    $readmemh("tests/cases/top/reset_expected.hex", expected);
    while (!stimulus[edges][2]) begin
      edges++;
    end

    // Test mode takes every reset straight from the pin
    test_mode = 1'b1;
    #1;
    if (reset_n !== 1'b0 || partition_reset_n !== 4'b0000 || strobe_reset_n !== 1'b0) begin
      errors++;
      $error("test mode: resets not low with rst_n low");
    end
    rst_n = 1'b1;
    #1;
    if (reset_n !== 1'b1 || partition_reset_n !== 4'b1111 || strobe_reset_n !== 1'b1) begin
      errors++;
      $error("test mode: resets not released with rst_n");
    end
    rst_n = 1'b0;
    test_mode = 1'b0;

    @(negedge clk);
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      rst_n = stimulus[edge_index][1];
      strobe = stimulus[edge_index][0];
      @(negedge clk);
      check(edge_index);
      strobes += int'(strobe_valid);
    end

    $display("reset: %0d edges, %0d strobes, %0d errors", edges, strobes, errors);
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
