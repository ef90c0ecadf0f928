// ------------------------------------------------------------------
// crossing_detector.sv        Rising zero crossing, fit and instant
// ------------------------------------------------------------------

module crossing_detector #(
  parameter int FIT_WINDOW   = 2,
  parameter int STAMP_OFFSET = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        filtered_valid,
  input  logic [12:0] filtered,
  input  logic [10:0] hysteresis,
  input  logic [23:0] timebase,

  output logic        crossing_valid,
  output logic [31:0] crossing_instant
);

  // ================================================================
  // Arming and detection
  // ================================================================

  logic signed [12:0] level;
  logic signed [13:0] threshold_sum;
  logic               below;
  logic               fire;
  logic               armed;
  logic               detected;
  logic         [1:0] window_count;
  logic               start;

  assign level         = filtered;
  assign threshold_sum = level + signed'({3'b000, hysteresis});
  assign below         = threshold_sum[13];
  assign fire          = filtered_valid && armed && !level[12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (clear || !filtered_valid || fire) begin
      armed <= 1'b0;
    end else if (below) begin
      armed <= 1'b1;
    end
  end

  // valid filtered samples in a row, up to the three before the newest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
    end else if (clear || !filtered_valid) begin
      window_count <= '0;
    end else if (window_count != 2'd3) begin
      window_count <= window_count + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detected <= 1'b0;
    end else begin
      detected <= fire && !clear;
    end
  end

  // the sample after the crossing completes the span
  assign start = detected && filtered_valid && window_count == 2'd3;

  // ================================================================
  // Fit and divide
  // ================================================================

  logic        fit_valid;
  logic [14:0] numerator;
  logic [14:0] divisor;
  logic [16:0] divisor_triple;

  crossing_fit #(
    .FIT_WINDOW     (FIT_WINDOW)
  ) u_fit (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .filtered       (filtered),
    .start          (start),
    .fit_valid      (fit_valid),
    .numerator      (numerator),
    .divisor        (divisor),
    .divisor_triple (divisor_triple)
  );

  crossing_divider #(
    .STAMP_OFFSET     (STAMP_OFFSET)
  ) u_divider (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .fit_valid        (fit_valid),
    .numerator        (numerator),
    .divisor          (divisor),
    .divisor_triple   (divisor_triple),
    .timebase         (timebase),
    .crossing_valid   (crossing_valid),
    .crossing_instant (crossing_instant)
  );

endmodule
