// ------------------------------------------------------------------
// decoder_tb.sv               Packets and responses against the model
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module decoder_tb;

  localparam int MAX_WORDS = 4096;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam logic [47:0] TIMEBASE = 48'h0123_4567_89AB;
  localparam logic [9:0] CAPTURE_WORDS = 10'h155;
  localparam logic [7:0] STROBE_SEQUENCE = 8'h3C;
  localparam int DROPS = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------
  logic             cfg_valid = 1'b0;
  logic             cfg_ready;
  logic [31:0]      cfg_data = '0;
  logic             cfg_last = 1'b0;
  logic             rsp_valid;
  logic             rsp_ready = 1'b0;
  logic [31:0]      rsp_data;
  logic             rsp_last;
  logic [3:0]       axis_valid;
  logic [3:0]       axis_ready = '0;
  logic [3:0]       axis_response_valid = '0;
  logic [3:0][31:0] axis_read_data = '0;
  logic             top_valid;
  logic             top_response_valid;
  logic [31:0]      top_read_data;
  logic             register_write;
  logic [9:0]       register_address;
  logic [31:0]      register_write_data;
  logic             group_dropped = 1'b0;
  logic             reference_lost = 1'b0;
  logic [11:0]      reference_offset;
  logic [10:0]      reference_hysteresis;
  logic [3:0][11:0] reference_coefficient;

  config_decoder dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_valid           (cfg_valid),
    .cfg_ready           (cfg_ready),
    .cfg_data            (cfg_data),
    .cfg_last            (cfg_last),
    .rsp_valid           (rsp_valid),
    .rsp_ready           (rsp_ready),
    .rsp_data            (rsp_data),
    .rsp_last            (rsp_last),
    .axis_valid          (axis_valid),
    .axis_ready          (axis_ready),
    .axis_response_valid (axis_response_valid),
    .axis_read_data      (axis_read_data),
    .top_valid           (top_valid),
    .top_response_valid  (top_response_valid),
    .top_read_data       (top_read_data),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data)
  );

  top_registers #(
    .FIT_WINDOW (4)
  ) u_registers (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .request_valid         (top_valid),
    .request_write         (register_write),
    .request_address       (register_address[3:0]),
    .request_write_data    (register_write_data),
    .response_valid        (top_response_valid),
    .response_read_data    (top_read_data),
    .timebase              (TIMEBASE),
    .capture_words         (CAPTURE_WORDS),
    .group_dropped         (group_dropped),
    .reference_lost        (reference_lost),
    .strobe_sequence       (STROBE_SEQUENCE),
    .reference_offset      (reference_offset),
    .reference_hysteresis  (reference_hysteresis),
    .reference_coefficient (reference_coefficient)
  );

  // ----------------------------------------------------------------
  // Vectors and random source
  // ----------------------------------------------------------------
  logic [35:0] requests [MAX_WORDS];
  logic [35:0] responses [MAX_WORDS];
  logic [31:0] random_state;
  logic [31:0] random_seed = 32'h1234_5678;
  int          seed = 1;
  int          errors = 0;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      random_state <= random_seed;
    end else begin
      random_state <= next_random(random_state);
    end
  end

  // ----------------------------------------------------------------
  // Stand-in partitions
  // ----------------------------------------------------------------
  logic [31:0] axis_registers [4][1024];
  int          response_delay [4];
  logic [31:0] response_value [4];

  function automatic logic [31:0] fixture_value(input int axis, input int address);
    return 32'h5A00_0000 | 32'(axis << 20) | 32'(address << 8) | 32'((address * 13 + axis) & 8'hFF);
  endfunction

  function automatic logic axis_mapped(input int address);
    return address <= 'h00A || (address >= 'h100 && address <= 'h3FF);
  endfunction

  function automatic logic axis_writable(input int address);
    return address == 'h000 || (address >= 'h002 && address <= 'h008) || (address >= 'h200 && address <= 'h3FF);
  endfunction

  initial begin
    for (int axis = 0; axis < 4; axis++) begin
      response_delay[axis] = 0;
      for (int address = 0; address < 1024; address++) begin
        axis_registers[axis][address] = fixture_value(axis, address);
      end
    end
  end

  always @(posedge clk) begin
    for (int axis = 0; axis < 4; axis++) begin
      axis_response_valid[axis] <= 1'b0;
      if (response_delay[axis] == 1) begin
        axis_response_valid[axis] <= 1'b1;
        axis_read_data[axis] <= response_value[axis];
      end
      if (response_delay[axis] > 0) begin
        response_delay[axis] = response_delay[axis] - 1;
      end
      if (axis_valid[axis] && axis_ready[axis]) begin
        if (response_delay[axis] != 0) begin
          errors++;
          $error("axis %0d: request while one is outstanding", axis);
        end
        response_delay[axis] = 1 + int'(random_state[9:8]);
        if (register_write) begin
          if (!axis_writable(int'(register_address))) begin
            errors++;
            $error("axis %0d: write to 0x%03x, which is not writable", axis, register_address);
          end
          axis_registers[axis][register_address] = register_write_data;
          response_value[axis] = '0;
        end else begin
          if (!axis_mapped(int'(register_address))) begin
            errors++;
            $error("axis %0d: read of 0x%03x, which is not mapped", axis, register_address);
          end
          response_value[axis] = axis_registers[axis][register_address];
        end
      end
      axis_ready[axis] <= rst_n && (random_state[axis + 4] || random_state[axis + 12]);
    end
  end

  // ----------------------------------------------------------------
  // Request driver
  // ----------------------------------------------------------------
  int   request_index = 0;
  int   request_count = 0;
  int   requests_done = 0;
  logic driving = 1'b0;

  always @(posedge clk) begin
    if (driving) begin
      if (cfg_valid && cfg_ready) begin
        request_index = request_index + 1;
        if (cfg_last) begin
          requests_done = requests_done + 1;
        end
      end
      if ((!cfg_valid || cfg_ready) && request_index < request_count && random_state[2:0] != 3'd0) begin
        cfg_valid <= 1'b1;
        cfg_data <= requests[request_index][31:0];
        cfg_last <= requests[request_index][32];
      end else if (cfg_valid && cfg_ready) begin
        cfg_valid <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Response monitor and protocol checks
  // ----------------------------------------------------------------
  int          response_index = 0;
  int          response_count = 0;
  int          responses_done = 0;
  logic        held_valid = 1'b0;
  logic [32:0] held_word;

  always @(posedge clk) begin
    if (rst_n) begin
      rsp_ready <= random_state[17:16] != 2'd0;
      if (held_valid && (!rsp_valid || {rsp_last, rsp_data} != held_word)) begin
        errors++;
        $error("response word changed before it was accepted");
      end
      held_valid <= rsp_valid && !rsp_ready;
      held_word <= {rsp_last, rsp_data};
      if ($countones({axis_valid, top_valid}) > 1) begin
        errors++;
        $error("two register requests at once");
      end
      if (rsp_valid && rsp_ready) begin
        if (response_index >= response_count) begin
          errors++;
          $error("response word beyond the expected %0d", response_count);
        end else if ({rsp_last, rsp_data} != responses[response_index][32:0]) begin
          errors++;
          $error("response word %0d: %b %08x, expected %b %08x", response_index, rsp_last, rsp_data,
                 responses[response_index][32], responses[response_index][31:0]);
        end
        response_index = response_index + 1;
        if (rsp_last) begin
          responses_done = responses_done + 1;
        end
      end
    end
  end

  // Checked between edges, once both counters have moved
  always @(negedge clk) begin
    if (cfg_ready && requests_done != responses_done) begin
      errors++;
      $error("cfg_ready high while a response is owed");
    end
  end

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------
  initial begin
    $readmemh("tests/cases/top/decoder_requests.hex", requests);
    $readmemh("tests/cases/top/decoder_responses.hex", responses);
    while (!requests[request_count][35]) begin
      request_count++;
    end
    while (!responses[response_count][35]) begin
      response_count++;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_seed = 32'(seed) * 32'h9E37_79B9 | 32'd1;
    end

    repeat (5) @(posedge clk);
    if (cfg_ready !== 1'b0 || rsp_valid !== 1'b0) begin
      errors++;
      $error("cfg_ready or rsp_valid not low in reset");
    end
    rst_n <= 1'b1;

    // Status events before the first packet
    repeat (DROPS) begin
      @(posedge clk);
      group_dropped <= 1'b1;
      @(posedge clk);
      group_dropped <= 1'b0;
    end
    @(posedge clk);
    reference_lost <= 1'b1;
    @(posedge clk);
    reference_lost <= 1'b0;
    @(posedge clk);
    driving <= 1'b1;
  end

  initial begin
    int cycles;
    cycles = 0;
    while (response_count == 0 || response_index < response_count) begin
      @(posedge clk);
      cycles++;
      if (cycles > WATCHDOG_CYCLES) begin
        $error("watchdog: %0d of %0d response words", response_index, response_count);
        $display("BENCH FAIL");
        $finish;
      end
    end
    repeat (20) @(posedge clk);
    if (request_index != request_count) begin
      errors++;
      $error("%0d of %0d request words taken", request_index, request_count);
    end
    $display("decoder: %0d request words, %0d response words, %0d errors", request_index, response_index, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
