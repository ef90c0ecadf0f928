// ------------------------------------------------------------------
// top_registers.sv            Top register bank
// ------------------------------------------------------------------

module top_registers #(
  parameter int FIT_WINDOW = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             request_valid,
  input  logic             request_write,
  input  logic [3:0]       request_address,
  input  logic [31:0]      request_write_data,
  output logic             response_valid,
  output logic [31:0]      response_read_data,

  input  logic [47:0]      timebase,
  input  logic [9:0]       capture_words,
  input  logic             group_dropped,
  input  logic             reference_lost,
  input  logic [7:0]       strobe_sequence,

  output logic [11:0]      reference_offset,
  output logic [10:0]      reference_hysteresis,
  output logic [3:0][11:0] reference_coefficient
);

  localparam logic [31:0] DESIGN_CODE = 32'h504D_0000;

  localparam logic [3:0] IDENTIFICATION = 4'h0;
  localparam logic [3:0] CAPTURE_STATUS = 4'h1;
  localparam logic [3:0] DROPPED_GROUPS = 4'h2;
  localparam logic [3:0] REFERENCE_STATUS = 4'h3;
  localparam logic [3:0] OFFSET = 4'h4;
  localparam logic [3:0] HYSTERESIS = 4'h5;
  localparam logic [3:0] COEFFICIENT_0 = 4'h6;
  localparam logic [3:0] COEFFICIENT_1 = 4'h7;
  localparam logic [3:0] COEFFICIENT_2 = 4'h8;
  localparam logic [3:0] COEFFICIENT_3 = 4'h9;
  localparam logic [3:0] TIMEBASE_LOW = 4'hA;
  localparam logic [3:0] TIMEBASE_HIGH = 4'hB;
  localparam logic [3:0] STROBE_SEQUENCE = 4'hC;

  localparam logic [10:0] HYSTERESIS_RESET = 11'd64;
  // Band-pass taps after the hardware reset, the same as the partitions'
  localparam logic [3:0][11:0] COEFFICIENT_RESET = {12'sd684, 12'sd312, -12'sd266, -12'sd388};

  logic        write;
  logic        read;
  logic        overflow;
  logic [15:0] dropped_count;
  logic        lost_since_cleared;
  logic [15:0] timebase_high;
  logic        clear_overflow;
  logic        clear_lost;
  logic [31:0] read_value;
  logic [1:0]  coefficient_index;

  assign write = request_valid & request_write;
  assign read = request_valid & ~request_write;
  assign clear_overflow = write && request_address == CAPTURE_STATUS && request_write_data[16];
  assign clear_lost = write && request_address == REFERENCE_STATUS && request_write_data[1];
  assign coefficient_index = 2'(request_address - COEFFICIENT_0);

  // Sticky flags and counts; an event in the cycle of a clear is kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      dropped_count <= '0;
      lost_since_cleared <= 1'b0;
    end else begin
      overflow <= group_dropped || (overflow && !clear_overflow);
      if (clear_overflow) begin
        dropped_count <= {15'd0, group_dropped};
      end else if (group_dropped && dropped_count != 16'hFFFF) begin
        dropped_count <= dropped_count + 16'd1;
      end
      lost_since_cleared <= reference_lost || (lost_since_cleared && !clear_lost);
    end
  end

  // Reference channel settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_offset <= '0;
      reference_hysteresis <= HYSTERESIS_RESET;
      reference_coefficient <= COEFFICIENT_RESET;
    end else if (write) begin
      if (request_address == OFFSET) begin
        reference_offset <= request_write_data[11:0];
      end
      if (request_address == HYSTERESIS) begin
        reference_hysteresis <= request_write_data[10:0];
      end
      if (request_address >= COEFFICIENT_0 && request_address <= COEFFICIENT_3) begin
        reference_coefficient[coefficient_index] <= request_write_data[11:0];
      end
    end
  end

  // Timebase high bits, latched by a read of the low bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timebase_high <= '0;
    end else if (read && request_address == TIMEBASE_LOW) begin
      timebase_high <= timebase[47:32];
    end
  end

  // Read
  always_comb begin
    read_value = '0;
    case (request_address)
      IDENTIFICATION: read_value = DESIGN_CODE | 32'(FIT_WINDOW);
      CAPTURE_STATUS: read_value = {15'd0, overflow, 6'd0, capture_words};
      DROPPED_GROUPS: read_value = {16'd0, dropped_count};
      REFERENCE_STATUS: read_value = {30'd0, lost_since_cleared, reference_lost};
      OFFSET: read_value = {20'd0, reference_offset};
      HYSTERESIS: read_value = {21'd0, reference_hysteresis};
      COEFFICIENT_0, COEFFICIENT_1, COEFFICIENT_2, COEFFICIENT_3: read_value = {20'd0, reference_coefficient[coefficient_index]};
      TIMEBASE_LOW: read_value = timebase[31:0];
      TIMEBASE_HIGH: read_value = {16'd0, timebase_high};
      STROBE_SEQUENCE: read_value = {24'd0, strobe_sequence};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_read_data <= '0;
    end else begin
      response_valid <= request_valid;
      response_read_data <= read ? read_value : 32'd0;
    end
  end

endmodule
