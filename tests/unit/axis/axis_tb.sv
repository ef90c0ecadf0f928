// ------------------------------------------------------------------
// axis_tb.sv                  Partition registers, schedule and flags
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module axis_tb;

  localparam int    WATCHDOG_NS     = 400000;
  localparam real   PERIOD_SAMPLES  = 133.333333 / 20.0;
  localparam real   PHASE_LAG       = 0.3;
  localparam int    DELIVERY_CYCLES = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ref_valid = 1'b0;
  logic [31:0] ref_instant = '0;
  logic [23:0] ref_count = '0;
  logic [23:0] ref_rate = '0;
  logic        ref_lost = 1'b0;
  logic        strobe_valid = 1'b0;
  logic [31:0] strobe_instant = '0;
  logic  [7:0] strobe_sequence = '0;
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic  [9:0] reg_address = '0;
  logic [31:0] reg_write_data = '0;
  logic        reg_ready;
  logic        reg_response_valid;
  logic [31:0] reg_read_data;
  logic        word_valid;
  logic [63:0] word_data;
  logic  [3:0] scan_out;

  logic        crossing_valid = 1'b0;
  logic [31:0] crossing_instant = '0;

  int errors = 0;
  int cycle = 0;
  int words = 0;
  int last_response_latency = 0;
  logic [63:0] last_word;

  always #3.75 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  axis dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .sample_valid       (1'b0),
    .sample_data        (12'd0),
    .ref_valid          (ref_valid),
    .ref_instant        (ref_instant),
    .ref_count          (ref_count),
    .ref_rate           (ref_rate),
    .ref_lost           (ref_lost),
    .strobe_valid       (strobe_valid),
    .strobe_instant     (strobe_instant),
    .strobe_sequence    (strobe_sequence),
    .reg_valid          (reg_valid),
    .reg_ready          (reg_ready),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_response_valid (reg_response_valid),
    .reg_read_data      (reg_read_data),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out)
  );

  // Crossings are injected behind the beat channel, which is covered by
  // its own bench.
  initial begin
    force dut.u_channel.crossing_valid = crossing_valid;
    force dut.u_channel.crossing_instant = crossing_instant;
  end

  task automatic fail(input string text);
    errors++;
    $error("%s", text);
  endtask

  // ================================================================
  // Register port
  // ================================================================

  task automatic access(input logic write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    int sent;
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_write_data = data;
    while (!reg_ready) @(negedge clk);
    sent = cycle;
    @(negedge clk);
    reg_valid = 1'b0;
    while (!reg_response_valid) @(negedge clk);
    last_response_latency = cycle - sent;
    result = reg_read_data;
    if (write && result !== 32'd0) fail($sformatf("write to %h answered %h", address, result));
  endtask

  task automatic expect_read(input logic [9:0] address, input logic [31:0] expected, input int latency);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    if (value !== expected) fail($sformatf("read %h gave %h, expected %h", address, value, expected));
    if (latency != 0 && last_response_latency != latency)
      fail($sformatf("read %h answered after %0d cycles, expected %0d", address, last_response_latency, latency));
  endtask

  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] value;
    access(1'b1, address, data, value);
  endtask

  // ================================================================
  // Beats: reference and axis crossings delivered after a fixed delay
  // ================================================================

  logic beats_on = 1'b0;
  logic axis_beat_on = 1'b1;
  int   beat_origin = 0;
  int   delivered_count = 0;
  logic [31:0] delivered [256];
  logic bypass_armed = 1'b0;
  logic [31:0] bypass_instant = '0;
  int   reference_index = 0;
  int   axis_index = 0;
  int   extra_crossings = 0;

  function automatic logic [31:0] instant_of(real samples);
    return 32'($rtoi($floor(samples * 256.0)));
  endfunction

  always @(negedge clk) begin
    ref_valid = 1'b0;
    crossing_valid = 1'b0;
    if (beats_on) begin
      if ($floor(reference_index * PERIOD_SAMPLES) + DELIVERY_CYCLES <= cycle - beat_origin) begin
        ref_valid   = 1'b1;
        ref_instant = instant_of(1000.0 + reference_index * PERIOD_SAMPLES);
        ref_count   = 24'(reference_index);
        ref_rate    = 24'($rtoi(4294967296.0 / (PERIOD_SAMPLES * 256.0)));
        reference_index++;
      end
      if ($floor((axis_index + PHASE_LAG) * PERIOD_SAMPLES) + DELIVERY_CYCLES <= cycle - beat_origin) begin
        crossing_valid   = axis_beat_on;
        crossing_instant = instant_of(1000.0 + (axis_index + PHASE_LAG) * PERIOD_SAMPLES);
        axis_index++;
        if (axis_beat_on) begin
          // A read sent with this crossing meets its write at the buffer.
          if (bypass_armed) begin
            reg_valid      = 1'b1;
            reg_write      = 1'b0;
            reg_address    = 10'h100 + 10'(delivered_count % 256);
            bypass_instant = crossing_instant;
            bypass_armed   = 1'b0;
          end
          delivered[delivered_count % 256] = crossing_instant;
          delivered_count++;
        end
      end
    end
    if (extra_crossings > 0) begin
      crossing_valid   = 1'b1;
      crossing_instant = crossing_instant + 32'd200;
      extra_crossings--;
    end
  end

  // ================================================================
  // Strobes and words
  // ================================================================

  int strobe_cycle = 0;

  task automatic strobe();
    @(negedge clk);
    strobe_valid = 1'b1;
    strobe_instant = 32'((cycle - 24) * 256);
    strobe_cycle = cycle;
    @(negedge clk);
    strobe_valid = 1'b0;
    strobe_sequence = strobe_sequence + 8'd1;
    repeat (6) @(negedge clk);
  endtask

  always @(posedge clk) begin
    if (word_valid && rst_n) begin
      words <= words + 1;
      last_word <= word_data;
      if (cycle - strobe_cycle != 4) fail($sformatf("word %0d cycles after its strobe", cycle - strobe_cycle));
    end
  end

  function automatic real position_of(logic [63:0] word);
    return real'($signed(word[63:24])) / 65536.0;
  endfunction

  // ================================================================
  // Sequence
  // ================================================================

  initial begin
    #(WATCHDOG_NS * 1ns);
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [31:0] value;
    logic [31:0] index;
    logic [31:0] expected_instant;
    int dropped_before;
    real interval;
    int k1;
    int k2;

    // Hardware reset, ready and the first access
    repeat (4) @(negedge clk);
    if (reg_ready !== 1'b0) fail("reg_ready high in reset");
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #0.1;
    if (reg_ready !== 1'b1) fail("reg_ready not high at the second edge");
    expect_read(10'h003, 32'd64, 2);
    expect_read(10'h008, 32'd64, 2);
    expect_read(10'h000, 32'd0, 2);
    expect_read(10'h0FF, 32'd0, 2);
    write_register(10'h002, 32'hFFFF_F123);
    expect_read(10'h002, 32'h0000_0123, 2);
    write_register(10'h001, 32'h1F);
    expect_read(10'h001, 32'h0, 2);

    // Word while held in soft reset
    strobe();
    @(negedge clk);
    if (last_word[13] !== 1'b0 || last_word[11] !== 1'b1 || last_word[8] !== 1'b0 || last_word[7:0] !== 8'hFF)
      fail($sformatf("soft-reset word flags %h", last_word[15:0]));
    if (last_word[23:16] !== 8'd0) fail("sequence of the first word");

    // Gain table
    for (int entry = 0; entry < 256; entry++) begin
      interval = 4.0 + (entry + 0.5) / 16.0;
      k1 = $rtoi(0.35 * 16777216.0);
      k2 = $rtoi(0.35 * 0.35 / 1.65 * 16777216.0 / interval);
      write_register(10'h200 + 10'(2 * entry), 32'(k1));
      if (last_response_latency != 2) fail("K1 write latency");
      write_register(10'h201 + 10'(2 * entry), 32'(k2));
      if (last_response_latency != 3) fail($sformatf("K2 write latency %0d", last_response_latency));
    end
    expect_read(10'h200 + 10'd84, 32'($rtoi(0.35 * 16777216.0)), 5);
    expect_read(10'h201 + 10'd84, 32'($rtoi(0.35 * 0.35 / 1.65 * 16777216.0 / (4.0 + 42.5 / 16.0))), 5);

    // Run and settle
    write_register(10'h008, 32'd4);
    write_register(10'h000, 32'd1);
    beat_origin = cycle;
    beats_on = 1'b1;
    repeat (400) @(negedge clk);
    expect_read(10'h001, 32'h3, 2);
    for (int i = 0; i < 10; i++) begin
      strobe();
      @(negedge clk);
      if (last_word[13] !== 1'b1) fail($sformatf("word not valid, flags %h", last_word[15:0]));
      if (position_of(last_word) > -PHASE_LAG + 0.01 || position_of(last_word) < -PHASE_LAG - 0.01)
        fail($sformatf("position %f, expected %f", position_of(last_word), -PHASE_LAG));
    end

    // Gain accesses meet filter reads
    for (int i = 0; i < 24; i++) begin
      write_register(10'h201 + 10'd84, 32'($rtoi(0.35 * 0.35 / 1.65 * 16777216.0 / (4.0 + 42.5 / 16.0))));
      if (last_response_latency < 3 || last_response_latency > 4) fail("K2 write latency under load");
      expect_read(10'h200 + 10'd84, 32'($rtoi(0.35 * 16777216.0)), 0);
      if (last_response_latency < 5 || last_response_latency > 6) fail("gain read latency under load");
    end

    // Timestamps: the newest entry, then a read meeting its write
    access(1'b0, 10'h00A, 32'd0, index);
    if (index !== 32'(delivered_count % 256)) fail($sformatf("timestamp index %0d", index));
    expect_read(10'h100 + 10'(index[7:0] - 8'd1), delivered[(index + 255) % 256], 7);
    @(negedge clk);
    bypass_armed = 1'b1;
    wait (reg_valid === 1'b1);
    @(negedge clk);
    reg_valid = 1'b0;
    while (!reg_response_valid) @(negedge clk);
    if (reg_read_data !== bypass_instant)
      fail($sformatf("bypass read %h, expected %h", reg_read_data, bypass_instant));

    // Early crossings: one held, one dropped
    access(1'b0, 10'h009, 32'd0, value);
    dropped_before = int'(value);
    while (!(crossing_valid === 1'b1)) @(negedge clk);
    extra_crossings = 2;
    repeat (4) @(negedge clk);
    expect_read(10'h009, 32'(dropped_before + 1), 2);
    strobe();
    @(negedge clk);
    if (last_word[10] !== 1'b1) fail("dropped flag missing");
    strobe();
    @(negedge clk);
    if (last_word[10] !== 1'b0) fail("dropped flag stayed");

    // The two injected crossings put the count two fringes ahead.
    expect_read(10'h001, 32'hB, 2);

    // Beat lost, then soft reset and the first access after it
    axis_beat_on = 1'b0;
    repeat (40) @(negedge clk);
    expect_read(10'h001, 32'hF, 2);
    strobe();
    @(negedge clk);
    if (last_word[13] !== 1'b0 || last_word[12] !== 1'b1 || last_word[7:0] !== 8'hFF)
      fail($sformatf("lost word flags %h", last_word[15:0]));
    write_register(10'h000, 32'd0);
    expect_read(10'h001, 32'h0, 2);
    expect_read(10'h00A, 32'h0, 2);
    axis_beat_on = 1'b1;
    write_register(10'h000, 32'd1);
    expect_read(10'h000, 32'h1, 2);
    repeat (400) @(negedge clk);
    expect_read(10'h001, 32'h3, 2);
    strobe();
    @(negedge clk);
    if (position_of(last_word) > -PHASE_LAG + 0.01 || position_of(last_word) < -PHASE_LAG - 0.01)
      fail($sformatf("position after soft reset %f", position_of(last_word)));

    // Reference lost
    ref_lost = 1'b1;
    repeat (3) @(negedge clk);
    ref_lost = 1'b0;
    expect_read(10'h001, 32'h13, 2);

    $display("FIGURE words %0d", words);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
