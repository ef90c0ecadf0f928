// ------------------------------------------------------------------
// beat_conditioner.sv         Offset trim and band-pass filter
// ------------------------------------------------------------------

module beat_conditioner (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,

  input  logic              sample_valid,
  input  logic [11:0]       sample_data,
  input  logic [11:0]       offset,
  input  logic [3:0][11:0]  coefficient,

  output logic              filtered_valid,
  output logic [12:0]       filtered
);

  localparam int                 FILTER_TAPS = 7;
  localparam logic signed [25:0] ROUNDING    = 26'sd1024;

  // ================================================================
  // Offset trim
  // ================================================================

  logic signed [11:0] sample_signed;
  logic signed [11:0] offset_signed;
  logic signed [12:0] difference;
  logic signed [11:0] trimmed;
  logic         [2:0] fill_count;

  assign sample_signed = sample_data;
  assign offset_signed = offset;
  assign difference    = sample_signed - offset_signed;

  always_ff @(posedge clk) begin
    if (difference[12] != difference[11]) begin
      trimmed <= difference[12] ? -12'sd2048 : 12'sd2047;
    end else begin
      trimmed <= difference[11:0];
    end
  end

  // consecutive valid samples, saturating at the filter length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else if (clear || !sample_valid) begin
      fill_count <= '0;
    end else if (fill_count != 3'(FILTER_TAPS)) begin
      fill_count <= fill_count + 3'd1;
    end
  end

  // ================================================================
  // Tap products
  // ================================================================

  logic signed [11:0] tap [4];
  logic signed [23:0] product [4];
  logic               product_valid;

  for (genvar k = 0; k < 4; k++) begin : taps
    assign tap[k] = coefficient[k];

    always_ff @(posedge clk) begin
      product[k] <= trimmed * tap[k];
    end
  end

  // ================================================================
  // Transposed symmetric filter
  // ================================================================

  // Taps 4 to 6 reuse the products of taps 2 to 0, so each sample is
  // multiplied only four times.
  logic signed [25:0] partial [1:6];
  logic signed [25:0] total;
  logic signed [14:0] scaled;

  always_ff @(posedge clk) begin
    partial[6] <= product[0] + ROUNDING;
    partial[5] <= partial[6] + product[1];
    partial[4] <= partial[5] + product[2];
    partial[3] <= partial[4] + product[3];
    partial[2] <= partial[3] + product[2];
    partial[1] <= partial[2] + product[1];
  end

  assign total  = partial[1] + product[0];
  assign scaled = total[25:11];

  always_ff @(posedge clk) begin
    if (scaled > 15'sd4095) begin
      filtered <= 13'h0fff;
    end else if (scaled < -15'sd4096) begin
      filtered <= 13'h1000;
    end else begin
      filtered <= scaled[12:0];
    end
  end

  // ================================================================
  // Valid pipeline
  // ================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid  <= 1'b0;
      filtered_valid <= 1'b0;
    end else if (clear) begin
      product_valid  <= 1'b0;
      filtered_valid <= 1'b0;
    end else begin
      product_valid  <= fill_count == 3'(FILTER_TAPS);
      filtered_valid <= product_valid;
    end
  end

endmodule
