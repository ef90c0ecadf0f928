// ------------------------------------------------------------------
// strobe_sampler.sv           Position extrapolated to each strobe
// ------------------------------------------------------------------

module strobe_sampler (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               scan_en,

  input  logic               strobe_valid,
  input  logic        [31:0] strobe_instant,
  input  logic         [7:0] strobe_sequence,

  input  logic signed [39:0] position,
  input  logic signed [39:0] velocity,
  input  logic        [31:0] update_instant_next,
  input  logic               loaded_next,

  input  logic               running,
  input  logic               settled,
  input  logic               lost,
  input  logic               dropped,

  output logic               word_valid,
  output logic        [63:0] word_data
);

  localparam logic [15:0] INTERVAL_MAX = 16'hFFFF;

  logic        sampler_clk;
  logic        stage1_valid;
  logic        stage2_valid;
  logic        dropped_since_word;

  logic [15:0] stage1_interval;
  logic  [7:0] stage1_sequence;

  logic signed [39:0] stage2_position;
  logic signed [32:0] stage2_drift_low;
  logic signed [32:0] stage2_drift_high;
  logic  [7:0] stage2_sequence;
  logic  [7:0] stage2_age;
  logic        stage2_valid_flag;
  logic        stage2_lost;
  logic        stage2_settling;
  logic        stage2_dropped;
  logic        stage2_running;

  clock_gate u_sampler_gate (
    .clk         (clk),
    .enable      (strobe_valid | stage1_valid | stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (sampler_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      word_valid   <= 1'b0;
    end else begin
      stage1_valid <= strobe_valid;
      stage2_valid <= stage1_valid;
      word_valid   <= stage2_valid;
    end
  end

  // ================================================================
  // Stage 1: interval since the update
  // ================================================================

  // The instant is taken from the input of the update register, so that an
  // update written at this edge is already used.
  logic signed [31:0] interval;
  logic        [15:0] interval_saturated;

  assign interval = $signed(strobe_instant - update_instant_next);

  always_comb begin
    if (!loaded_next) begin
      interval_saturated = INTERVAL_MAX;
    end else if (interval < 32'sd0) begin
      interval_saturated = 16'd0;
    end else if (interval > 32'sd65535) begin
      interval_saturated = INTERVAL_MAX;
    end else begin
      interval_saturated = interval[15:0];
    end
  end

  always_ff @(posedge sampler_clk) begin
    if (strobe_valid) begin
      stage1_interval <= interval_saturated;
      stage1_sequence <= strobe_sequence;
    end
  end

  // ================================================================
  // Stage 2: drift partial products and flags
  // ================================================================

  logic        [15:0] extrapolation;
  logic signed [23:0] velocity_coarse;

  assign extrapolation   = lost ? INTERVAL_MAX : stage1_interval;
  assign velocity_coarse = velocity[39:16];

  always_ff @(posedge sampler_clk) begin
    if (stage1_valid) begin
      stage2_position   <= position;
      stage2_drift_low  <= velocity_coarse * $signed({1'b0, extrapolation[7:0]});
      stage2_drift_high <= velocity_coarse * $signed({1'b0, extrapolation[15:8]});
      stage2_sequence   <= stage1_sequence;
      stage2_age        <= extrapolation[15:8];
      stage2_valid_flag <= running & settled & ~lost;
      stage2_lost       <= lost;
      stage2_settling   <= ~running | ~settled;
      stage2_dropped    <= dropped_since_word | dropped;
      stage2_running    <= running;
    end
  end

  // Dropped since the last word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_since_word <= 1'b0;
    end else if (clear) begin
      dropped_since_word <= 1'b0;
    end else if (stage1_valid) begin
      dropped_since_word <= 1'b0;
    end else if (dropped) begin
      dropped_since_word <= 1'b1;
    end
  end

  // ================================================================
  // Stage 3: extrapolated position into the output register
  // ================================================================

  logic [55:0] extrapolated;

  assign extrapolated = {stage2_position, 16'd0}
                      + 56'(stage2_drift_low)
                      + (56'(stage2_drift_high) <<< 8);

  always_ff @(posedge sampler_clk) begin
    if (stage2_valid) begin
      word_data <= {extrapolated[55:16],
                    stage2_sequence,
                    2'b00,
                    stage2_valid_flag,
                    stage2_lost,
                    stage2_settling,
                    stage2_dropped,
                    1'b0,
                    stage2_running,
                    stage2_age};
    end
  end

endmodule
