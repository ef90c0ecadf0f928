// ------------------------------------------------------------------
// beat_channel_tb.sv          Beat channel against its model
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module beat_channel_tb;

  localparam real         PERIOD_NS      = 7.5;
  localparam int          MAX_EDGES      = 32768;
  localparam int          WINDOWS        = 3;
  localparam logic [23:0] TIMEBASE_START = 24'hfff000;
  localparam logic [35:0] END_MARK       = '1;
  localparam int          REPORT_LIMIT   = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] timebase = '0;
  int          edge_index = -1;
  int          mismatches [WINDOWS];
  int          crossings [WINDOWS];
  bit          finished [WINDOWS];

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ================================================================
  // One channel for each accepted window
  // ================================================================

  // input delays and timebase start as the model writes the cases
  for (genvar w = 0; w < WINDOWS; w++) begin : window
    localparam int FIT_WINDOW  = w + 2;
    localparam int INPUT_DELAY = (FIT_WINDOW == 2) ? 7 : (FIT_WINDOW == 3) ? 2 : 4;

    logic [87:0]      stimulus [MAX_EDGES];
    logic [35:0]      expected [MAX_EDGES];
    logic [87:0]      current;
    logic             crossing_valid;
    logic [31:0]      crossing_instant;
    logic [3:0][11:0] coefficient;

    assign coefficient = current[47:0];

    beat_channel #(
      .FIT_WINDOW       (FIT_WINDOW),
      .INPUT_DELAY      (INPUT_DELAY)
    ) u_dut (
      .clk              (clk),
      .rst_n            (rst_n),
      .clear            (current[84]),
      .sample_valid     (current[83]),
      .sample_data      (current[82:71]),
      .offset           (current[70:59]),
      .hysteresis       (current[58:48]),
      .coefficient      (coefficient),
      .timebase         (timebase),
      .crossing_valid   (crossing_valid),
      .crossing_instant (crossing_instant)
    );

    initial begin
      string cases;
      cases = "tests/cases/beat_channel";
      void'($value$plusargs("cases=%s", cases));
      for (int i = 0; i < MAX_EDGES; i++) begin
        expected[i] = END_MARK;
      end
      $readmemh($sformatf("%s/window%0d_stimulus.hex", cases, FIT_WINDOW), stimulus);
      $readmemh($sformatf("%s/window%0d_expected.hex", cases, FIT_WINDOW), expected);
      current        = '0;
      mismatches[w]  = 0;
      crossings[w]   = 0;
      finished[w]    = 1'b0;
    end

    // outputs of edge i are checked before the inputs of edge i + 1
    always @(negedge clk) begin
      if (rst_n && !finished[w]) begin
        if (edge_index >= 0 && expected[edge_index] == END_MARK) begin
          finished[w] = 1'b1;
        end else begin
          if (edge_index >= 0) begin
            check(w, edge_index, expected[edge_index], crossing_valid, crossing_instant);
          end
          if (expected[edge_index + 1] != END_MARK) begin
            current = stimulus[edge_index + 1];
          end
        end
      end
    end
  end

  // ================================================================
  // Comparison
  // ================================================================

  // the instant is held between crossings
  logic [31:0] last_instant [WINDOWS];

  task automatic check(input int w, input int index, input logic [35:0] want,
                       input logic valid, input logic [31:0] instant);
    bit          bad;
    logic [31:0] wanted;
    wanted = want[32] ? want[31:0] : last_instant[w];
    bad    = (valid !== want[32]) || ((want[32] || crossings[w] > 0) && instant !== wanted);
    if (want[32]) begin
      crossings[w]++;
      last_instant[w] = want[31:0];
    end
    if (bad) begin
      mismatches[w]++;
      if (mismatches[w] <= REPORT_LIMIT) begin
        $display("MISMATCH window %0d edge %0d: crossing %b %h, expected %b %h",
                 w + 2, index, valid, instant, want[32], wanted);
      end
    end
  endtask

  // ================================================================
  // Sequence
  // ================================================================

  initial begin
    timebase = TIMEBASE_START - 24'd1;
    repeat (3) @(posedge clk);

    // release away from both clock edges
    #1;
    rst_n = 1'b1;
    forever begin
      @(posedge clk);
      edge_index++;
      @(negedge clk);
      timebase = TIMEBASE_START + 24'(edge_index);
    end
  end

  initial begin
    int failed;
    wait (finished[0] && finished[1] && finished[2]);
    failed = 0;
    for (int w = 0; w < WINDOWS; w++) begin
      $display("window %0d: %0d edges, %0d crossings, %0d mismatches",
               w + 2, edge_index, crossings[w], mismatches[w]);
      if (mismatches[w] != 0 || crossings[w] == 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "FAIL beat_channel");
    end
    $display("PASS beat_channel");
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD_NS * (MAX_EDGES + 100));
    $fatal(1, "FAIL beat_channel: watchdog");
  end

endmodule
