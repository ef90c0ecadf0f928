// ------------------------------------------------------------------
// phase_meter_tb.sv           Self-checking top-level testbench
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module phase_meter_tb;

  // ----------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------

  localparam int STIMULUS_DEPTH = 16384;
  localparam int ACTION_DEPTH   = 16384;
  localparam int ROW_DEPTH      = 32768;
  localparam int CROSSING_DEPTH = 8192;
  localparam int CHANNEL_DEPTH  = 65536;
  localparam int ROW_WORDS      = 11;
  localparam string CASES       = "tests/cases/bench/";

  logic [63:0] stimulus [0:STIMULUS_DEPTH - 1];
  logic [63:0] actions  [0:ACTION_DEPTH - 1];
  logic [63:0] rows     [0:ROW_DEPTH - 1];
  logic [63:0] crossings[0:CROSSING_DEPTH - 1];
  logic [63:0] channel  [0:CHANNEL_DEPTH - 1];

  int stimulus_count;
  int action_count;
  int row_count;
  int crossing_count;
  int channel_count;

  // action kinds and flags
  localparam int SEND            = 1;
  localparam int TIMESTAMPS      = 2;
  localparam int FIGURES         = 3;
  localparam int END             = 4;
  localparam int DROPPED_FLAG    = 5;
  localparam int GROUP_DROPS     = 6;
  localparam int COUNTERS        = 7;
  localparam int DROPPED_RANGE   = 8;
  localparam int TIMESTAMP_RACE  = 9;
  localparam int WAIT_RESPONSE   = 1;
  localparam int IDLE_GAPS       = 2;
  localparam int PINNED          = 4;
  localparam int FROM_ENTRY_ZERO = 16;
  localparam int DROPS_ALLOWED   = 32;

  // records of the channel file
  localparam int CROSSING_RECORD = 1;
  localparam int LOST_RECORD     = 2;
  localparam int EPOCH_RECORD    = 3;
  localparam int SETTING_RECORD  = 4;

  // per-axis expectation bits of a strobe row
  localparam int CHECK_POSITION  = 8'h01;
  localparam int EXPECT_INVALID  = 8'h02;
  localparam int EXPECT_LOST     = 8'h04;
  localparam int EXPECT_NOT_LOST = 8'h08;
  localparam int EXPECT_RUNNING  = 8'h10;
  localparam int EXPECT_STOPPED  = 8'h20;
  localparam int EXPECT_NO_DROP  = 8'h40;
  localparam int EXPECT_SETTLING = 8'h80;

  // register map
  localparam logic [3:0]  WRITE           = 4'd1;
  localparam logic [3:0]  READ            = 4'd2;
  localparam logic [3:0]  TOP             = 4'd4;
  localparam logic [11:0] DROPPED         = 12'h009;
  localparam logic [11:0] TIMESTAMP_INDEX = 12'h00A;
  localparam logic [11:0] TIMESTAMP       = 12'h100;
  localparam logic [11:0] CAPTURE_STATUS  = 12'h001;
  localparam logic [11:0] DROPPED_GROUPS  = 12'h002;
  localparam logic [11:0] TIMEBASE_LOW    = 12'h00A;

  localparam int  SLIP_LIMIT      = 40;
  localparam int  RESPONSE_LIMIT  = 3000;
  localparam int  MEAN_LIMIT      = 1311;
  localparam int  FIFO_GROUPS_MIN = 126;
  localparam int  FIFO_GROUPS_MAX = 134;

  // exact model
  localparam int  LIST_DEPTH       = 16384;
  localparam int  LOG_DEPTH        = 1024;
  localparam int  EPOCH_DEPTH      = 64;
  localparam int  SIM_DEPTH        = 8192;
  localparam int  NEVER            = 1 << 30;
  localparam int  FIRST_WINDOW     = 150;
  localparam int  RANKING_SPAN     = 500;
  localparam int  GAIN_MARGIN      = 16;
  localparam int  LOST_GAP         = 25;
  localparam int  RACE_DEPTH       = 256;
  localparam int  REFERENCE_SETTLE = 1500;
  localparam int  HALF_FRINGE      = 32768;
  localparam logic [11:0] SETTING_RESET [0:5] = '{12'h000, 12'h040, 12'hE7C, 12'hEF6, 12'h138, 12'h2AC};

  // A one-word write loads its partition register WRITE_TO_SEEN edges
  // before the monitor first sees the response header. A crossing reaches
  // the timestamp buffer ARRIVAL_TO_STAMP edges after it arrives, and a
  // TIMESTAMP read meets the buffer READ_TO_SEEN edges before the monitor
  // first sees its word.
  localparam int  WRITE_TO_SEEN    = 4;
  localparam int  ARRIVAL_TO_STAMP = 3;
  localparam int  READ_TO_SEEN     = 7;

  // The decoder takes the next data word of an axis write only once the
  // partition has answered the one before, which takes at least this long.
  localparam int  WORD_CYCLES_MIN  = 5;

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n;
  logic        cfg_valid = 1'b0;
  logic        cfg_ready;
  logic [31:0] cfg_data = '0;
  logic        cfg_last = 1'b0;
  logic        rsp_valid;
  logic        rsp_ready;
  logic [31:0] rsp_data;
  logic        rsp_last;
  logic        pos_valid;
  logic        pos_ready;
  logic [63:0] pos_data;
  logic        pos_last;
  logic        strobe;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic [4:0]  beat_p = '0;
  logic [4:0]  beat_n = '0;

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

  // ----------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------

  string test_name;
  int    error_prints = 40;
  bit    trace = 1'b0;
  real   period_ns;
  int    edge_count = 0;
  int    errors = 0;
  bit    judging = 1'b0;
  int    reset_release = 0;
  int    reset_epoch = 0;

  // configuration stream
  int    requests_sent = 0;
  int    responses_done = 0;
  int    expect_kind[$];
  int    expect_start[$];
  int    expect_count[$];
  int    expect_ticket[$];
  int    expect_request[$];
  logic [31:0] expect_header[$];
  logic [31:0] response_words[0:299];
  int    response_seen[0:299];
  int    response_length = 0;
  int    word_first_seen = -1;
  logic [31:0] captured[0:299];
  int    captured_seen[0:299];
  int    captured_length = 0;
  bit    rsp_held = 1'b0;
  logic [31:0] rsp_data_held;
  logic  rsp_last_held;

  // position stream
  bit    pos_held = 1'b0;
  logic [63:0] pos_data_held;
  logic  pos_last_held;
  logic [63:0] group[0:3];
  int    group_fill = 0;
  int    group_first_seen = -1;
  int    next_row = 0;
  int    epoch_first_row = 0;
  int    rows_at_edge = 0;
  int    groups_delivered = 0;
  int    groups_complete = 0;
  int    skipped_rows = 0;
  int    skipped_since_clear = 0;
  int    pending_at_edge[0:2047];
  bit    row_dropped[0:2047];

  // per-axis position checking
  bit     offset_known[0:3];
  longint offset_fringes[0:3];
  longint error_sum[0:3];
  int     error_samples[0:3];
  int     checked_words[0:3];
  int     dropped_seen[0:3];
  int     dropped_flag_mask = 0;

  // figures
  int    strobe_to_output_max = -1;
  int    sample_to_strobe_min = 1 << 30;
  int    unmatched_ages = 0;

  // timestamps and counters
  longint timebase_offset;
  int     counter_edge = -1;
  logic [31:0] counter_value;
  int     counter_epoch = -1;
  int     axis_first[0:4];

  // words as received, for the exact check at the end
  logic [63:0] received_word[0:2047][0:3];
  bit          received_seen[0:2047][0:3];

  // hardware resets, reference loss at the partition pins, crossings by axis
  int          hard_origin[0:7];
  int          hard_count = 0;
  int          lost_epoch[0:63];
  int          lost_first[0:63];
  int          lost_last[0:63];
  int          lost_count = 0;
  int          list_first[0:4];
  int          list_epoch[0:LIST_DEPTH - 1];
  int          list_arrival[0:LIST_DEPTH - 1];
  logic [31:0] list_instant[0:LIST_DEPTH - 1];
  logic [39:0] list_phase[0:LIST_DEPTH - 1];
  int          list_latest[0:LIST_DEPTH - 1];

  // channel settings that the model follows, with the edges that load them
  bit          setting_modelled[0:4];
  int          model_setting_count = 0;
  int          model_setting_unit[0:255];
  int          model_setting_index[0:255];
  logic [11:0] model_setting_value[0:255];
  int          model_setting_edge[0:255];
  bit          model_setting_seen[0:255];

  // register shadows from the words the bench has sent; index 4 is the top
  bit          shadow_run[0:3];
  logic [15:0] shadow_settle[0:3];
  logic [23:0] shadow_k1_hold[0:3];
  logic [11:0] shadow_setting[0:4][0:5];
  bit          setting_moved[0:4];
  int          setting_restored[0:4];
  int          gain_log_count[0:3];
  int          gain_log_edge[0:4 * LOG_DEPTH - 1];
  int          gain_log_entry[0:4 * LOG_DEPTH - 1];
  logic [47:0] gain_log_value[0:4 * LOG_DEPTH - 1];

  // run epochs, from the CONTROL write that starts an axis to the one that stops it
  int          epoch_count = 0;
  int          epoch_axis[0:EPOCH_DEPTH - 1];
  int          epoch_start[0:EPOCH_DEPTH - 1];
  int          epoch_end[0:EPOCH_DEPTH - 1];
  int          epoch_settle[0:EPOCH_DEPTH - 1];
  bit          epoch_usable[0:EPOCH_DEPTH - 1];
  int          epoch_release[0:EPOCH_DEPTH - 1];
  int          epoch_first[0:EPOCH_DEPTH - 1];
  int          epoch_open[0:3];

  // one simulated run epoch
  int          schedule_count;
  int          schedule_index[0:SIM_DEPTH - 1];
  int          schedule_start[0:SIM_DEPTH - 1];
  int          schedule_interval[0:SIM_DEPTH - 1];
  int          drop_count;
  int          drop_arrival[0:SIM_DEPTH - 1];
  int          state_count;
  int          state_written[0:SIM_DEPTH - 1];
  longint      state_position[0:SIM_DEPTH - 1];
  longint      state_velocity[0:SIM_DEPTH - 1];
  logic [31:0] state_instant[0:SIM_DEPTH - 1];
  int          exact_until;
  int          exact_words = 0;
  int          exact_lost_words = 0;
  int          epoch_lost_at;

  // timestamp reads timed against the buffer writes
  int          race_actions = 0;
  int          race_count = 0;
  int          race_action[0:RACE_DEPTH - 1];
  int          race_axis[0:RACE_DEPTH - 1];
  int          race_entry[0:RACE_DEPTH - 1];
  int          race_meet[0:RACE_DEPTH - 1];
  logic [31:0] race_value[0:RACE_DEPTH - 1];

  // ----------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------

  function automatic void fail(string message);
    errors++;
    if (errors <= error_prints)
      $display("ERROR cycle %0d: %s", edge_count, message);
  endfunction

  function automatic longint wrap40(longint value);
    return longint'({{24{value[39]}}, value[39:0]});
  endfunction

  function automatic longint wrap32(longint value);
    return longint'({{32{value[31]}}, value[31:0]});
  endfunction

  function automatic string fringes(longint q16);
    return $sformatf("%0.4f", real'(q16) / 65536.0);
  endfunction

  function automatic logic [63:0] row_word(int row, int word);
    return rows[1 + row * ROW_WORDS + word];
  endfunction

  function automatic int row_edge(int row);
    return int'(row_word(row, 0));
  endfunction

  function automatic logic [7:0] row_sequence(int row);
    logic [63:0] word;
    word = row_word(row, 1);
    return word[39:32];
  endfunction

  function automatic logic [7:0] row_code(int row, int axis);
    logic [63:0] word;
    word = row_word(row, 1);
    return word[8 * axis +: 8];
  endfunction

  function automatic int row_byte(int row, int word_index, int position);
    logic [63:0] word;
    word = row_word(row, word_index);
    return int'(word[8 * position +: 8]);
  endfunction

  function automatic longint row_unsigned16(int row, int word_index, int axis);
    logic [63:0] word;
    word = row_word(row, word_index);
    return longint'(word[16 * axis +: 16]);
  endfunction

  function automatic int field16(logic [63:0] word, int axis);
    logic [15:0] value;
    value = word[16 * axis +: 16];
    return int'(signed'(value));
  endfunction

  // ----------------------------------------------------------------
  // Channel file
  // ----------------------------------------------------------------

  task automatic read_channel();
    int listed;
    listed = 0;
    for (int axis = 0; axis <= 4; axis++)
      list_first[axis] = -1;
    for (int k = 1; k <= channel_count; k++) begin
      logic [63:0] word;
      word = channel[k];
      case (int'(word[63:60]))
        EPOCH_RECORD: begin
          hard_origin[hard_count] = int'(word[47:24]);
          hard_count++;
        end
        LOST_RECORD: begin
          lost_epoch[lost_count] = int'(word[55:52]);
          lost_first[lost_count] = int'(word[47:24]);
          lost_last[lost_count]  = int'(word[23:0]);
          lost_count++;
        end
        SETTING_RECORD: begin
          if (model_setting_count < 256) begin
            model_setting_unit[model_setting_count]  = int'(word[59:56]);
            model_setting_index[model_setting_count] = int'(word[55:52]);
            model_setting_value[model_setting_count] = word[51:40];
            model_setting_edge[model_setting_count]  = int'(word[23:0]);
            model_setting_seen[model_setting_count]  = 1'b0;
            model_setting_count++;
          end
          setting_modelled[int'(word[59:56])] = 1'b1;
        end
        CROSSING_RECORD: begin
          int axis;
          axis = int'(word[59:58]);
          if (list_first[axis] < 0)
            list_first[axis] = listed;
          list_epoch[listed]   = int'(word[57:56]);
          list_arrival[listed] = int'(word[55:32]);
          list_instant[listed] = word[31:0];
          list_phase[listed]   = channel[k + 1][39:0];
          list_latest[listed]  = int'(channel[k + 1][63:40]);
          listed++;
          k++;
        end
        default: ;
      endcase
    end
    list_first[4] = listed;
    for (int axis = 3; axis >= 0; axis--)
      if (list_first[axis] < 0)
        list_first[axis] = list_first[axis + 1];
  endtask

  function automatic int origin_of(int cycle);
    int origin;
    origin = hard_origin[0];
    for (int k = 1; k < hard_count; k++)
      if (hard_origin[k] <= cycle)
        origin = hard_origin[k];
    return origin;
  endfunction

  function automatic int hard_epoch_of(int cycle);
    int number;
    number = 0;
    for (int k = 1; k < hard_count; k++)
      if (hard_origin[k] <= cycle)
        number = k;
    return number;
  endfunction

  // ----------------------------------------------------------------
  // Register shadows
  // ----------------------------------------------------------------

  task automatic reset_shadows();
    for (int axis = 0; axis < 4; axis++) begin
      shadow_run[axis]     = 1'b0;
      shadow_settle[axis]  = 16'd64;
      shadow_k1_hold[axis] = 24'd0;
    end
    for (int unit = 0; unit <= 4; unit++) begin
      for (int k = 0; k < 6; k++)
        shadow_setting[unit][k] = SETTING_RESET[k];
      setting_moved[unit]    = 1'b0;
      setting_restored[unit] = -NEVER;
    end
  endtask

  // a word of a write request, as the bench sent it
  task automatic note_request_word(logic [31:0] header_word, int index, logic [31:0] data);
    int target;
    int address;
    if (index == 0 || header_word[31:28] != WRITE || index - 1 > int'(header_word[7:0]))
      return;
    target  = int'(header_word[27:24]);
    address = int'(header_word[23:12]) + index - 1;
    if (address > 12'hFFF)
      return;
    if (target < 4 && header_word[7:0] != 8'd0 && setting_modelled[target] && address >= 2 && address <= 7)
      fail($sformatf("axis %0d: a modelled setting written by a burst, whose load edge the bench cannot see", target));
    if (target < 4)
      note_axis_write(target, address, data);
    else if (target == 4 && address >= 4 && address <= 9)
      note_setting(4, address - 4, data);
  endtask

  task automatic note_axis_write(int axis, int address, logic [31:0] data);
    if (address == 0)
      note_control(axis, data[0]);
    else if (address >= 2 && address <= 7)
      note_setting(axis, address - 2, data);
    else if (address == 8)
      shadow_settle[axis] = data[15:0];
    else if (address >= 12'h200 && address <= 12'h3FF) begin
      if (address[0] == 1'b0)
        shadow_k1_hold[axis] = data[23:0];
      else if (gain_log_count[axis] < LOG_DEPTH) begin
        gain_log_edge[axis * LOG_DEPTH + gain_log_count[axis]]  = edge_count;
        gain_log_entry[axis * LOG_DEPTH + gain_log_count[axis]] = (address - 12'h200) >> 1;
        gain_log_value[axis * LOG_DEPTH + gain_log_count[axis]] = {data[23:0], shadow_k1_hold[axis]};
        gain_log_count[axis]++;
      end
    end
  endtask

  // channel settings, which the model's crossings take at their reset values
  task automatic note_setting(int unit, int index, logic [31:0] data);
    bit moved;
    shadow_setting[unit][index] = (index == 1) ? {1'b0, data[10:0]} : data[11:0];

    // the model follows every write of a modelled unit, checked at its response
    if (setting_modelled[unit])
      return;
    moved = 1'b0;
    for (int k = 0; k < 6; k++)
      if (shadow_setting[unit][k] != SETTING_RESET[k])
        moved = 1'b1;
    if (setting_moved[unit] && !moved)
      setting_restored[unit] = edge_count;
    setting_moved[unit] = moved;
    if (moved)
      for (int axis = 0; axis < 4; axis++)
        if (epoch_open[axis] >= 0 && (unit == 4 || unit == axis) && epoch_end[epoch_open[axis]] > edge_count)
          epoch_end[epoch_open[axis]] = edge_count;
  endtask

  task automatic note_control(int axis, bit run);
    if (run && !shadow_run[axis] && epoch_count < EPOCH_DEPTH) begin
      epoch_axis[epoch_count]   = axis;
      epoch_start[epoch_count]  = edge_count;
      epoch_end[epoch_count]    = NEVER;
      epoch_settle[epoch_count] = int'(shadow_settle[axis]);
      epoch_release[epoch_count] = -1;
      epoch_first[epoch_count]  = -1;
      epoch_usable[epoch_count] = !setting_moved[axis] && !setting_moved[4] &&
                                  setting_restored[axis] < edge_count - 20 &&
                                  setting_restored[4] < edge_count - REFERENCE_SETTLE;
      epoch_open[axis] = epoch_count;
      epoch_count++;
    end else if (!run && shadow_run[axis] && epoch_open[axis] >= 0) begin
      if (epoch_end[epoch_open[axis]] > edge_count)
        epoch_end[epoch_open[axis]] = edge_count;
      epoch_open[axis] = -1;
    end
    shadow_run[axis] = run;
  endtask

  // ----------------------------------------------------------------
  // Clock, stimulus and watchdog
  // ----------------------------------------------------------------

  task automatic apply_stimulus(int index);
    logic [63:0] word;
    word = stimulus[1 + index];
    beat_stimulus_pkg::converter_input = word[59:0];
    strobe    = word[60];
    rst_n     = word[61];
    pos_ready = word[62];
    rsp_ready = word[63];
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    void'($value$plusargs("errors=%d", error_prints));

    // gate-level runs fill uninitialised bench variables at random
    for (int row = 0; row < 2048; row++) begin
      pending_at_edge[row] = 0;
      row_dropped[row] = 1'b0;
    end
    for (int axis = 0; axis < 4; axis++) begin
      offset_known[axis] = 1'b0;
      offset_fringes[axis] = 0;
      error_sum[axis] = 0;
      error_samples[axis] = 0;
      checked_words[axis] = 0;
      dropped_seen[axis] = 0;
      epoch_open[axis] = -1;
      gain_log_count[axis] = 0;
    end
    for (int row = 0; row < 2048; row++)
      for (int axis = 0; axis < 4; axis++)
        received_seen[row][axis] = 1'b0;
    for (int unit = 0; unit <= 4; unit++)
      setting_modelled[unit] = 1'b0;
    reset_shadows();
    trace = $test$plusargs("trace");

    // case files
    $readmemh({CASES, test_name, ".stim"}, stimulus);
    $readmemh({CASES, test_name, ".actions"}, actions);
    $readmemh({CASES, test_name, ".strobes"}, rows);
    $readmemh({CASES, test_name, ".crossings"}, crossings);
    $readmemh({CASES, test_name, ".channel"}, channel);
    stimulus_count = int'(stimulus[0]);
    action_count   = int'(actions[0]);
    row_count      = int'(rows[0]) / ROW_WORDS;
    crossing_count = int'(crossings[0]);
    channel_count  = int'(channel[0]);
    if (stimulus[0] === 'x || stimulus_count < 100 || stimulus_count >= STIMULUS_DEPTH) begin
      $display("ERROR no stimulus for run %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    if (channel[0] === 'x || channel_count < 1 || channel_count >= CHANNEL_DEPTH) begin
      $display("ERROR no channel file for run %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    read_channel();
    for (int axis = 0; axis <= 4; axis++) begin
      axis_first[axis] = crossing_count + 1;
      for (int k = crossing_count; k >= 1; k--)
        if (int'(crossings[k][63:62]) >= axis)
          axis_first[axis] = k;
    end
    $display("run %s: %0d cycles, %0d strobes, period %0.3f ns", test_name, stimulus_count, row_count, period_ns);

    apply_stimulus(0);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      watchdog();
      execute_actions();
    join_none
  end

  always @(negedge clk) begin
    if (edge_count < stimulus_count)
      apply_stimulus(edge_count);
    else if (edge_count == stimulus_count)
      fail("the run outlasted its stimulus");
  end

  task automatic watchdog();
    repeat (stimulus_count + 4000) @(posedge clk);
    fail("watchdog: the run did not finish");
    finish_run();
  endtask

  // ----------------------------------------------------------------
  // Monitors
  // ----------------------------------------------------------------

  always @(posedge clk) begin
    if (edge_count == 2)
      judging = 1'b1;
    if (judging)
      monitor_edge();
    edge_count = edge_count + 1;
  end

  task automatic monitor_edge();
    bit in_reset;
    in_reset = (rst_n !== 1'b1) || (edge_count <= reset_release + 1);

    // control outputs known, quiet in reset
    if ({cfg_ready, rsp_valid, pos_valid} === 3'bxxx || ^{cfg_ready, rsp_valid, pos_valid} === 1'bx)
      fail("cfg_ready, rsp_valid or pos_valid unknown");
    if (in_reset && (cfg_ready !== 1'b0 || rsp_valid !== 1'b0 || pos_valid !== 1'b0))
      fail($sformatf("stream active in reset: cfg_ready %b rsp_valid %b pos_valid %b", cfg_ready, rsp_valid, pos_valid));
    if (rst_n !== 1'b1) begin
      rsp_held = 1'b0;
      pos_held = 1'b0;
      return;
    end

    monitor_response();
    monitor_request();
    note_strobe_rows();
    monitor_position();
  endtask

  task automatic monitor_request();
    if (cfg_valid && cfg_ready === 1'b1 && rsp_valid === 1'b1 && rsp_ready !== 1'b1)
      fail("configuration word accepted while a response is held");
  endtask

  task automatic monitor_response();
    if (rsp_held) begin
      if (rsp_valid !== 1'b1)
        fail("rsp_valid dropped before the word was accepted");
      else if (rsp_data !== rsp_data_held || rsp_last !== rsp_last_held)
        fail("rsp_data or rsp_last changed while held");
    end
    if (rsp_valid === 1'b1 && !rsp_held)
      word_first_seen = edge_count;
    rsp_held = (rsp_valid === 1'b1) && (rsp_ready !== 1'b1);
    rsp_data_held = rsp_data;
    rsp_last_held = rsp_last;
    if (rsp_valid !== 1'b1 || rsp_ready !== 1'b1)
      return;
    if (response_length < 300) begin
      response_words[response_length] = rsp_data;
      response_seen[response_length]  = word_first_seen;
    end
    response_length++;
    if (rsp_last === 1'b1) begin
      check_response();
      response_length = 0;
    end
  endtask

  task automatic check_response();
    int kind;
    int start;
    int count;
    int request_word;
    logic [63:0] expected;
    if (expect_kind.size() == 0) begin
      fail($sformatf("response %08x without a request", response_words[0]));
      return;
    end
    kind  = expect_kind.pop_front();
    start = expect_start.pop_front();
    count = expect_count.pop_front();
    void'(expect_ticket.pop_front());
    request_word = expect_request.pop_front();
    if (kind == 0) begin
      note_write_load(request_word);
      if (response_length != count)
        fail($sformatf("response to %08x has %0d words, expected %0d",
                       actions[start][31:0], response_length, count));
      for (int k = 0; k < count && k < response_length && k < 300; k++) begin
        expected = actions[start + k];
        if (((response_words[k] ^ expected[31:0]) & expected[63:32]) !== 32'h0)
          fail($sformatf("response word %0d is %08x, expected %08x under mask %08x",
                         k, response_words[k], expected[31:0], expected[63:32]));
      end
    end else begin
      logic [31:0] header_value;
      header_value = expect_header.pop_front();
      if (response_words[0] !== header_value)
        fail($sformatf("response header %08x, expected %08x", response_words[0], header_value));
      if (response_length != count)
        fail($sformatf("response to %08x has %0d words, expected %0d", header_value, response_length, count));
      for (int k = 0; k < response_length && k < 300; k++) begin
        captured[k] = response_words[k];
        captured_seen[k] = response_seen[k];
      end
      captured_length = response_length;
    end
    responses_done++;
  endtask

  // A one-word axis write loads its register WRITE_TO_SEEN edges before the
  // monitor first sees its response header. A CONTROL write of 1 releases
  // the soft reset at that edge, and a modelled setting must load at the
  // edge that the model took.
  task automatic note_write_load(int request_word);
    logic [31:0] header_word;
    logic [31:0] data;
    logic [11:0] value;
    int axis;
    int address;
    int load;
    bit found;
    if (request_word < 0)
      return;
    header_word = actions[request_word][31:0];
    if (header_word[31:28] != WRITE || header_word[27:24] > 4'd3 || header_word[7:0] != 8'd0 ||
        response_words[0][11:8] != 4'd0)
      return;
    data    = actions[request_word + 1][31:0];
    axis    = int'(header_word[25:24]);
    address = int'(header_word[23:12]);
    load    = response_seen[0] - WRITE_TO_SEEN;
    if (address == 0 && data[0]) begin
      for (int number = epoch_count - 1; number >= 0; number--)
        if (epoch_axis[number] == axis && epoch_release[number] < 0 &&
            epoch_start[number] <= load && epoch_start[number] >= load - 40) begin
          epoch_release[number] = load;
          break;
        end
    end else if (address >= 2 && address <= 7 && setting_modelled[axis]) begin
      value = (address == 3) ? {1'b0, data[10:0]} : data[11:0];
      found = 1'b0;
      for (int k = 0; k < model_setting_count; k++)
        if (model_setting_unit[k] == axis && model_setting_index[k] == address - 2 &&
            model_setting_value[k] == value && model_setting_edge[k] == load) begin
          model_setting_seen[k] = 1'b1;
          found = 1'b1;
        end
      if (!found)
        fail($sformatf("axis %0d: setting %0d = %03x loaded at edge %0d, which the model does not list",
                       axis, address - 2, value, load));
    end
  endtask

  // rows whose strobe edge is now: FIFO depth seen by that strobe
  task automatic note_strobe_rows();
    while (rows_at_edge < row_count && row_edge(rows_at_edge) <= edge_count) begin
      if (rows_at_edge < 2048)
        pending_at_edge[rows_at_edge] = rows_at_edge - epoch_first_row - groups_delivered;
      rows_at_edge++;
    end
  endtask

  task automatic monitor_position();
    if (pos_held) begin
      if (pos_valid !== 1'b1)
        fail("pos_valid dropped before the word was accepted");
      else if (pos_data !== pos_data_held || pos_last !== pos_last_held)
        fail("pos_data or pos_last changed while held");
    end
    pos_held = (pos_valid === 1'b1) && (pos_ready !== 1'b1);
    pos_data_held = pos_data;
    pos_last_held = pos_last;
    if (pos_valid === 1'b1 && pos_last === 1'b1 && group_fill == 3 && group_first_seen < 0)
      group_first_seen = edge_count;
    if (pos_valid !== 1'b1 || pos_ready !== 1'b1)
      return;
    if (pos_last !== (group_fill == 3))
      fail($sformatf("pos_last %b on word %0d of a group", pos_last, group_fill));
    if (pos_data[15:14] !== group_fill[1:0])
      fail($sformatf("word %0d of a group carries axis %0d", group_fill, pos_data[15:14]));
    group[group_fill] = pos_data;
    group_fill++;
    if (pos_last === 1'b1 || group_fill == 4) begin
      if (group_first_seen < 0)
        group_first_seen = edge_count;
      check_group();
      group_fill = 0;
      group_first_seen = -1;
    end
  endtask

  // ----------------------------------------------------------------
  // Position groups
  // ----------------------------------------------------------------

  task automatic check_group();
    int row;
    int skipped;
    logic [7:0] sequence_number;
    sequence_number = group[0][23:16];
    groups_delivered++;
    if (group_fill != 4) begin
      fail($sformatf("group of %0d words", group_fill));
      return;
    end
    groups_complete++;
    for (int axis = 1; axis < 4; axis++)
      if (group[axis][23:16] !== sequence_number)
        fail($sformatf("word %0d has sequence %0d, word 0 has %0d", axis, group[axis][23:16], sequence_number));

    // match the group to its strobe row; rows passed over were dropped
    row = next_row;
    while (row < row_count && row_sequence(row) !== sequence_number)
      row++;
    if (row >= row_count || row_edge(row) > edge_count) begin
      fail($sformatf("group with sequence %0d matches no strobe (next expected %0d)",
                     sequence_number, next_row < row_count ? int'(row_sequence(next_row)) : -1));
      return;
    end
    skipped = row - next_row;
    for (int k = next_row; k < row && k < 2048; k++)
      row_dropped[k] = 1'b1;
    skipped_rows += skipped;
    skipped_since_clear += skipped;
    for (int axis = 0; axis < 4; axis++)
      if (group[axis][9] !== (skipped > 0))
        fail($sformatf("sequence %0d axis %0d: overflow flag %b after %0d dropped groups",
                       sequence_number, axis, group[axis][9], skipped));
    next_row = row + 1;

    if (group_first_seen - 1 - row_edge(row) > strobe_to_output_max && skipped == 0)
      strobe_to_output_max = group_first_seen - 1 - row_edge(row);
    for (int axis = 0; axis < 4; axis++)
      check_word(row, axis, group[axis]);
  endtask

  task automatic check_word(int row, int axis, logic [63:0] word);
    logic [7:0] code;
    longint truth;
    longint position;
    longint tolerance;
    longint error;
    longint model;
    int     n_low;
    int     n_high;
    int     age_low;
    int     age_high;
    bit valid, lost, settling, dropped, running;
    int age;
    string where;

    code      = row_code(row, axis);
    truth     = longint'(row_word(row, 2 + axis));
    tolerance = row_unsigned16(row, 6, axis);
    n_low     = field16(row_word(row, 7), axis);
    n_high    = field16(row_word(row, 8), axis);
    model     = longint'(field16(row_word(row, 9), axis));
    age_low   = row_byte(row, 10, 2 * axis + 1);
    age_high  = row_byte(row, 10, 2 * axis);
    valid     = word[13];
    lost      = word[12];
    settling  = word[11];
    dropped   = word[10];
    running   = word[8];
    age       = int'(word[7:0]);
    where     = $sformatf("strobe %0d (edge %0d) axis %0d", row, row_edge(row), axis);
    if (row < 2048) begin
      received_word[row][axis] = word;
      received_seen[row][axis] = 1'b1;
    end

    if ($isunknown(word[23:0]))
      fail($sformatf("%s: unknown flags %06x", where, word[23:0]));

    // flags among themselves
    if (valid && (!running || lost || settling))
      fail($sformatf("%s: valid with running %b lost %b settling %b", where, running, lost, settling));
    if (!running && (!settling || valid))
      fail($sformatf("%s: stopped but settling %b valid %b", where, settling, valid));
    if (dropped)
      dropped_seen[axis]++;

    // flags against the run
    if ((code & CHECK_POSITION) && !valid)
      fail($sformatf("%s: word not valid (lost %b settling %b running %b)", where, lost, settling, running));
    if ((code & EXPECT_INVALID) && valid)
      fail($sformatf("%s: word valid too early or while lost", where));
    if ((code & EXPECT_LOST) && !lost)
      fail($sformatf("%s: lost flag not set", where));
    if ((code & EXPECT_NOT_LOST) && lost)
      fail($sformatf("%s: lost flag set", where));
    if ((code & EXPECT_RUNNING) && !running)
      fail($sformatf("%s: running flag clear", where));
    if ((code & EXPECT_STOPPED) && running)
      fail($sformatf("%s: running flag set while held in soft reset", where));
    if ((code & EXPECT_SETTLING) && !settling)
      fail($sformatf("%s: settling flag clear", where));
    if ((code & EXPECT_NO_DROP) && dropped)
      fail($sformatf("%s: dropped flag set", where));
    if (age < age_low || age > age_high)
      fail($sformatf("%s: age %0d outside %0d to %0d", where, age, age_low, age_high));

    if (!valid) begin
      offset_known[axis] = 1'b0;
      return;
    end
    if (!(code & CHECK_POSITION))
      return;

    // position against the model, with the whole-fringe offset of this run
    if ($isunknown(word[63:24])) begin
      fail($sformatf("%s: position unknown (%010x)", where, word[63:24]));
      offset_known[axis] = 1'b0;
      return;
    end
    position = wrap40(longint'(word[63:24]));
    if (!offset_known[axis]) begin
      offset_fringes[axis] = wrap40(truth - position + 64'sd32768) >>> 16;
      offset_known[axis] = 1'b1;
      if (offset_fringes[axis] < n_low || offset_fringes[axis] > n_high)
        fail($sformatf("%s: position starts %0d fringes from the true phase, expected %0d to %0d",
                       where, offset_fringes[axis], n_low, n_high));
    end
    error = wrap40(position - (truth - (offset_fringes[axis] <<< 16)));
    checked_words[axis]++;
    if (error > tolerance || error < -tolerance)
      fail($sformatf("%s: position %s, model %s, error %s over tolerance %s", where,
                     fringes(position), fringes(truth - (offset_fringes[axis] <<< 16)),
                     fringes(error), fringes(tolerance)));
    error_sum[axis] += error - model;
    error_samples[axis]++;
    note_latency(row, axis, age);
  endtask

  // newest sample behind the word: the axis crossing that its age points at
  task automatic note_latency(int row, int axis, int age);
    longint target;
    longint best;
    int newest;
    int low;
    int high;
    target = (longint'(row_edge(row)) * 256) - 128 - (longint'(age) * 256) - 128;

    // crossings are listed by axis, in time order
    low = axis_first[axis];
    high = axis_first[axis + 1] - 1;
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      if (longint'(crossings[middle][31:0]) < target)
        low = middle;
      else
        high = middle;
    end
    best = 64'sd1 << 40;
    newest = -1;
    for (int k = low; k <= high && k < axis_first[axis + 1]; k++) begin
      longint distance;
      distance = longint'(crossings[k][31:0]) - target;
      if (distance < 0)
        distance = -distance;
      if (distance < best) begin
        best = distance;
        newest = int'(crossings[k][51:32]);
      end
    end
    if (newest < 0 || best > 384) begin
      unmatched_ages++;
      return;
    end
    if (row_edge(row) - newest - 2 < sample_to_strobe_min)
      sample_to_strobe_min = row_edge(row) - newest - 2;
  endtask

  // ----------------------------------------------------------------
  // Configuration driver
  // ----------------------------------------------------------------

  task automatic wait_edge_index(int target);
    while (edge_count < target)
      @(negedge clk);
  endtask

  // drive one packet; returns 0 if a hardware reset cut it off
  task automatic drive_packet(int first, int length, bit gaps, output bit completed);
    int epoch;
    int taken;
    int previous;
    epoch = reset_epoch;
    completed = 1'b0;
    previous = -1;
    for (int k = 0; k < length; k++) begin
      if (gaps && ($urandom % 4) == 0) begin
        cfg_valid = 1'b0;
        repeat (1 + $urandom % 6)
          @(negedge clk);
      end
      cfg_valid = 1'b1;
      cfg_data  = actions[first + k][31:0];
      cfg_last  = actions[first + k][32];
      do begin
        @(posedge clk);
        if (rst_n !== 1'b1 || reset_epoch != epoch) begin
          @(negedge clk);
          cfg_valid = 1'b0;
          return;
        end
      end while (cfg_ready !== 1'b1);
      taken = edge_count;
      if (k >= 3 && !gaps && issued_write(actions[first][31:0], k - 2) && taken - previous < WORD_CYCLES_MIN)
        fail($sformatf("data word %0d of %08x taken %0d cycles after the one before", k, actions[first][31:0], taken - previous));
      previous = taken;
      note_request_word(actions[first][31:0], k, actions[first + k][31:0]);
      @(negedge clk);
    end
    cfg_valid = 1'b0;
    cfg_last  = 1'b0;
    completed = 1'b1;
  endtask

  // a data word of an axis write that the decoder issues to the partition
  function automatic bit issued_write(logic [31:0] header_word, int index);
    int address;
    address = int'(header_word[23:12]) + index - 1;
    if (header_word[31:28] != WRITE || header_word[27:24] > 4'd3 || index - 1 > int'(header_word[7:0]))
      return 1'b0;
    return address == 0 || (address >= 2 && address <= 8) || (address >= 12'h200 && address <= 12'h3FF);
  endfunction

  task automatic wait_response(int ticket);
    int deadline;
    deadline = edge_count + RESPONSE_LIMIT;
    while (responses_done < ticket && edge_count < deadline && expect_ticket.size() > 0)
      @(negedge clk);
    if (responses_done < ticket && expect_ticket.size() > 0)
      fail($sformatf("no response to request %0d after %0d cycles", ticket, RESPONSE_LIMIT));
  endtask

  // a request built by the bench itself, read data into captured[]
  task automatic request(logic [31:0] header_word, int words, output bit ok);
    int ticket;
    bit completed;
    logic [31:0] expected_header;
    expected_header = header_word & ~32'h0F00;
    cfg_valid = 1'b1;
    cfg_data  = header_word;
    cfg_last  = 1'b1;
    requests_sent++;
    ticket = requests_sent;
    expect_kind.push_back(1);
    expect_start.push_back(0);
    expect_count.push_back(words);
    expect_ticket.push_back(ticket);
    expect_request.push_back(-1);
    expect_header.push_back(expected_header);
    ok = 1'b0;
    do
      @(posedge clk);
    while (cfg_ready !== 1'b1 && rst_n === 1'b1);
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_last  = 1'b0;
    wait_response(ticket);
    ok = (responses_done >= ticket) && (captured_length == words);
  endtask

  task automatic read_registers(logic [3:0] target, logic [11:0] address, int count, output bit ok);
    request({READ, target, address, 4'h0, 8'(count - 1)}, count + 1, ok);
  endtask

  task automatic write_register(logic [3:0] target, logic [11:0] address, logic [31:0] value);
    bit ok;
    int ticket;
    cfg_valid = 1'b1;
    cfg_data  = {WRITE, target, address, 4'h0, 8'h00};
    cfg_last  = 1'b0;
    requests_sent++;
    ticket = requests_sent;
    expect_kind.push_back(1);
    expect_start.push_back(0);
    expect_count.push_back(1);
    expect_ticket.push_back(ticket);
    expect_request.push_back(-1);
    expect_header.push_back({WRITE, target, address, 4'h0, 8'h00});
    do
      @(posedge clk);
    while (cfg_ready !== 1'b1 && rst_n === 1'b1);
    @(negedge clk);
    cfg_data = value;
    cfg_last = 1'b1;
    do
      @(posedge clk);
    while (cfg_ready !== 1'b1 && rst_n === 1'b1);
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_last  = 1'b0;
    wait_response(ticket);
  endtask

  // ----------------------------------------------------------------
  // Actions
  // ----------------------------------------------------------------

  task automatic execute_actions();
    int pointer;
    logic [63:0] head;
    int kind;
    int flags;
    int length;
    int at;
    pointer = 1;
    @(negedge clk);
    while (pointer <= action_count) begin
      head   = actions[pointer];
      kind   = int'(head[63:56]);
      flags  = int'(head[55:48]);
      length = int'(head[47:32]);
      at     = int'(head[31:0]);
      wait_edge_index(at);
      if ((flags & PINNED) && kind == SEND && edge_count > at + SLIP_LIMIT)
        fail($sformatf("action at %0d started %0d cycles late", at, edge_count - at));
      while (rst_n !== 1'b1)
        @(negedge clk);
      if (trace)
        $display("cycle %0d: action %0d scheduled at %0d, first word %08x", edge_count, kind, at, actions[pointer + 1][31:0]);
      case (kind)
        SEND: begin
          int responses;
          int ticket;
          bit completed;
          responses = int'(actions[pointer + 1 + length][15:0]);
          requests_sent++;
          ticket = requests_sent;
          expect_kind.push_back(0);
          expect_start.push_back(pointer + 2 + length);
          expect_count.push_back(responses);
          expect_ticket.push_back(ticket);
          expect_request.push_back(pointer + 1);
          drive_packet(pointer + 1, length, (flags & IDLE_GAPS) != 0, completed);
          if (completed && (flags & WAIT_RESPONSE))
            wait_response(ticket);
          pointer += 2 + length + responses;
        end
        TIMESTAMPS: begin
          check_timestamps(flags, length);
          pointer += 1;
        end
        FIGURES: begin
          print_figures();
          pointer += 1;
        end
        END: begin
          end_of_run();
          return;
        end
        DROPPED_FLAG: begin
          dropped_flag_mask = flags;
          pointer += 1;
        end
        GROUP_DROPS: begin
          check_group_drops(flags);
          pointer += 1;
        end
        COUNTERS: begin
          check_counters();
          pointer += 1;
        end
        DROPPED_RANGE: begin
          check_dropped_range(flags, int'(actions[pointer + 1][15:0]), int'(actions[pointer + 1][31:16]));
          pointer += 1 + length;
        end
        TIMESTAMP_RACE: begin
          race_timestamps(flags & 3, int'(actions[pointer + 1][23:16]), int'(actions[pointer + 1][15:0]));
          pointer += 1 + length;
        end
        default: begin
          fail($sformatf("unknown action %0d", kind));
          pointer += 1;
        end
      endcase
    end
    fail("actions ended without END");
    finish_run();
  endtask

  // a hardware reset cuts every request and response in flight
  always @(negedge rst_n) begin
    if (judging) begin
      reset_epoch++;
      while (expect_ticket.size() > 0) begin
        void'(expect_kind.pop_front());
        void'(expect_start.pop_front());
        void'(expect_count.pop_front());
        void'(expect_ticket.pop_front());
        void'(expect_request.pop_front());
        responses_done++;
      end
      while (expect_header.size() > 0)
        void'(expect_header.pop_front());
      response_length = 0;
      group_fill = 0;
      group_first_seen = -1;
      for (int axis = 0; axis < 4; axis++) begin
        offset_known[axis] = 1'b0;
        if (epoch_open[axis] >= 0 && epoch_end[epoch_open[axis]] > edge_count)
          epoch_end[epoch_open[axis]] = edge_count;
        epoch_open[axis] = -1;
      end
      reset_shadows();
    end
  end

  // rst_n changes between edges, so edge_count is the first edge that sees it high
  always @(posedge rst_n) begin
    if (judging) begin
      reset_release = edge_count;
      while (next_row < row_count && row_edge(next_row) < reset_release)
        next_row++;
      epoch_first_row = next_row;
      groups_delivered = 0;
    end
  end

  // ----------------------------------------------------------------
  // Special checks
  // ----------------------------------------------------------------

  task automatic check_timestamps(int flags, int entries);
    bit ok;
    int axis;
    int index;
    int index_edge;
    int gathered;
    int first;
    int matched_from;
    int newest;
    logic [31:0] stamps[0:255];

    axis = flags & 3;
    read_registers(axis[3:0], TIMESTAMP_INDEX, 1, ok);
    if (!ok) begin
      fail($sformatf("axis %0d: TIMESTAMP_INDEX read failed", axis));
      return;
    end
    index = int'(captured[1][7:0]);
    index_edge = edge_count;
    if ((flags & FROM_ENTRY_ZERO) && index != 0)
      fail($sformatf("axis %0d: TIMESTAMP_INDEX %0d while held", axis, index));

    // oldest first, split where the address would run past the buffer
    gathered = 0;
    first = (flags & FROM_ENTRY_ZERO) ? 0 : (index - entries + 256) % 256;
    while (gathered < entries) begin
      int chunk;
      chunk = entries - gathered;
      if (first + chunk > 256)
        chunk = 256 - first;
      read_registers(axis[3:0], TIMESTAMP + 12'(first), chunk, ok);
      if (!ok) begin
        fail($sformatf("axis %0d: TIMESTAMP read failed", axis));
        return;
      end
      for (int k = 0; k < chunk; k++)
        stamps[gathered + k] = captured[1 + k];
      gathered += chunk;
      first = (first + chunk) % 256;
    end

    // The stamps must be the exact instants of consecutive crossings of the
    // axis, or of crossings in order where the run drops some.
    matched_from = -1;
    newest = -1;
    for (int start = list_first[axis]; start < list_first[axis + 1] && matched_from < 0; start++) begin
      int at;
      bit fits;
      if (list_instant[start] !== stamps[0])
        continue;
      at = start;
      fits = 1'b1;
      for (int k = 1; k < entries && fits; k++) begin
        int next;
        next = at + 1;
        if (flags & DROPS_ALLOWED)
          while (next < list_first[axis + 1] && next <= at + 8 && list_instant[next] !== stamps[k])
            next++;
        if (next >= list_first[axis + 1] || list_instant[next] !== stamps[k] || list_epoch[next] != list_epoch[at])
          fits = 1'b0;
        at = next;
      end
      if (fits) begin
        matched_from = start;
        newest = at;
      end
    end
    if (matched_from < 0) begin
      fail($sformatf("axis %0d: %0d timestamps from entry %0d are not the instants of consecutive crossings (first %08x %08x %08x)",
                     axis, entries, (flags & FROM_ENTRY_ZERO) ? 0 : (index - entries + 256) % 256,
                     stamps[0], stamps[1], stamps[2]));
      return;
    end

    // the newest stamp before TIMESTAMP_INDEX is a recent crossing
    if (!(flags & FROM_ENTRY_ZERO) && (list_arrival[newest] > index_edge || list_arrival[newest] < index_edge - 120))
      fail($sformatf("axis %0d: newest timestamp is of the crossing at edge %0d, TIMESTAMP_INDEX read at %0d",
                     axis, list_arrival[newest], index_edge));
    $display("axis %0d: %0d timestamps exact, crossings at edges %0d to %0d", axis, entries,
             list_arrival[matched_from], list_arrival[newest]);
  endtask

  // TIMESTAMP_INDEX, then a burst read from lead entries past it. The edge
  // at which each word met the buffer is kept and judged at the end.
  task automatic race_timestamps(int axis, int lead, int entries);
    bit ok;
    int first;
    int gathered;
    read_registers(axis[3:0], TIMESTAMP_INDEX, 1, ok);
    if (!ok) begin
      fail($sformatf("axis %0d: TIMESTAMP_INDEX read failed", axis));
      return;
    end
    first = (int'(captured[1][7:0]) + lead) % 256;
    gathered = 0;
    while (gathered < entries) begin
      int chunk;
      chunk = entries - gathered;
      if (first + chunk > 256)
        chunk = 256 - first;
      read_registers(axis[3:0], TIMESTAMP + 12'(first), chunk, ok);
      if (!ok) begin
        fail($sformatf("axis %0d: TIMESTAMP read failed", axis));
        return;
      end
      for (int k = 0; k < chunk && race_count < RACE_DEPTH; k++) begin
        race_action[race_count] = race_actions;
        race_axis[race_count]   = axis;
        race_entry[race_count]  = (first + k) % 256;
        race_meet[race_count]   = captured_seen[1 + k] - READ_TO_SEEN;
        race_value[race_count]  = captured[1 + k];
        race_count++;
      end
      gathered += chunk;
      first = (first + chunk) % 256;
    end
    race_actions++;
  endtask

  task automatic check_counters();
    bit ok;
    int taken_low;
    int taken_high;
    read_registers(TOP, TIMEBASE_LOW, 3, ok);
    if (!ok) begin
      fail("TIMEBASE_LOW, TIMEBASE_HIGH, STROBE_SEQUENCE read failed");
      return;
    end
    if (captured[2] !== 32'h0)
      fail($sformatf("TIMEBASE_HIGH %08x in a short run", captured[2]));
    if (int'(captured[1]) > edge_count - reset_release + 2 || int'(captured[1]) < edge_count - reset_release - 60)
      fail($sformatf("TIMEBASE_LOW %0d, %0d cycles after the reset", captured[1], edge_count - reset_release));
    if (counter_edge >= 0 && counter_epoch == reset_epoch) begin
      int expected;
      expected = edge_count - counter_edge;
      if (int'(captured[1] - counter_value) > expected + 4 || int'(captured[1] - counter_value) < expected - 4)
        fail($sformatf("timebase advanced %0d in %0d cycles", captured[1] - counter_value, expected));
    end
    counter_edge  = edge_count;
    counter_value = captured[1];
    counter_epoch = reset_epoch;

    taken_low = 0;
    taken_high = 0;
    for (int row = epoch_first_row; row < row_count; row++) begin
      if (row_edge(row) <= edge_count - 60)
        taken_low++;
      if (row_edge(row) <= edge_count)
        taken_high++;
    end
    if (!(int'(captured[3][7:0]) inside {[taken_low % 256 : taken_high % 256]}) && taken_low / 256 == taken_high / 256)
      fail($sformatf("STROBE_SEQUENCE %0d, expected %0d to %0d", captured[3][7:0], taken_low % 256, taken_high % 256));
  endtask

  task automatic check_group_drops(int clear);
    bit ok;
    read_registers(TOP, DROPPED_GROUPS, 1, ok);
    if (!ok) begin
      fail("DROPPED_GROUPS read failed");
      return;
    end
    if (int'(captured[1][15:0]) != skipped_since_clear)
      fail($sformatf("DROPPED_GROUPS %0d, but %0d sequence numbers were missing", captured[1][15:0], skipped_since_clear));
    else
      $display("DROPPED_GROUPS %0d matches the missing sequence numbers", skipped_since_clear);
    if (clear) begin
      write_register(TOP, CAPTURE_STATUS, 32'h0001_0000);
      skipped_since_clear = 0;
    end
  endtask

  task automatic check_dropped_range(int axis, int low, int high);
    bit ok;
    read_registers(axis[3:0], DROPPED, 1, ok);
    if (!ok) begin
      fail($sformatf("axis %0d: DROPPED read failed", axis));
      return;
    end
    if (int'(captured[1][15:0]) < low || int'(captured[1][15:0]) > high)
      fail($sformatf("axis %0d: DROPPED %0d, expected %0d to %0d", axis, captured[1][15:0], low, high));
    else
      $display("axis %0d: DROPPED %0d, expected %0d to %0d", axis, captured[1][15:0], low, high);
  endtask

  // ----------------------------------------------------------------
  // Exact model of the partition arithmetic
  // ----------------------------------------------------------------

  function automatic longint saturate(longint value, int bits);
    longint high;
    high = (64'sd1 <<< (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  function automatic int gain_entry(int interval);
    int entry;
    entry = (interval - 1024) >>> 4;
    return entry < 0 ? 0 : (entry > 255 ? 255 : entry);
  endfunction

  // 0 known, 1 never written, 2 written too close to the read
  function automatic int gain_at(int axis, int entry, int at, output logic [47:0] value);
    int found;
    found = 1;
    value = '0;
    for (int k = 0; k < gain_log_count[axis]; k++)
      if (gain_log_entry[axis * LOG_DEPTH + k] == entry) begin
        if (gain_log_edge[axis * LOG_DEPTH + k] <= at - GAIN_MARGIN) begin
          value = gain_log_value[axis * LOG_DEPTH + k];
          found = 0;
        end else if (gain_log_edge[axis * LOG_DEPTH + k] <= at + 2)
          found = 2;
      end
    return found;
  endfunction

  // update schedule of a run epoch from its first crossing
  task automatic schedule_epoch(int first, int last, output int lost_at);
    int last_start;
    int held;
    int held_interval;
    bit has_previous;
    logic [31:0] previous;
    last_start = -NEVER;
    held = -1;
    held_interval = 0;
    has_previous = 1'b0;
    previous = '0;
    schedule_count = 0;
    drop_count = 0;
    lost_at = NEVER;
    for (int k = first; k <= last; k++) begin
      int start;
      int interval;
      longint difference;
      if (k > first && list_arrival[k] - list_arrival[k - 1] >= LOST_GAP && lost_at == NEVER)
        lost_at = list_arrival[k - 1] + LOST_GAP + 1;
      start = list_arrival[k] + 2;
      if (held >= 0 && last_start + 4 <= start) begin
        schedule_index[schedule_count]    = held;
        schedule_start[schedule_count]    = last_start + 4;
        schedule_interval[schedule_count] = held_interval;
        schedule_count++;
        last_start = last_start + 4;
        held = -1;
      end
      difference = longint'(signed'(list_instant[k] - previous));
      interval = !has_previous ? 8191 : int'(difference < 0 ? 0 : (difference > 8191 ? 8191 : difference));
      if (held < 0 && start >= last_start + 4) begin
        schedule_index[schedule_count]    = k;
        schedule_start[schedule_count]    = start;
        schedule_interval[schedule_count] = interval;
        schedule_count++;
        last_start = start;
        previous = list_instant[k];
        has_previous = 1'b1;
      end else if (held < 0) begin
        held = k;
        held_interval = interval;
        previous = list_instant[k];
        has_previous = 1'b1;
      end else begin
        drop_arrival[drop_count] = list_arrival[k];
        drop_count++;
      end
    end
    if (held >= 0) begin
      schedule_index[schedule_count]    = held;
      schedule_start[schedule_count]    = last_start + 4;
      schedule_interval[schedule_count] = held_interval;
      schedule_count++;
    end
  endtask

  // filter updates of the schedule and the states they write
  task automatic update_epoch(int axis, int settle, int lost_at);
    longint position;
    longint velocity;
    logic [23:0] offset;
    logic [31:0] instant;
    int writes;
    position = 0;
    velocity = 0;
    offset = '0;
    instant = '0;
    writes = 0;
    state_count = 0;
    exact_until = NEVER;
    epoch_lost_at = lost_at;
    for (int u = 0; u < schedule_count; u++) begin
      int k;
      int written_at;
      bit first;
      bit settled;
      bit hold;
      logic [39:0] phase;
      logic [47:0] gains;
      longint k1, k2, difference, coarse, drift, prediction, innovation;
      k = schedule_index[u];
      written_at = schedule_start[u] + 4;
      phase = list_phase[k];
      first = (u == 0);
      hold = lost_at < written_at;
      if (hold)
        continue;
      settled = writes != 0 && writes >= settle;

      // cycles 1 and 2
      difference = wrap40(longint'(phase) + (longint'(offset) <<< 16) - position);
      coarse = velocity >>> 16;
      drift = coarse * longint'(schedule_interval[u]);
      prediction = wrap40(((position <<< 16) + drift) >>> 16);
      innovation = saturate(wrap40(((difference <<< 16) + 64'sd65535 - drift) >>> 16), 24);
      if (first) begin
        prediction = longint'(signed'(phase[15:0]));
        innovation = 0;
      end

      // cycle 3: a large innovation once settled leaves the state as it was
      if (settled && (innovation > HALF_FRINGE || innovation < -HALF_FRINGE)) begin
        lost_at = schedule_start[u] + 3;
        epoch_lost_at = lost_at;
        continue;
      end
      gains = '0;
      if (!first) begin
        int known;
        known = gain_at(axis, gain_entry(schedule_interval[u]), schedule_start[u], gains);
        if (known != 0) begin
          exact_until = written_at;
          return;
        end
      end
      k1 = longint'(gains[23:0]);
      k2 = longint'(gains[47:24]);

      // cycle 4
      if (first)
        offset = -(phase[39:16] + 24'(phase[15]));
      position = wrap40(prediction + ((innovation * k1) >>> 24));
      velocity = saturate(velocity + innovation * k2, 40);
      instant = list_instant[k];
      writes++;
      state_written[state_count]  = written_at;
      state_position[state_count] = position;
      state_velocity[state_count] = velocity;
      state_instant[state_count]  = instant;
      state_count++;
    end
  endtask

  // Compares the words of one run epoch with the model started at crossing
  // first; returns the words that matched before the first mismatch. Words
  // of a lost axis carry the held state extrapolated over the saturated
  // interval, and the flags follow the state writes and the loss edge.
  task automatic compare_epoch(int number, int first, int horizon, bit report,
                               output int matched, output int compared, output int mismatches);
    int axis;
    int last;
    int lost_at;
    int pointer;
    int drops;
    int previous_stage;
    int first_row;
    int release_edge;
    axis = epoch_axis[number];
    release_edge = epoch_release[number] >= 0 ? epoch_release[number] : epoch_start[number];
    last = first;
    while (last + 1 < list_first[axis + 1] && list_epoch[last + 1] == list_epoch[first] &&
           list_arrival[last + 1] < horizon)
      last++;
    schedule_epoch(first, last, lost_at);
    for (int k = 0; k < lost_count; k++)
      if (lost_epoch[k] == list_epoch[first] && lost_last[k] >= release_edge && lost_first[k] < horizon)
        if ((lost_first[k] > release_edge ? lost_first[k] : release_edge) + 1 < lost_at)
          lost_at = (lost_first[k] > release_edge ? lost_first[k] : release_edge) + 1;
    update_epoch(axis, epoch_settle[number], lost_at);
    lost_at = epoch_lost_at;

    matched = 0;
    compared = 0;
    mismatches = 0;
    pointer = -1;
    drops = 0;
    previous_stage = epoch_start[number];
    first_row = 0;
    while (first_row < row_count && row_edge(first_row) + 5 <= epoch_start[number])
      first_row++;
    for (int row = first_row; row < row_count && row < 2048; row++) begin
      int stage;
      int strobe_edge;
      int dropped_here;
      int writes;
      bit lost;
      bit settled;
      logic [63:0] word;
      logic [31:0] strobe_instant;
      longint interval;
      longint position;
      longint velocity;
      logic [39:0] expected;
      logic [7:0] age;
      logic [2:0] flags;
      strobe_edge = row_edge(row);
      stage = strobe_edge + 4;
      if (stage >= epoch_end[number] || stage >= horizon || stage >= exact_until)
        break;
      while (pointer + 1 < state_count && state_written[pointer + 1] <= stage)
        pointer++;
      dropped_here = 0;
      while (drops < drop_count && drop_arrival[drops] <= stage) begin
        if (drop_arrival[drops] > previous_stage)
          dropped_here = 1;
        drops++;
      end
      previous_stage = stage;
      if (!received_seen[row][axis])
        continue;
      word = received_word[row][axis];
      if (word[8] !== 1'b1)
        continue;

      // extrapolation to the strobe instant, or over the whole interval once lost
      lost = lost_at <= stage;
      writes = pointer + 1;
      settled = writes != 0 && writes >= epoch_settle[number];
      strobe_instant = 32'((strobe_edge - origin_of(strobe_edge) - 1) * 256 - 128);
      if (pointer < 0) begin
        position = 0;
        velocity = 0;
        interval = 65535;
      end else begin
        position = state_position[pointer];
        velocity = state_velocity[pointer];
        interval = longint'(signed'(strobe_instant - state_instant[pointer]));
        interval = interval < 0 ? 0 : (interval > 65535 ? 65535 : interval);
      end
      if (lost)
        interval = 65535;
      expected = 40'(wrap40(position + (((velocity >>> 16) * interval) >>> 16)));
      age = 8'(interval >> 8);
      flags = {!lost && settled, lost, !settled};
      compared++;
      if (lost && report)
        exact_lost_words++;
      if (word[63:24] === expected && word[7:0] === age && word[10] === 1'(dropped_here) && word[13:11] === flags) begin
        if (mismatches == 0)
          matched++;
      end else begin
        mismatches++;
        if (report)
          fail($sformatf("strobe %0d (edge %0d) axis %0d: word %010x age %0d dropped %b flags %03b, exact model %010x age %0d dropped %0d flags %03b",
                         row, strobe_edge, axis, word[63:24], word[7:0], word[10], word[13:11],
                         expected, age, dropped_here, flags));
        else
          return;
      end
    end
  endtask

  // words of a held axis carry a cleared filter
  task automatic check_held_words();
    for (int axis = 0; axis < 4; axis++)
      for (int row = 1; row < row_count && row < 2048; row++)
        if (received_seen[row][axis] && received_seen[row - 1][axis] &&
            received_word[row][axis][8] === 1'b0 && received_word[row - 1][axis][8] === 1'b0 &&
            (received_word[row][axis][63:24] !== 40'd0 || received_word[row][axis][7:0] !== 8'd255))
          fail($sformatf("strobe %0d axis %0d: held axis gives position %010x age %0d",
                         row, axis, received_word[row][axis][63:24], received_word[row][axis][7:0]));
  endtask

  // The first crossing of a run whose release edge is known is the first
  // one whose span and arming sample follow that edge. Other runs find it
  // by trial.
  function automatic int first_after_release(int number);
    int axis;
    int epoch;
    axis = epoch_axis[number];
    epoch = hard_epoch_of(epoch_start[number]);
    for (int k = list_first[axis]; k < list_first[axis + 1]; k++)
      if (list_epoch[k] == epoch && list_arrival[k] > epoch_release[number] && list_latest[k] >= epoch_release[number])
        return list_arrival[k] < epoch_end[number] ? k : -1;
    return -1;
  endfunction

  task automatic check_exact();
    check_held_words();
    for (int k = 0; k < model_setting_count; k++)
      if (!model_setting_seen[k])
        fail($sformatf("axis %0d: the model's setting %0d = %03x at edge %0d was never written", model_setting_unit[k],
                       model_setting_index[k], model_setting_value[k], model_setting_edge[k]));
    for (int number = 0; number < epoch_count; number++) begin
      int axis;
      int best;
      int best_matched;
      int matched;
      int compared;
      int mismatches;
      int epoch;
      string how;
      axis = epoch_axis[number];
      if (!epoch_usable[number]) begin
        $display("axis %0d: run from edge %0d not compared exactly, its settings were changed", axis, epoch_start[number]);
        continue;
      end

      epoch = hard_epoch_of(epoch_start[number]);
      best = -1;
      best_matched = -1;
      if (epoch_release[number] >= 0) begin
        best = first_after_release(number);
        how = $sformatf("released at edge %0d", epoch_release[number]);
      end else begin
        how = "found by trial";
        for (int k = list_first[axis]; k < list_first[axis + 1]; k++) begin
          if (list_epoch[k] != epoch || list_arrival[k] < epoch_start[number])
            continue;
          if (list_arrival[k] > epoch_start[number] + FIRST_WINDOW || list_arrival[k] >= epoch_end[number])
            break;
          compare_epoch(number, k, epoch_start[number] + RANKING_SPAN, 1'b0, matched, compared, mismatches);
          if (mismatches == 0)
            matched += 100000;
          if (matched > best_matched) begin
            best = k;
            best_matched = matched;
          end
        end
      end
      if (best < 0) begin
        $display("axis %0d: run from edge %0d has no crossing to compare", axis, epoch_start[number]);
        continue;
      end
      epoch_first[number] = best;
      compare_epoch(number, best, NEVER, 1'b1, matched, compared, mismatches);
      exact_words += compared;
      $display("axis %0d: run from edge %0d, %s, first crossing at edge %0d: %0d of %0d words exact%s",
               axis, epoch_start[number], how, list_arrival[best], compared - mismatches, compared,
               exact_until < NEVER ? $sformatf(" (gains unknown from edge %0d)", exact_until) : "");
    end
    if (epoch_count > 0 && exact_words == 0)
      fail("no word was compared with the exact model");
    check_races();
  endtask

  // Each timed TIMESTAMP read must return the instant of the last crossing
  // written to its entry at or before the edge at which the read met the
  // buffer, and every race action must have met a write in the same cycle.
  task automatic check_races();
    int hits[0:15];
    int known;
    for (int action = 0; action < 16; action++)
      hits[action] = 0;
    known = 0;
    for (int r = 0; r < race_count; r++) begin
      int number;
      int axis;
      int last;
      int lost_at;
      int ordinal;
      int writer;
      axis = race_axis[r];
      number = -1;
      for (int k = 0; k < epoch_count; k++)
        if (epoch_axis[k] == axis && epoch_first[k] >= 0 && epoch_release[k] >= 0 &&
            epoch_release[k] < race_meet[r] && race_meet[r] < epoch_end[k])
          number = k;
      if (number < 0)
        continue;
      last = epoch_first[number];
      while (last + 1 < list_first[axis + 1] && list_epoch[last + 1] == list_epoch[last] &&
             list_arrival[last + 1] < epoch_end[number])
        last++;
      schedule_epoch(epoch_first[number], last, lost_at);
      ordinal = 0;
      writer = -1;
      for (int k = epoch_first[number]; k <= last && list_arrival[k] + ARRIVAL_TO_STAMP <= race_meet[r]; k++) begin
        bit dropped;
        dropped = 1'b0;
        for (int d = 0; d < drop_count; d++)
          if (drop_arrival[d] == list_arrival[k])
            dropped = 1'b1;
        if (dropped)
          continue;
        if (ordinal % 256 == race_entry[r])
          writer = k;
        ordinal++;
      end
      if (writer < 0)
        continue;
      if (trace)
        $display("timed read %0d: entry %0d met the buffer %0d edges after its write", race_action[r], race_entry[r],
                 race_meet[r] - list_arrival[writer] - ARRIVAL_TO_STAMP);
      known++;
      if (list_arrival[writer] + ARRIVAL_TO_STAMP == race_meet[r] && race_action[r] < 16)
        hits[race_action[r]]++;
      if (race_value[r] !== list_instant[writer])
        fail($sformatf("axis %0d: TIMESTAMP entry %0d read at edge %0d is %08x, expected %08x written at edge %0d",
                       axis, race_entry[r], race_meet[r], race_value[r], list_instant[writer],
                       list_arrival[writer] + ARRIVAL_TO_STAMP));
    end
    for (int action = 0; action < race_actions && action < 16; action++)
      if (hits[action] == 0)
        fail($sformatf("timed timestamp read %0d met no write in the same cycle", action));
    if (race_actions > 0)
      $display("%0d timed timestamp words, %0d of known content, %0d read in the cycle of their write",
               race_count, known, hits.sum());
  endtask

  // ----------------------------------------------------------------
  // End of run
  // ----------------------------------------------------------------

  task automatic print_figures();
    real rate;
    rate = 20.0 * real'(groups_complete) / real'(row_count > 0 ? row_count : 1);
    if (strobe_to_output_max < 0 || sample_to_strobe_min == (1 << 30))
      fail("no group gave a latency");
    $display("strobe to fourth word %0d cycles, newest sample to strobe at least %0d cycles, %0d ages unmatched",
             strobe_to_output_max, sample_to_strobe_min, unmatched_ages);
    $display("FIGURE latency_cycles %0d", strobe_to_output_max + sample_to_strobe_min);
    $display("FIGURE strobe_mhz %0.2f", rate);
  endtask

  task automatic end_of_run();
    int deadline;
    int dropped_before;
    int waiting;
    deadline = edge_count + RESPONSE_LIMIT;
    while ((responses_done < requests_sent || next_row < row_count) && edge_count < deadline)
      @(negedge clk);
    if (responses_done < requests_sent)
      fail($sformatf("%0d responses missing at the end", requests_sent - responses_done));
    if (next_row < row_count)
      fail($sformatf("%0d strobes gave no group (first missing sequence %0d at edge %0d)",
                     row_count - next_row, row_sequence(next_row), row_edge(next_row)));

    dropped_before = 0;
    for (int row = 0; row < row_count && row < 2048; row++)
      if (row_dropped[row]) begin
        waiting = pending_at_edge[row] - dropped_before;
        if (waiting < FIFO_GROUPS_MIN || waiting > FIFO_GROUPS_MAX)
          fail($sformatf("strobe %0d dropped with %0d groups waiting", row, waiting));
        dropped_before++;
      end
    for (int axis = 0; axis < 4; axis++) begin
      if (error_samples[axis] >= 20) begin
        longint mean;
        mean = error_sum[axis] / error_samples[axis];
        if (mean > MEAN_LIMIT || mean < -MEAN_LIMIT)
          fail($sformatf("axis %0d: mean position error %s fringe beyond the model's", axis, fringes(mean)));
        $display("axis %0d: %0d positions checked, mean error against the model %s fringe",
                 axis, checked_words[axis], fringes(mean));
      end
      if ((dropped_flag_mask >> axis) & 1)
        if (dropped_seen[axis] == 0)
          fail($sformatf("axis %0d: no word carried the dropped flag", axis));
    end
    check_exact();
    $display("%0d groups, %0d strobes, %0d dropped, %0d requests, %0d words compared exactly, %0d of them lost",
             groups_complete, row_count, skipped_rows, requests_sent, exact_words, exact_lost_words);
    finish_run();
  endtask

  task automatic finish_run();
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  endtask

endmodule
