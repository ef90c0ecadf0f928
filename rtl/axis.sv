// ------------------------------------------------------------------
// axis.sv                     Measurement axis partition
// ------------------------------------------------------------------

module axis #(
  parameter int FIT_WINDOW = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample_valid,
  input  logic [11:0] sample_data,

  input  logic        ref_valid,
  input  logic [31:0] ref_instant,
  input  logic [23:0] ref_count,
  input  logic [23:0] ref_rate,
  input  logic        ref_lost,

  input  logic        strobe_valid,
  input  logic [31:0] strobe_instant,
  input  logic  [7:0] strobe_sequence,

  input  logic        reg_valid,
  output logic        reg_ready,
  input  logic        reg_write,
  input  logic  [9:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_response_valid,
  output logic [31:0] reg_read_data,

  output logic        word_valid,
  output logic [63:0] word_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic  [3:0] scan_in,
  output logic  [3:0] scan_out
);

  // Edges from the converter's sampling edge to the beat channel's input
  // register: converter 2, top capture 1, partition pin 1, channel 1.
  localparam int SAMPLE_DELAY = 5;

  // The partition leaves reset two edges after the top's timebase (top
  // distribution register, then the retiming register below), so the copy
  // starts two counts ahead.
  localparam logic [23:0] TIMEBASE_PRESET = 24'd2;

  // Band-pass taps after the hardware reset
  localparam logic [3:0][11:0] COEFFICIENT_RESET = {12'sd684, 12'sd312, -12'sd266, -12'sd388};

  assign scan_out = 4'b0000;

  // ================================================================
  // Reset retiming and timebase copy
  // ================================================================

  logic reset_retimed;
  logic reset_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_retimed <= 1'b0;
    end else begin
      reset_retimed <= 1'b1;
    end
  end

  assign reset_n = test_mode ? rst_n : reset_retimed;

  logic [23:0] timebase;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      timebase <= TIMEBASE_PRESET;
    end else begin
      timebase <= timebase + 24'd1;
    end
  end

  // ================================================================
  // Input pin registers
  // ================================================================

  logic        sample_valid_pin;
  logic [11:0] sample_data_pin;
  logic        ref_valid_pin;
  logic [31:0] ref_instant_pin;
  logic [23:0] ref_count_pin;
  logic [23:0] ref_rate_pin;
  logic        ref_lost_pin;
  logic        strobe_valid_pin;
  logic [31:0] strobe_instant_pin;
  logic  [7:0] strobe_sequence_pin;
  logic        reg_valid_pin;
  logic        reg_write_pin;
  logic  [9:0] reg_address_pin;
  logic [31:0] reg_write_data_pin;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_valid_pin <= 1'b0;
      ref_valid_pin    <= 1'b0;
      ref_lost_pin     <= 1'b0;
      strobe_valid_pin <= 1'b0;
      reg_valid_pin    <= 1'b0;
    end else begin
      sample_valid_pin <= sample_valid;
      ref_valid_pin    <= ref_valid;
      ref_lost_pin     <= ref_lost;
      strobe_valid_pin <= strobe_valid;
      reg_valid_pin    <= reg_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_data_pin     <= sample_data;
    ref_instant_pin     <= ref_instant;
    ref_count_pin       <= ref_count;
    ref_rate_pin        <= ref_rate;
    strobe_instant_pin  <= strobe_instant;
    strobe_sequence_pin <= strobe_sequence;
    reg_write_pin       <= reg_write;
    reg_address_pin     <= reg_address;
    reg_write_data_pin  <= reg_write_data;
  end

  // ================================================================
  // Units
  // ================================================================

  logic             run;
  logic             clear;
  logic      [11:0] offset;
  logic      [10:0] hysteresis;
  logic [3:0][11:0] coefficient;
  logic             settled;
  logic             lost;

  logic             crossing_valid;
  logic      [31:0] crossing_instant;

  logic             start;
  logic             start_first;
  logic      [39:0] start_phase;
  logic      [31:0] start_instant;
  logic      [12:0] start_interval;
  logic       [7:0] start_index;
  logic             dropped;
  logic             crossing_lost;

  logic             timestamp_write;
  logic       [7:0] timestamp_write_address;
  logic      [31:0] timestamp_write_data;
  logic       [7:0] timestamp_index;
  logic             timestamp_read;
  logic       [7:0] timestamp_read_address;
  logic      [31:0] timestamp_read_data;

  logic             filter_read;
  logic       [7:0] filter_address;
  logic             gain_enable;
  logic             gain_write;
  logic       [7:0] gain_address;
  logic      [47:0] gain_write_data;
  logic      [47:0] gain_read_data;

  logic             innovation_large;
  logic             update_done;
  logic signed [39:0] position;
  logic signed [39:0] velocity;
  logic      [31:0] update_instant;
  logic      [31:0] update_instant_next;
  logic             loaded;
  logic             loaded_next;

  beat_channel #(
    .FIT_WINDOW  (FIT_WINDOW),
    .INPUT_DELAY (SAMPLE_DELAY)
  ) u_channel (
    .clk              (clk),
    .rst_n            (reset_n),
    .clear            (clear),
    .sample_valid     (sample_valid_pin),
    .sample_data      (sample_data_pin),
    .offset           (offset),
    .hysteresis       (hysteresis),
    .coefficient      (coefficient),
    .timebase         (timebase),
    .crossing_valid   (crossing_valid),
    .crossing_instant (crossing_instant)
  );

  period_accumulator u_accumulator (
    .clk               (clk),
    .rst_n             (reset_n),
    .clear             (clear),
    .crossing_valid    (crossing_valid),
    .crossing_instant  (crossing_instant),
    .ref_valid         (ref_valid_pin),
    .ref_instant       (ref_instant_pin),
    .ref_count         (ref_count_pin),
    .ref_rate          (ref_rate_pin),
    .start             (start),
    .start_first       (start_first),
    .start_phase       (start_phase),
    .start_instant     (start_instant),
    .start_interval    (start_interval),
    .start_index       (start_index),
    .dropped           (dropped),
    .crossing_lost     (crossing_lost),
    .timestamp_write   (timestamp_write),
    .timestamp_address (timestamp_write_address),
    .timestamp_data    (timestamp_write_data),
    .timestamp_index   (timestamp_index)
  );

  kalman_filter u_filter (
    .clk                 (clk),
    .rst_n               (reset_n),
    .clear               (clear),
    .hold                (lost),
    .scan_en             (scan_en),
    .start               (start),
    .start_first         (start_first),
    .start_phase         (start_phase),
    .start_instant       (start_instant),
    .start_interval      (start_interval),
    .start_index         (start_index),
    .gain_read           (filter_read),
    .gain_address        (filter_address),
    .gain                (gain_read_data),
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

  strobe_sampler u_sampler (
    .clk                 (clk),
    .rst_n               (reset_n),
    .clear               (clear),
    .scan_en             (scan_en),
    .strobe_valid        (strobe_valid_pin),
    .strobe_instant      (strobe_instant_pin),
    .strobe_sequence     (strobe_sequence_pin),
    .position            (position),
    .velocity            (velocity),
    .update_instant_next (update_instant_next),
    .loaded_next         (loaded_next),
    .running             (run),
    .settled             (settled),
    .lost                (lost),
    .dropped             (dropped),
    .word_valid          (word_valid),
    .word_data           (word_data)
  );

  axis_registers #(
    .COEFFICIENT_RESET (COEFFICIENT_RESET)
  ) u_registers (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .request_valid       (reg_valid_pin),
    .request_write       (reg_write_pin),
    .request_address     (reg_address_pin),
    .request_data        (reg_write_data_pin),
    .ready               (reg_ready),
    .response_valid      (reg_response_valid),
    .response_data       (reg_read_data),
    .run                 (run),
    .clear               (clear),
    .offset              (offset),
    .hysteresis          (hysteresis),
    .coefficient         (coefficient),
    .ref_lost            (ref_lost_pin),
    .crossing_lost       (crossing_lost),
    .innovation_large    (innovation_large),
    .update_done         (update_done),
    .dropped             (dropped),
    .timestamp_index     (timestamp_index),
    .settled             (settled),
    .lost                (lost),
    .filter_read         (filter_read),
    .filter_address      (filter_address),
    .gain_enable         (gain_enable),
    .gain_write          (gain_write),
    .gain_address        (gain_address),
    .gain_write_data     (gain_write_data),
    .gain_read_data      (gain_read_data),
    .timestamp_read      (timestamp_read),
    .timestamp_address   (timestamp_read_address),
    .timestamp_read_data (timestamp_read_data)
  );

  timestamp_ram u_timestamp_ram (
    .clk           (clk),
    .rst_n         (reset_n),
    .write_enable  (timestamp_write),
    .write_address (timestamp_write_address),
    .write_data    (timestamp_write_data),
    .read_enable   (timestamp_read),
    .read_address  (timestamp_read_address),
    .read_data     (timestamp_read_data)
  );

  gain_ram u_gain_ram (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .enable     (gain_enable),
    .write      (gain_write),
    .address    (gain_address),
    .write_data (gain_write_data),
    .read_data  (gain_read_data)
  );

endmodule
