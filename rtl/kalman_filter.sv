// ------------------------------------------------------------------
// kalman_filter.sv            Position-velocity update per crossing
// ------------------------------------------------------------------

module kalman_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               hold,
  input  logic               scan_en,

  input  logic               start,
  input  logic               start_first,
  input  logic        [39:0] start_phase,
  input  logic        [31:0] start_instant,
  input  logic        [12:0] start_interval,
  input  logic         [7:0] start_index,

  output logic               gain_read,
  output logic         [7:0] gain_address,
  input  logic        [47:0] gain,

  input  logic               settled,
  output logic               innovation_large,
  output logic               update_done,

  output logic signed [39:0] position,
  output logic signed [39:0] velocity,
  output logic        [31:0] update_instant,
  output logic        [31:0] update_instant_next,
  output logic               loaded,
  output logic               loaded_next
);

  localparam logic signed [23:0] INNOVATION_MAX = 24'sh7FFFFF;
  localparam logic signed [23:0] INNOVATION_MIN = -24'sh800000;
  localparam logic signed [39:0] VELOCITY_MAX   = 40'sh7FFFFFFFFF;
  localparam logic signed [39:0] VELOCITY_MIN   = -40'sh8000000000;

  logic               pipeline_clk;
  logic               stage1_valid;
  logic               stage2_valid;
  logic               stage3_valid;

  logic        [23:0] fringe_offset;

  logic signed [39:0] stage1_difference;
  logic signed [30:0] stage1_drift_low;
  logic signed [31:0] stage1_drift_high;
  logic        [39:0] stage1_phase;
  logic               stage1_first;
  logic        [31:0] stage1_instant;

  logic signed [39:0] stage2_prediction;
  logic signed [23:0] stage2_innovation;
  logic               stage2_first;
  logic        [31:0] stage2_instant;

  logic signed [39:0] stage3_prediction;
  logic signed [36:0] stage3_k1_high;
  logic signed [36:0] stage3_k1_low;
  logic signed [36:0] stage3_k2_high;
  logic signed [36:0] stage3_k2_low;
  logic               stage3_first;
  logic        [31:0] stage3_instant;

  // Pipeline clock gate
  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (start | stage1_valid | stage2_valid | stage3_valid | clear),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else if (clear) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= start;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // ================================================================
  // Cycle 1: phase less position, drift partial products
  // ================================================================

  // The gain table is read now, so the gains are registered at its pins
  // at the end of cycle 2.
  assign gain_read    = start;
  assign gain_address = start_index;

  logic signed [23:0] velocity_coarse;
  logic signed [39:0] difference;
  logic signed [30:0] drift_low;
  logic signed [31:0] drift_high;

  assign velocity_coarse = velocity[39:16];
  assign difference      = start_phase + {fringe_offset, 16'd0} - position;
  assign drift_low       = velocity_coarse * $signed({1'b0, start_interval[5:0]});
  assign drift_high      = velocity_coarse * $signed({1'b0, start_interval[12:6]});

  always_ff @(posedge pipeline_clk) begin
    if (start) begin
      stage1_difference <= difference;
      stage1_drift_low  <= drift_low;
      stage1_drift_high <= drift_high;
      stage1_phase      <= start_phase;
      stage1_first      <= start_first;
      stage1_instant    <= start_instant;
    end
  end

  // ================================================================
  // Cycle 2: prediction and innovation
  // ================================================================

  // Fringe offset
  // The first update rounds its phase to the nearest fringe, and that
  // whole-fringe correction is kept for every later phase.
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      fringe_offset <= 24'd0;
    end else if (clear) begin
      fringe_offset <= 24'd0;
    end else if (stage1_valid && stage1_first && !hold) begin
      fringe_offset <= -(stage1_phase[39:16] + {23'd0, stage1_phase[15]});
    end
  end

  logic signed [55:0] drift;
  logic signed [55:0] prediction_wide;
  logic signed [55:0] innovation_wide;
  logic signed [39:0] prediction;
  logic signed [39:0] innovation_full;
  logic signed [23:0] innovation;

  assign drift           = 56'(stage1_drift_low) + (56'(stage1_drift_high) <<< 6);
  assign prediction_wide = {position, 16'd0} + drift;
  assign innovation_wide = {stage1_difference, 16'd0} + 56'sh00FFFF - drift;
  assign prediction      = prediction_wide[55:16];
  assign innovation_full = innovation_wide[55:16];

  // The first update takes no gains, so its innovation is zero. The
  // gain products are still formed from whatever the table holds, so the
  // state load in cycle 4 bypasses them.
  always_comb begin
    if (stage1_first) begin
      innovation = 24'sd0;
    end else if (innovation_full > 40'(INNOVATION_MAX)) begin
      innovation = INNOVATION_MAX;
    end else if (innovation_full < 40'(INNOVATION_MIN)) begin
      innovation = INNOVATION_MIN;
    end else begin
      innovation = innovation_full[23:0];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (stage1_valid) begin
      stage2_prediction <= stage1_first ? {{24{stage1_phase[15]}}, stage1_phase[15:0]} : prediction;
      stage2_innovation <= innovation;
      stage2_first      <= stage1_first;
      stage2_instant    <= stage1_instant;
    end
  end

  // ================================================================
  // Cycle 3: gain products, carried into cycle 4 unsummed
  // ================================================================

  logic [23:0] gain_k1;
  logic [23:0] gain_k2;

  assign gain_k1 = gain[23:0];
  assign gain_k2 = gain[47:24];

  always_ff @(posedge pipeline_clk) begin
    if (stage2_valid) begin
      stage3_prediction <= stage2_prediction;
      stage3_k1_high    <= stage2_innovation * $signed({1'b0, gain_k1[23:12]});
      stage3_k1_low     <= stage2_innovation * $signed({1'b0, gain_k1[11:0]});
      stage3_k2_high    <= stage2_innovation * $signed({1'b0, gain_k2[23:12]});
      stage3_k2_low     <= stage2_innovation * $signed({1'b0, gain_k2[11:0]});
      stage3_first      <= stage2_first;
      stage3_instant    <= stage2_instant;
    end
  end

  assign innovation_large = stage2_valid && settled &&
                            (stage2_innovation > 24'sd32768 || stage2_innovation < -24'sd32768);

  // ================================================================
  // Cycle 4: additions into the state
  // ================================================================

  logic signed [63:0] position_wide;
  logic signed [49:0] velocity_wide;
  logic signed [39:0] velocity_saturated;
  logic               write_state;

  assign position_wide = {stage3_prediction, 24'd0}
                       + (64'(stage3_k1_high) <<< 12)
                       + 64'(stage3_k1_low);
  assign velocity_wide = 50'(velocity)
                       + (50'(stage3_k2_high) <<< 12)
                       + 50'(stage3_k2_low);

  always_comb begin
    if (velocity_wide > 50'(VELOCITY_MAX)) begin
      velocity_saturated = VELOCITY_MAX;
    end else if (velocity_wide < 50'(VELOCITY_MIN)) begin
      velocity_saturated = VELOCITY_MIN;
    end else begin
      velocity_saturated = velocity_wide[39:0];
    end
  end

  // A lost axis, including one that this update has just marked lost,
  // keeps its state.
  assign write_state = stage3_valid && !hold && !clear;
  assign update_done = write_state;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      position       <= 40'sd0;
      velocity       <= 40'sd0;
      update_instant <= 32'd0;
      loaded         <= 1'b0;
    end else if (clear) begin
      position       <= 40'sd0;
      velocity       <= 40'sd0;
      update_instant <= 32'd0;
      loaded         <= 1'b0;
    end else if (write_state && stage3_first) begin
      position       <= stage3_prediction;
      velocity       <= 40'sd0;
      update_instant <= stage3_instant;
      loaded         <= 1'b1;
    end else if (write_state) begin
      position       <= position_wide[63:24];
      velocity       <= velocity_saturated;
      update_instant <= stage3_instant;
      loaded         <= 1'b1;
    end
  end

  assign update_instant_next = write_state ? stage3_instant : update_instant;
  assign loaded_next         = write_state | loaded;

endmodule
