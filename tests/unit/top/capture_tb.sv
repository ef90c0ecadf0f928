// ------------------------------------------------------------------
// capture_tb.sv               Capture FIFO cycle by cycle
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module capture_tb;

  localparam int MAX_CYCLES = 8192;
  localparam int MAX_GROUPS = 2048;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  logic             group_valid = 1'b0;
  logic [3:0][63:0] group_data = '0;
  logic             pos_valid;
  logic             pos_ready = 1'b0;
  logic [63:0]      pos_data;
  logic             pos_last;
  logic [9:0]       fifo_words;
  logic             group_dropped;

  capture_buffer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .group_valid   (group_valid),
    .group_data    (group_data),
    .pos_valid     (pos_valid),
    .pos_ready     (pos_ready),
    .pos_data      (pos_data),
    .pos_last      (pos_last),
    .fifo_words    (fifo_words),
    .group_dropped (group_dropped)
  );

  logic [3:0]  control [MAX_CYCLES];
  logic [63:0] groups [MAX_GROUPS * 4];
  logic [79:0] expected [MAX_CYCLES];

  int errors = 0;
  int cycles = 0;
  int group_index = 0;
  int delivered = 0;
  int dropped = 0;

  task automatic check(input int cycle);
    logic [79:0] want;
    want = expected[cycle];
    if (pos_valid !== want[64] || fifo_words !== want[75:66] || group_dropped !== want[76]) begin
      errors++;
      $error("cycle %0d: valid %b words %0d dropped %b, expected %b %0d %b", cycle, pos_valid, fifo_words,
             group_dropped, want[64], want[75:66], want[76]);
    end else if (pos_valid && (pos_data !== want[63:0] || pos_last !== want[65])) begin
      errors++;
      $error("cycle %0d: word %016x last %b, expected %016x %b", cycle, pos_data, pos_last, want[63:0], want[65]);
    end
  endtask

  initial begin
    $readmemh("tests/cases/top/capture_control.hex", control);
    $readmemh("tests/cases/top/capture_groups.hex", groups);
    $readmemh("tests/cases/top/capture_expected.hex", expected);
    while (!control[cycles][2]) begin
      cycles++;
    end

    repeat (4) @(negedge clk);
    if (pos_valid !== 1'b0) begin
      errors++;
      $error("pos_valid not low in reset");
    end
    rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      group_valid = control[cycle][1];
      pos_ready = control[cycle][0];
      if (group_valid) begin
        for (int k = 0; k < 4; k++) begin
          group_data[k] = groups[group_index * 4 + k];
        end
        group_index++;
      end
      check(cycle);
      delivered += int'(pos_valid && pos_ready);
      dropped += int'(group_dropped);
      @(negedge clk);
    end

    $display("capture: %0d cycles, %0d groups, %0d words delivered, %0d groups dropped, %0d errors",
             cycles, group_index, delivered, dropped, errors);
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
