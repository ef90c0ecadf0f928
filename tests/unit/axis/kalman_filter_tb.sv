// ------------------------------------------------------------------
// kalman_filter_tb.sv         Filter updates against the model
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module kalman_filter_tb;

  localparam int RECORDS     = 480;
  localparam int WATCHDOG_NS = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clear = 1'b0;
  logic hold = 1'b0;
  logic settled = 1'b0;
  logic start = 1'b0;
  logic start_first = 1'b0;
  logic [39:0] start_phase = '0;
  logic [31:0] start_instant = '0;
  logic [12:0] start_interval = '0;
  logic  [7:0] start_index = '0;
  logic [47:0] gain = '0;
  logic [47:0] gain_stage = '0;

  logic        gain_read;
  logic  [7:0] gain_address;
  logic        innovation_large;
  logic        update_done;
  logic signed [39:0] position;
  logic signed [39:0] velocity;
  logic [31:0] update_instant;
  logic [31:0] update_instant_next;
  logic        loaded;
  logic        loaded_next;

  logic [271:0] records [RECORDS];
  logic [271:0] record;
  int errors = 0;
  int large_count = 0;
  int written_count = 0;

  always #3.75 clk = ~clk;

  kalman_filter dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear               (clear),
    .hold                (hold),
    .scan_en             (1'b0),
    .start               (start),
    .start_first         (start_first),
    .start_phase         (start_phase),
    .start_instant       (start_instant),
    .start_interval      (start_interval),
    .start_index         (start_index),
    .gain_read           (gain_read),
    .gain_address        (gain_address),
    .gain                (gain),
    .settled             (settled),
    .innovation_large    (innovation_large),
    .update_done         (update_done),
    .position            (position),
    .velocity            (velocity),
    .update_instant      (update_instant),
    .update_instant_next (update_instant_next),
    .loaded              (loaded),
    .loaded_next         (loaded_next)
  );

  // Record fields
  function automatic logic [7:0]  control_of(logic [271:0] r);  return r[271:264]; endfunction
  function automatic logic [7:0]  spacing_of(logic [271:0] r);  return r[263:256]; endfunction
  function automatic logic [39:0] phase_of(logic [271:0] r);    return r[255:216]; endfunction
  function automatic logic [31:0] instant_of(logic [271:0] r);  return r[215:184]; endfunction
  function automatic logic [15:0] interval_of(logic [271:0] r); return r[183:168]; endfunction
  function automatic logic [7:0]  index_of(logic [271:0] r);    return r[167:160]; endfunction
  function automatic logic [47:0] gains_of(logic [271:0] r);    return {r[135:112], r[159:136]}; endfunction
  function automatic logic [23:0] innovation_of(logic [271:0] r); return r[111:88]; endfunction
  function automatic logic        large_of(logic [271:0] r);    return r[80]; endfunction
  function automatic logic [39:0] position_of(logic [271:0] r); return r[79:40]; endfunction
  function automatic logic [39:0] velocity_of(logic [271:0] r); return r[39:0]; endfunction

  // Gain table read, registered at the macro pins a cycle later
  always_ff @(posedge clk) begin
    if (gain_read) begin
      gain_stage <= gains_of(record);
      if (gain_address != index_of(record)) begin
        $error("gain address %0d, expected %0d", gain_address, index_of(record));
      end
    end
    gain <= gain_stage;
  end

  initial begin
    #(WATCHDOG_NS * 1ns);
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    $readmemh("tests/cases/axis/kalman_filter.hex", records);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int i = 0; i < RECORDS; i++) begin
      record = records[i];

      if (control_of(record)[3]) begin
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
        if (position !== '0 || velocity !== '0 || loaded !== 1'b0) begin
          errors++;
          $error("record %0d: state not cleared", i);
        end
      end

      hold           = control_of(record)[1];
      settled        = control_of(record)[2];
      start          = 1'b1;
      start_first    = control_of(record)[0];
      start_phase    = phase_of(record);
      start_instant  = instant_of(record);
      start_interval = interval_of(record)[12:0];
      start_index    = index_of(record);
      @(negedge clk);
      start = 1'b0;
      start_phase = 'x;
      start_interval = 'x;

      // Cycle 3: innovation check
      @(negedge clk);
      if (innovation_large !== large_of(record)) begin
        errors++;
        $error("record %0d: innovation_large %b, expected %b", i, innovation_large, large_of(record));
      end
      if (dut.stage2_innovation !== innovation_of(record)) begin
        errors++;
        $error("record %0d: innovation %h, expected %h", i, dut.stage2_innovation, innovation_of(record));
      end
      large_count += int'(large_of(record));

      // Cycle 4: state written at its end
      @(negedge clk);
      if (update_done !== !hold) begin
        errors++;
        $error("record %0d: update_done %b with hold %b", i, update_done, hold);
      end
      written_count += int'(update_done);
      @(negedge clk);
      if (position !== position_of(record) || velocity !== velocity_of(record)) begin
        errors++;
        $error("record %0d: position %h velocity %h, expected %h %h", i,
               position, velocity, position_of(record), velocity_of(record));
      end
      if (!hold && update_instant !== instant_of(record)) begin
        errors++;
        $error("record %0d: update instant %h, expected %h", i, update_instant, instant_of(record));
      end

      repeat (int'(spacing_of(record)) - 4) @(negedge clk);
    end

    $display("FIGURE updates %0d", RECORDS);
    $display("FIGURE written %0d", written_count);
    $display("FIGURE large %0d", large_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
