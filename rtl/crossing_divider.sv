// ------------------------------------------------------------------
// crossing_divider.sv         Fraction divide and crossing instant
// ------------------------------------------------------------------

module crossing_divider #(
  parameter int STAMP_OFFSET = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        fit_valid,
  input  logic [14:0] numerator,
  input  logic [14:0] divisor,
  input  logic [16:0] divisor_triple,
  input  logic [23:0] timebase,

  output logic        crossing_valid,
  output logic [31:0] crossing_instant
);

  localparam int RADIX4_STAGES = 4;

  // ================================================================
  // Radix-4 stages
  // ================================================================

  // Each stage tries the remainder against one, two and three times the
  // divisor at once. A numerator equal to the divisor keeps the remainder
  // there and gives a quotient of all ones, which rounds to a full sample.
  logic [14:0] remainder [RADIX4_STAGES + 1];
  logic [14:0] stage_divisor [RADIX4_STAGES + 1];
  logic [16:0] stage_triple [RADIX4_STAGES];
  logic        stage_valid [RADIX4_STAGES + 1];

  assign remainder[0]     = numerator;
  assign stage_divisor[0] = divisor;
  assign stage_triple[0]  = divisor_triple;
  assign stage_valid[0]   = fit_valid;

  for (genvar stage = 0; stage < RADIX4_STAGES; stage++) begin : radix4
    logic signed    [17:0] shifted;
    logic signed    [17:0] less_one;
    logic signed    [17:0] less_two;
    logic signed    [17:0] less_three;
    logic            [1:0] digit;
    logic           [14:0] remainder_next;
    logic [2*stage + 1:0] quotient;

    assign shifted    = {1'b0, remainder[stage], 2'b00};
    assign less_one   = shifted - {3'b000, stage_divisor[stage]};
    assign less_two   = shifted - {2'b00, stage_divisor[stage], 1'b0};
    assign less_three = shifted - {1'b0, stage_triple[stage]};

    always_comb begin
      if (!less_three[17]) begin
        digit          = 2'd3;
        remainder_next = less_three[14:0];
      end else if (!less_two[17]) begin
        digit          = 2'd2;
        remainder_next = less_two[14:0];
      end else if (!less_one[17]) begin
        digit          = 2'd1;
        remainder_next = less_one[14:0];
      end else begin
        digit          = 2'd0;
        remainder_next = shifted[14:0];
      end
    end

    always_ff @(posedge clk) begin
      remainder[stage + 1]     <= remainder_next;
      stage_divisor[stage + 1] <= stage_divisor[stage];
    end

    if (stage == 0) begin : first
      always_ff @(posedge clk) begin
        quotient <= digit;
      end
    end else begin : next
      always_ff @(posedge clk) begin
        quotient <= {radix4[stage - 1].quotient, digit};
      end
    end

    if (stage < RADIX4_STAGES - 1) begin : triple
      always_ff @(posedge clk) begin
        stage_triple[stage + 1] <= stage_triple[stage];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[stage + 1] <= 1'b0;
      end else begin
        stage_valid[stage + 1] <= stage_valid[stage] && !clear;
      end
    end
  end

  // ================================================================
  // Last bit, rounding and instant
  // ================================================================

  logic signed [16:0] last_difference;
  logic               last_bit;
  logic         [8:0] fraction;
  logic        [23:0] base;
  logic        [23:0] base_next;

  assign last_difference = {1'b0, remainder[RADIX4_STAGES], 1'b0} - {2'b00, stage_divisor[RADIX4_STAGES]};
  assign last_bit        = !last_difference[16];

  // round half up: (quotient + 1) / 2 over nine quotient bits
  assign fraction  = {1'b0, radix4[RADIX4_STAGES - 1].quotient} + {8'd0, last_bit};
  assign base      = timebase - 24'(STAMP_OFFSET);
  assign base_next = timebase - 24'(STAMP_OFFSET - 1);

  always_ff @(posedge clk) begin
    if (stage_valid[RADIX4_STAGES] && !clear) begin
      crossing_instant <= {fraction[8] ? base_next : base, fraction[7:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_valid <= 1'b0;
    end else begin
      crossing_valid <= stage_valid[RADIX4_STAGES] && !clear;
    end
  end

endmodule
