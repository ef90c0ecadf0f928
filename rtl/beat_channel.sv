// ------------------------------------------------------------------
// beat_channel.sv             Beat conditioner and crossing detector
// ------------------------------------------------------------------

module beat_channel #(
  parameter int FIT_WINDOW  = 2,
  parameter int INPUT_DELAY = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,

  input  logic              sample_valid,
  input  logic [11:0]       sample_data,
  input  logic [11:0]       offset,
  input  logic [10:0]       hysteresis,
  input  logic [3:0][11:0]  coefficient,
  input  logic [23:0]       timebase,

  output logic              crossing_valid,
  output logic [31:0]       crossing_instant
);

  // ================================================================
  // Instant offset
  // ================================================================

  // Cycles from the sampling edge of the pair's first sample to the
  // divider's last stage, plus the filter's group delay.
  localparam int FILTER_STAGES   = 2;
  localparam int PAIR_TO_NEWEST  = 2;
  localparam int FIT_STAGES      = 1;
  localparam int DIVIDER_STAGES  = 4;
  localparam int GROUP_DELAY     = 3;
  localparam int STAMP_OFFSET    = INPUT_DELAY + FILTER_STAGES + PAIR_TO_NEWEST
                                 + FIT_STAGES + DIVIDER_STAGES + GROUP_DELAY;

  always_comb begin
    assert (FIT_WINDOW >= 2 && FIT_WINDOW <= 4);
  end

  // ================================================================
  // Conditioner and detector
  // ================================================================

  logic        filtered_valid;
  logic [12:0] filtered;

  beat_conditioner u_conditioner (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .offset         (offset),
    .coefficient    (coefficient),
    .filtered_valid (filtered_valid),
    .filtered       (filtered)
  );

  crossing_detector #(
    .FIT_WINDOW       (FIT_WINDOW),
    .STAMP_OFFSET     (STAMP_OFFSET)
  ) u_detector (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .filtered_valid   (filtered_valid),
    .filtered         (filtered),
    .hysteresis       (hysteresis),
    .timebase         (timebase),
    .crossing_valid   (crossing_valid),
    .crossing_instant (crossing_instant)
  );

endmodule
