// ------------------------------------------------------------------
// phase_meter.sv              Four-axis phase meter, top level
// ------------------------------------------------------------------

module phase_meter #(
  parameter int FIT_WINDOW = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [31:0] cfg_data,
  input  logic        cfg_last,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data,
  output logic        rsp_last,

  output logic        pos_valid,
  input  logic        pos_ready,
  output logic [63:0] pos_data,
  output logic        pos_last,

  input  logic        strobe,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic [4:0]  beat_p,
  input  logic [4:0]  beat_n
);

  // Converter sample to reference channel: converter 2, capture register 1,
  // channel input register 1
  localparam int REFERENCE_INPUT_DELAY = 4;

  // ----------------------------------------------------------------
  // Reset and timebase
  // ----------------------------------------------------------------
  logic        reset_n;
  logic [3:0]  partition_reset_n;
  logic        strobe_reset_n;
  logic [47:0] timebase;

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

  // ----------------------------------------------------------------
  // Converter and capture register
  // ----------------------------------------------------------------
  logic [59:0] converter_data;
  logic [59:0] converter_sample;
  logic        sample_valid;

  beat_converter u_converter (
    .clk         (clk),
    .sample_data (converter_data),
    .beat_p      (beat_p),
    .beat_n      (beat_n)
  );

  // Placed within 100 um of the converter pins
  always_ff @(posedge clk) begin
    converter_sample <= converter_data;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Reference channel
  // ----------------------------------------------------------------
  logic [11:0]      reference_offset;
  logic [10:0]      reference_hysteresis;
  logic [3:0][11:0] reference_coefficient;
  logic             reference_crossing_valid;
  logic [31:0]      reference_crossing_instant;
  logic             ref_valid;
  logic [31:0]      ref_instant;
  logic [23:0]      ref_count;
  logic [23:0]      ref_rate;
  logic             ref_lost;

  beat_channel #(
    .FIT_WINDOW  (FIT_WINDOW),
    .INPUT_DELAY (REFERENCE_INPUT_DELAY)
  ) u_reference (
    .clk              (clk),
    .rst_n            (reset_n),
    .clear            (1'b0),
    .sample_valid     (sample_valid),
    .sample_data      (converter_sample[11:0]),
    .offset           (reference_offset),
    .hysteresis       (reference_hysteresis),
    .coefficient      (reference_coefficient),
    .timebase         (timebase[23:0]),
    .crossing_valid   (reference_crossing_valid),
    .crossing_instant (reference_crossing_instant)
  );

  reference_accumulator u_reference_accumulator (
    .clk              (clk),
    .rst_n            (reset_n),
    .crossing_valid   (reference_crossing_valid),
    .crossing_instant (reference_crossing_instant),
    .ref_valid        (ref_valid),
    .ref_instant      (ref_instant),
    .ref_count        (ref_count),
    .ref_rate         (ref_rate),
    .ref_lost         (ref_lost)
  );

  // ----------------------------------------------------------------
  // Strobe
  // ----------------------------------------------------------------
  logic        strobe_valid;
  logic [31:0] strobe_instant;
  logic [7:0]  strobe_sequence;
  logic [7:0]  next_sequence;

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

  // ----------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------
  logic [3:0]       axis_valid;
  logic [3:0]       axis_ready;
  logic [3:0]       axis_response_valid;
  logic [3:0][31:0] axis_read_data;
  logic             top_valid;
  logic             top_response_valid;
  logic [31:0]      top_read_data;
  logic             register_write;
  logic [9:0]       register_address;
  logic [31:0]      register_write_data;
  logic [9:0]       capture_words;
  logic             group_dropped;

  config_decoder u_decoder (
    .clk                 (clk),
    .rst_n               (reset_n),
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
    .FIT_WINDOW (FIT_WINDOW)
  ) u_registers (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .request_valid         (top_valid),
    .request_write         (register_write),
    .request_address       (register_address[3:0]),
    .request_write_data    (register_write_data),
    .response_valid        (top_response_valid),
    .response_read_data    (top_read_data),
    .timebase              (timebase),
    .capture_words         (capture_words),
    .group_dropped         (group_dropped),
    .reference_lost        (ref_lost),
    .strobe_sequence       (next_sequence),
    .reference_offset      (reference_offset),
    .reference_hysteresis  (reference_hysteresis),
    .reference_coefficient (reference_coefficient)
  );

  // ----------------------------------------------------------------
  // Partitions, west to east
  // ----------------------------------------------------------------
  logic [3:0]       word_valid;
  logic [3:0][63:0] word_data;
  logic [4:0][3:0]  scan_link;

  // The flow puts the top segment of each chain ahead of u_axis0 and
  // stitches the chains; here the partitions are only linked in order.
  assign scan_link[0] = scan_in;
  assign scan_out = '0;

  axis u_axis0 (
    .clk                (clk),
    .rst_n              (partition_reset_n[0]),
    .sample_valid       (sample_valid),
    .sample_data        (converter_sample[23:12]),
    .ref_valid          (ref_valid),
    .ref_instant        (ref_instant),
    .ref_count          (ref_count),
    .ref_rate           (ref_rate),
    .ref_lost           (ref_lost),
    .strobe_valid       (strobe_valid),
    .strobe_instant     (strobe_instant),
    .strobe_sequence    (strobe_sequence),
    .reg_valid          (axis_valid[0]),
    .reg_ready          (axis_ready[0]),
    .reg_write          (register_write),
    .reg_address        (register_address),
    .reg_write_data     (register_write_data),
    .reg_response_valid (axis_response_valid[0]),
    .reg_read_data      (axis_read_data[0]),
    .word_valid         (word_valid[0]),
    .word_data          (word_data[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_link[0]),
    .scan_out           (scan_link[1])
  );

  axis u_axis1 (
    .clk                (clk),
    .rst_n              (partition_reset_n[1]),
    .sample_valid       (sample_valid),
    .sample_data        (converter_sample[35:24]),
    .ref_valid          (ref_valid),
    .ref_instant        (ref_instant),
    .ref_count          (ref_count),
    .ref_rate           (ref_rate),
    .ref_lost           (ref_lost),
    .strobe_valid       (strobe_valid),
    .strobe_instant     (strobe_instant),
    .strobe_sequence    (strobe_sequence),
    .reg_valid          (axis_valid[1]),
    .reg_ready          (axis_ready[1]),
    .reg_write          (register_write),
    .reg_address        (register_address),
    .reg_write_data     (register_write_data),
    .reg_response_valid (axis_response_valid[1]),
    .reg_read_data      (axis_read_data[1]),
    .word_valid         (word_valid[1]),
    .word_data          (word_data[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_link[1]),
    .scan_out           (scan_link[2])
  );

  axis u_axis2 (
    .clk                (clk),
    .rst_n              (partition_reset_n[2]),
    .sample_valid       (sample_valid),
    .sample_data        (converter_sample[47:36]),
    .ref_valid          (ref_valid),
    .ref_instant        (ref_instant),
    .ref_count          (ref_count),
    .ref_rate           (ref_rate),
    .ref_lost           (ref_lost),
    .strobe_valid       (strobe_valid),
    .strobe_instant     (strobe_instant),
    .strobe_sequence    (strobe_sequence),
    .reg_valid          (axis_valid[2]),
    .reg_ready          (axis_ready[2]),
    .reg_write          (register_write),
    .reg_address        (register_address),
    .reg_write_data     (register_write_data),
    .reg_response_valid (axis_response_valid[2]),
    .reg_read_data      (axis_read_data[2]),
    .word_valid         (word_valid[2]),
    .word_data          (word_data[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_link[2]),
    .scan_out           (scan_link[3])
  );

  axis u_axis3 (
    .clk                (clk),
    .rst_n              (partition_reset_n[3]),
    .sample_valid       (sample_valid),
    .sample_data        (converter_sample[59:48]),
    .ref_valid          (ref_valid),
    .ref_instant        (ref_instant),
    .ref_count          (ref_count),
    .ref_rate           (ref_rate),
    .ref_lost           (ref_lost),
    .strobe_valid       (strobe_valid),
    .strobe_instant     (strobe_instant),
    .strobe_sequence    (strobe_sequence),
    .reg_valid          (axis_valid[3]),
    .reg_ready          (axis_ready[3]),
    .reg_write          (register_write),
    .reg_address        (register_address),
    .reg_write_data     (register_write_data),
    .reg_response_valid (axis_response_valid[3]),
    .reg_read_data      (axis_read_data[3]),
    .word_valid         (word_valid[3]),
    .word_data          (word_data[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_link[3]),
    .scan_out           (scan_link[4])
  );

  // ----------------------------------------------------------------
  // Capture buffer
  // ----------------------------------------------------------------
  // All four partitions give their words in the same cycle, so the group is
  // taken on axis 0's word_valid.
  capture_buffer u_capture (
    .clk           (clk),
    .rst_n         (reset_n),
    .group_valid   (word_valid[0]),
    .group_data    (word_data),
    .pos_valid     (pos_valid),
    .pos_ready     (pos_ready),
    .pos_data      (pos_data),
    .pos_last      (pos_last),
    .fifo_words    (capture_words),
    .group_dropped (group_dropped)
  );

endmodule
