// ------------------------------------------------------------------
// crossing_fit.sv             Window sums and fit selection
// ------------------------------------------------------------------

module crossing_fit #(
  parameter int FIT_WINDOW = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic [12:0] filtered,
  input  logic        start,

  output logic        fit_valid,
  output logic [14:0] numerator,
  output logic [14:0] divisor,
  output logic [16:0] divisor_triple
);

  // ================================================================
  // Weights
  // ================================================================

  // The span is y[n-2] to y[n+1] for every window, with the crossing
  // between y[n-1] and y[n]. Windows of 2 and 3 give y[n+1] (and y[n-2]
  // for 2) a weight of zero, so all windows share one schedule.
  localparam int NUMERATOR      = 0;
  localparam int DIVISOR        = 1;
  localparam int EXCESS         = 2;
  localparam int TRIPLE         = 3;
  localparam int PAIR_NUMERATOR = 4;
  localparam int PAIR_DIVISOR   = 5;
  localparam int PAIR_TRIPLE    = 6;
  localparam int QUANTITIES     = 7;

  typedef logic [3:0][7:0] weight_row_t;

  // rows list y[n+1], y[n], y[n-1], y[n-2]
  function automatic weight_row_t weights(input int window, input int quantity);
    weight_row_t row;
    row = '0;
    case (quantity)
      PAIR_NUMERATOR: row = {8'sd0, 8'sd0, -8'sd1, 8'sd0};
      PAIR_DIVISOR:   row = {8'sd0, 8'sd1, -8'sd1, 8'sd0};
      PAIR_TRIPLE:    row = {8'sd0, 8'sd3, -8'sd3, 8'sd0};
      default: begin
        if (window == 4) begin
          case (quantity)
            NUMERATOR: row = {-8'sd1, -8'sd2, -8'sd3, -8'sd4};
            DIVISOR:   row = { 8'sd3,  8'sd1, -8'sd1, -8'sd3};
            EXCESS:    row = {-8'sd4, -8'sd3, -8'sd2, -8'sd1};
            TRIPLE:    row = { 8'sd9,  8'sd3, -8'sd3, -8'sd9};
            default:   row = '0;
          endcase
        end else if (window == 3) begin
          case (quantity)
            NUMERATOR: row = {8'sd0, -8'sd2, -8'sd2, -8'sd2};
            DIVISOR:   row = {8'sd0,  8'sd3,  8'sd0, -8'sd3};
            EXCESS:    row = {8'sd0, -8'sd5, -8'sd2,  8'sd1};
            TRIPLE:    row = {8'sd0,  8'sd9,  8'sd0, -8'sd9};
            default:   row = '0;
          endcase
        end
      end
    endcase
    return row;
  endfunction

  function automatic int leading_zeros(input weight_row_t row);
    int count;
    count = 4;
    for (int position = 3; position >= 0; position--) begin
      if (row[position] != 8'd0) begin
        count = position;
      end
    end
    return count;
  endfunction

  // bits of a signed sum of the first positions at full-scale levels
  function automatic int sum_width(input weight_row_t row, input int last);
    int bound;
    int width;
    bound = 0;
    for (int position = 0; position <= last; position++) begin
      bound += 4096 * ((signed'(row[position]) < 0) ? -signed'(row[position]) : signed'(row[position]));
    end
    width = 1;
    while ((1 << (width - 1)) <= bound) begin
      width++;
    end
    return width;
  endfunction

  // low bits that are zero in every weight up to a position
  function automatic int zero_bits(input weight_row_t row, input int last);
    int count;
    count = 8;
    for (int position = 0; position <= last; position++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (row[position][bit_index] && bit_index < count) begin
          count = bit_index;
        end
      end
    end
    return count;
  endfunction

  // Weight on the sample that is back cycles older than the newest one
  // in a partial sum, with the partial's known zero low bits removed.
  function automatic int scaled_weight(input int quantity, input int position, input int back);
    weight_row_t row;
    row = weights(FIT_WINDOW, quantity);
    if (back > position) begin
      return 0;
    end
    return int'(signed'(row[position - back])) / (1 << zero_bits(row, position));
  endfunction

  // First stored partial sum that holds the same value in every cycle
  function automatic int source(input int quantity, input int position);
    for (int other = 0; other < QUANTITIES; other++) begin
      for (int other_position = 0; other_position < 3; other_position++) begin
        int equal;
        equal = leading_zeros(weights(FIT_WINDOW, other)) <= other_position;
        for (int back = 0; back < 4; back++) begin
          if (scaled_weight(quantity, position, back) != scaled_weight(other, other_position, back)) begin
            equal = 0;
          end
        end
        if (equal != 0) begin
          return 3 * other + other_position;
        end
      end
    end
    return 3 * quantity + position;
  endfunction

  // ================================================================
  // Window sums
  // ================================================================

  logic signed [12:0] level;
  logic signed [17:0] stored [3 * QUANTITIES];
  logic signed [17:0] sum [QUANTITIES];

  assign level = filtered;

  // Partial sums that equal another one, up to a shift, read its
  // register instead of keeping a twin.
  for (genvar quantity = 0; quantity < QUANTITIES; quantity++) begin : sums
    localparam weight_row_t ROW     = weights(FIT_WINDOW, quantity);
    localparam int          LEADING = leading_zeros(ROW);

    logic signed [17:0] partial [3];

    for (genvar position = 0; position < 3; position++) begin : chain
      localparam logic signed [17:0] WEIGHT = 18'(signed'(ROW[position]));
      localparam int                 SHIFT  = zero_bits(ROW, position);
      localparam int                 WIDTH  = sum_width(ROW, position) - SHIFT;
      localparam int                 INDEX  = 3 * quantity + position;
      localparam int                 SOURCE = source(quantity, position);

      // known zero low bits are not stored
      if (position < LEADING) begin : idle
        assign partial[position] = '0;
      end else begin : used
        if (SOURCE == INDEX) begin : own
          logic signed [WIDTH-1:0] value;

          if (position == 0) begin : first
            always_ff @(posedge clk) begin
              value <= WIDTH'((WEIGHT * level) >>> SHIFT);
            end
          end else begin : next
            always_ff @(posedge clk) begin
              value <= WIDTH'((partial[position - 1] + WEIGHT * level) >>> SHIFT);
            end
          end

          assign stored[INDEX] = 18'(value);
        end

        assign partial[position] = stored[SOURCE] <<< SHIFT;
      end
    end

    localparam logic signed [17:0] NEWEST = 18'(signed'(ROW[3]));

    assign sum[quantity] = partial[2] + NEWEST * level;
  end

  // ================================================================
  // Selection
  // ================================================================

  logic [14:0] numerator_next;
  logic [14:0] divisor_next;
  logic [16:0] triple_next;

  if (FIT_WINDOW == 2) begin : pair_only
    assign numerator_next = sum[PAIR_NUMERATOR][14:0];
    assign divisor_next   = sum[PAIR_DIVISOR][14:0];
    assign triple_next    = sum[PAIR_TRIPLE][16:0];
  end else begin : fitted
    logic fit_positive;
    logic fit_below;
    logic fit_above;

    // A slope that is not positive falls back to the bracketing pair,
    // whose slope is positive by the arming rule.
    assign fit_positive = !sum[DIVISOR][17] && (sum[DIVISOR] != '0);
    assign fit_below    = sum[NUMERATOR][17];
    assign fit_above    = !sum[EXCESS][17];

    always_comb begin
      if (!fit_positive) begin
        numerator_next = sum[PAIR_NUMERATOR][14:0];
      end else if (fit_below) begin
        numerator_next = '0;
      end else if (fit_above) begin
        numerator_next = sum[DIVISOR][14:0];
      end else begin
        numerator_next = sum[NUMERATOR][14:0];
      end
    end

    assign divisor_next = fit_positive ? sum[DIVISOR][14:0] : sum[PAIR_DIVISOR][14:0];
    assign triple_next  = fit_positive ? sum[TRIPLE][16:0]  : sum[PAIR_TRIPLE][16:0];
  end

  always_ff @(posedge clk) begin
    if (start) begin
      numerator      <= numerator_next;
      divisor        <= divisor_next;
      divisor_triple <= triple_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid <= 1'b0;
    end else begin
      fit_valid <= start && !clear;
    end
  end

endmodule
