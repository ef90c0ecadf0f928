// ------------------------------------------------------------------
// xcheck_tb.sv                Unknown control outputs after reset
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real PERIOD = 7.5;
  localparam int  CYCLES = 3000;

  logic        clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        cfg_valid = 1'b0;
  logic        cfg_ready;
  logic [31:0] cfg_data = 'x;
  logic        cfg_last = 1'bx;
  logic        rsp_valid;
  logic        rsp_ready = 1'b0;
  logic [31:0] rsp_data;
  logic        rsp_last;
  logic        pos_valid;
  logic        pos_ready = 1'b0;
  logic [63:0] pos_data;
  logic        pos_last;
  logic        strobe = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = 'x;
  logic [3:0]  scan_out;
  logic [4:0]  beat_p = 'x;
  logic [4:0]  beat_n = 'x;

  phase_meter dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_valid (cfg_valid),
    .cfg_ready (cfg_ready),
    .cfg_data  (cfg_data),
    .cfg_last  (cfg_last),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_data  (rsp_data),
    .rsp_last  (rsp_last),
    .pos_valid (pos_valid),
    .pos_ready (pos_ready),
    .pos_data  (pos_data),
    .pos_last  (pos_last),
    .strobe    (strobe),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .beat_p    (beat_p),
    .beat_n    (beat_n)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // ----------------------------------------------------------------
  // Converter input
  // ----------------------------------------------------------------
  // Five beats between 16 and 24 MHz, so that every channel finds
  // crossings and the filters and words run.
  int sample_index = 0;

  always @(negedge clk) begin
    logic [59:0] samples;
    for (int channel = 0; channel < 5; channel++) begin
      real phase;
      phase = 2.0 * 3.14159265 * (16.0 + 2.0 * channel) * PERIOD * 1.0e-3 * sample_index;
      samples[12 * channel +: 12] = 12'($rtoi(1500.0 * $sin(phase)));
    end
    beat_stimulus_pkg::converter_input = samples;
    sample_index++;
  end

  // ----------------------------------------------------------------
  // Unknown outputs
  // ----------------------------------------------------------------
  logic checking = 1'b0;
  int   cycle = 0;
  int   unknown = 0;
  int   responses = 0;
  int   position_words = 0;

  always @(negedge clk) begin
    cycle++;
    if (checking && $isunknown({cfg_ready, rsp_valid, rsp_last, pos_valid, pos_last, scan_out})) begin
      unknown++;
      if (unknown <= 10) begin
        $error("XCHECK unknown at cycle %0d: cfg_ready %b rsp_valid %b rsp_last %b pos_valid %b pos_last %b scan_out %b",
               cycle, cfg_ready, rsp_valid, rsp_last, pos_valid, pos_last, scan_out);
      end
    end
  end

  always @(posedge clk) begin
    responses += int'(rsp_valid === 1'b1 && rsp_ready && rsp_last === 1'b1);
    position_words += int'(pos_valid === 1'b1 && pos_ready);
  end

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------
  task automatic send(input logic [31:0] words [], input int count);
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      cfg_valid = 1'b1;
      cfg_data = words[index];
      cfg_last = (index == count - 1);
      do begin
        @(posedge clk);
      end while (cfg_ready !== 1'b1);
    end
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_data = 'x;
    cfg_last = 1'bx;
  endtask

  // Request header: opcode, target, address, count less one
  function automatic logic [31:0] header(input int opcode, input int target, input int address, input int count);
    return {4'(opcode), 4'(target), 12'(address), 4'd0, 8'(count - 1)};
  endfunction

  string planted;

  initial begin
    logic [31:0] words [];
    words = new[2];
    if (!$value$plusargs("plant_x=%s", planted)) begin
      planted = "";
    end

    // Reset applied with the clock running. The planted case drives the
    // pulse unknown, as a tester channel left undriven would.
    #(PERIOD);
    rst_n = (planted == "rst_n") ? 1'bx : 1'b0;
    #1.0;
    checking = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    // Run every axis, then read back and read a top register
    for (int target = 0; target < 4; target++) begin
      words[0] = header(1, target, 'h000, 1);
      words[1] = 32'd1;
      send(words, 2);
    end
    words[0] = header(2, 0, 'h001, 1);
    send(words, 1);
    words[0] = header(2, 4, 'h001, 1);
    send(words, 1);

    // A read of an unknown target, answered with an error
    words[0] = header(2, 9, 'h000, 1);
    send(words, 1);

    while (cycle < CYCLES) begin
      @(negedge clk);
    end
    if (unknown == 0) begin
      $display("XCHECK PASS %0d cycles, %0d responses, %0d position words", cycle, responses, position_words);
    end else begin
      $display("XCHECK FAIL %0d cycles with an unknown output", unknown);
    end
    $finish;
  end

  // Ready inputs change on their own pattern
  always @(negedge clk) begin
    rsp_ready = (cycle % 7) != 3;
    pos_ready = (cycle % 11) < 8;
  end

  // Strobes every 40 cycles, high for 4
  always @(negedge clk) begin
    strobe = (cycle > 100) && ((cycle % 40) < 4);
  end

  initial begin
    #(PERIOD * (CYCLES + 2000));
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
