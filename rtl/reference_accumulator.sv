// ------------------------------------------------------------------
// reference_accumulator.sv    Reference fringe count and rate
// ------------------------------------------------------------------

module reference_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        crossing_valid,
  input  logic [31:0] crossing_instant,
  output logic        ref_valid,
  output logic [31:0] ref_instant,
  output logic [23:0] ref_count,
  output logic [23:0] ref_rate,
  output logic        ref_lost
);

  localparam int LOST_CYCLES = 24;
  localparam int STARTUP_CYCLES = 40;
  localparam int SPAN_CROSSINGS = 8;
  localparam int SPAN_WIDTH = 20;
  localparam int RATE_WIDTH = 24;
  localparam int LOW_WIDTH = 11;
  localparam int HIGH_WIDTH = SPAN_WIDTH + 2 - LOW_WIDTH;

  // 2^35 / span gives 8 fringes over the span in 2^-32 fringe per unit. The
  // quotient bits above bit 23 are zero for any span above 2^11, so the
  // divide starts with the remainder that those twelve steps leave.
  localparam logic [SPAN_WIDTH-1:0] FIRST_REMAINDER = SPAN_WIDTH'(2048);

  logic [23:0]           fringe_count;
  logic [6:0]            quiet_cycles;
  logic [SPAN_WIDTH-1:0] history [SPAN_CROSSINGS];
  logic [3:0]            history_count;
  logic [SPAN_WIDTH-1:0] span;
  logic                  span_pending;
  logic                  dividing;
  logic [5:0]            step;
  logic [SPAN_WIDTH-1:0] divisor;
  logic [SPAN_WIDTH-1:0] remainder;
  logic [RATE_WIDTH-2:0] quotient;
  logic                  saturated;
  logic [RATE_WIDTH-1:0] rate;
  logic [SPAN_WIDTH:0]   shifted;
  logic [LOW_WIDTH:0]    low_difference;
  logic [LOW_WIDTH-1:0]  low_remainder;
  logic                  low_borrow;
  logic [HIGH_WIDTH-1:0] high_difference;
  logic                  quotient_bit;

  // Loss of the reference. After the hardware reset the count starts
  // STARTUP_CYCLES lower, because the channel needs up to that long for its
  // filter to fill and its detector to arm before the first crossing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
      ref_lost <= 1'b0;
    end else begin
      if (crossing_valid) begin
        quiet_cycles <= 7'(STARTUP_CYCLES);
      end else if (quiet_cycles != 7'(STARTUP_CYCLES + LOST_CYCLES)) begin
        quiet_cycles <= quiet_cycles + 7'd1;
      end
      ref_lost <= !crossing_valid && (quiet_cycles >= 7'(STARTUP_CYCLES + LOST_CYCLES - 1));
    end
  end

  // Crossing history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_count <= '0;
      span_pending <= 1'b0;
    end else begin
      if (!dividing && span_pending) begin
        span_pending <= 1'b0;
      end
      if (crossing_valid) begin
        if (ref_lost) begin
          history_count <= 4'd1;
        end else if (history_count != 4'(SPAN_CROSSINGS)) begin
          history_count <= history_count + 4'd1;
        end
        if (!ref_lost && history_count == 4'(SPAN_CROSSINGS)) begin
          span_pending <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (crossing_valid) begin
      history[0] <= crossing_instant[SPAN_WIDTH-1:0];
      for (int i = 1; i < SPAN_CROSSINGS; i++) begin
        history[i] <= history[i-1];
      end
      span <= crossing_instant[SPAN_WIDTH-1:0] - history[SPAN_CROSSINGS-1];
    end
  end

  // Rate divider, one quotient bit every two cycles. The subtraction is split
  // at bit 11 with its borrow registered between the halves, because a
  // full-width subtract and select does not fit one cycle.
  assign shifted = {remainder, 1'b0};
  assign low_difference = {1'b0, shifted[LOW_WIDTH-1:0]} - {1'b0, divisor[LOW_WIDTH-1:0]};
  assign high_difference = {1'b0, shifted[SPAN_WIDTH:LOW_WIDTH]} - {2'b00, divisor[SPAN_WIDTH-1:LOW_WIDTH]} - HIGH_WIDTH'(low_borrow);
  assign quotient_bit = !high_difference[HIGH_WIDTH-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      step <= '0;
      rate <= '0;
    end else if (!dividing) begin
      if (span_pending) begin
        dividing <= 1'b1;
        step <= '0;
      end
    end else begin
      step <= step + 6'd1;
      if (step == 6'(2 * RATE_WIDTH - 1)) begin
        dividing <= 1'b0;
        if (saturated) begin
          rate <= '1;
        end else begin
          rate <= {quotient, quotient_bit};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!dividing) begin
      divisor <= span;
      remainder <= FIRST_REMAINDER;
      saturated <= (span <= SPAN_WIDTH'(2048));
    end else if (!step[0]) begin
      low_remainder <= low_difference[LOW_WIDTH-1:0];
      low_borrow <= low_difference[LOW_WIDTH];
    end else begin
      if (quotient_bit) begin
        remainder <= {high_difference[SPAN_WIDTH-LOW_WIDTH-1:0], low_remainder};
      end else begin
        remainder <= shifted[SPAN_WIDTH-1:0];
      end
      quotient <= {quotient[RATE_WIDTH-3:0], quotient_bit};
    end
  end

  // Outputs to the partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
      fringe_count <= '0;
    end else begin
      ref_valid <= crossing_valid;
      if (crossing_valid) begin
        fringe_count <= fringe_count + 24'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (crossing_valid) begin
      ref_instant <= crossing_instant;
      ref_count <= fringe_count;
      ref_rate <= rate;
    end
  end

endmodule
