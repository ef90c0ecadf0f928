// ------------------------------------------------------------------
// axis_registers.sv           Axis registers, tables and soft reset
// ------------------------------------------------------------------

module axis_registers #(
  parameter logic [3:0][11:0] COEFFICIENT_RESET = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             request_valid,
  input  logic             request_write,
  input  logic       [9:0] request_address,
  input  logic      [31:0] request_data,
  output logic             ready,
  output logic             response_valid,
  output logic      [31:0] response_data,

  output logic             run,
  output logic             clear,
  output logic      [11:0] offset,
  output logic      [10:0] hysteresis,
  output logic [3:0][11:0] coefficient,

  input  logic             ref_lost,
  input  logic             crossing_lost,
  input  logic             innovation_large,
  input  logic             update_done,
  input  logic             dropped,
  input  logic       [7:0] timestamp_index,
  output logic             settled,
  output logic             lost,

  input  logic             filter_read,
  input  logic       [7:0] filter_address,
  output logic             gain_enable,
  output logic             gain_write,
  output logic       [7:0] gain_address,
  output logic      [47:0] gain_write_data,
  input  logic      [47:0] gain_read_data,

  output logic             timestamp_read,
  output logic       [7:0] timestamp_address,
  input  logic      [31:0] timestamp_read_data
);

  localparam logic [9:0] ADDRESS_CONTROL         = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS          = 10'h001;
  localparam logic [9:0] ADDRESS_OFFSET          = 10'h002;
  localparam logic [9:0] ADDRESS_HYSTERESIS      = 10'h003;
  localparam logic [9:0] ADDRESS_COEFFICIENT_0   = 10'h004;
  localparam logic [9:0] ADDRESS_COEFFICIENT_1   = 10'h005;
  localparam logic [9:0] ADDRESS_COEFFICIENT_2   = 10'h006;
  localparam logic [9:0] ADDRESS_COEFFICIENT_3   = 10'h007;
  localparam logic [9:0] ADDRESS_SETTLE_COUNT    = 10'h008;
  localparam logic [9:0] ADDRESS_DROPPED         = 10'h009;
  localparam logic [9:0] ADDRESS_TIMESTAMP_INDEX = 10'h00A;

  localparam logic [10:0] HYSTERESIS_RESET   = 11'd64;
  localparam logic [15:0] SETTLE_COUNT_RESET = 16'd64;

  logic        bank_clk;
  logic        ready_seen;
  logic [15:0] settle_count;
  logic [15:0] update_count;
  logic [15:0] dropped_count;
  logic        lost_crossing;
  logic        lost_fringe;
  logic        lost_reference;
  logic [23:0] k1_hold;

  logic request;
  logic is_timestamp;
  logic is_gain;
  logic bank_write;

  assign request      = request_valid & ready_seen;
  assign is_timestamp = (request_address[9:8] == 2'b01);
  assign is_gain      = request_address[9];
  assign bank_write   = request & request_write & ~is_timestamp;

  // ================================================================
  // Request handshake
  // ================================================================

  // A request counts only if ready was high at the pin when it was
  // sampled, so a valid held through the end of the reset is taken once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      ready      <= 1'b1;
      ready_seen <= ready;
    end
  end

  // ================================================================
  // Configuration registers
  // ================================================================

  // The bank clock also runs until the first edge after the reset. A
  // simulator that starts with the reset already low sees no reset edge,
  // and these registers take their reset values only at a clock edge.
  logic bank_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_open <= 1'b0;
    end else begin
      bank_open <= 1'b1;
    end
  end

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_write | ~bank_open),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      run          <= 1'b0;
      offset       <= 12'd0;
      hysteresis   <= HYSTERESIS_RESET;
      coefficient  <= COEFFICIENT_RESET;
      settle_count <= SETTLE_COUNT_RESET;
      k1_hold      <= 24'd0;
    end else if (bank_write) begin
      if (is_gain) begin
        if (!request_address[0]) begin
          k1_hold <= request_data[23:0];
        end
      end else begin
        case (request_address)
          ADDRESS_CONTROL:       run            <= request_data[0];
          ADDRESS_OFFSET:        offset         <= request_data[11:0];
          ADDRESS_HYSTERESIS:    hysteresis     <= request_data[10:0];
          ADDRESS_COEFFICIENT_0: coefficient[0] <= request_data[11:0];
          ADDRESS_COEFFICIENT_1: coefficient[1] <= request_data[11:0];
          ADDRESS_COEFFICIENT_2: coefficient[2] <= request_data[11:0];
          ADDRESS_COEFFICIENT_3: coefficient[3] <= request_data[11:0];
          ADDRESS_SETTLE_COUNT:  settle_count   <= request_data[15:0];
          default: ;
        endcase
      end
    end
  end

  assign clear = ~run;

  // ================================================================
  // Status
  // ================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_count   <= 16'd0;
      dropped_count  <= 16'd0;
      lost_crossing  <= 1'b0;
      lost_fringe    <= 1'b0;
      lost_reference <= 1'b0;
    end else if (clear) begin
      update_count   <= 16'd0;
      dropped_count  <= 16'd0;
      lost_crossing  <= 1'b0;
      lost_fringe    <= 1'b0;
      lost_reference <= 1'b0;
    end else begin
      if (update_done && update_count != 16'hFFFF) begin
        update_count <= update_count + 16'd1;
      end
      if (dropped && dropped_count != 16'hFFFF) begin
        dropped_count <= dropped_count + 16'd1;
      end
      if (crossing_lost) begin
        lost_crossing <= 1'b1;
      end
      if (innovation_large) begin
        lost_fringe <= 1'b1;
      end
      if (ref_lost) begin
        lost_reference <= 1'b1;
      end
    end
  end

  assign settled = (update_count != 16'd0) && (update_count >= settle_count);
  assign lost    = lost_crossing | lost_fringe | lost_reference;

  // ================================================================
  // Table access
  // ================================================================

  // Gain access waits for a cycle without a filter read. Timestamp reads
  // pass a register stage on each side of the buffer.
  logic        gain_pending;
  logic        gain_pending_write;
  logic [7:0]  gain_pending_entry;
  logic [47:0] gain_pending_data;
  logic        gain_pending_high;
  logic        gain_access;
  logic        gain_read_sent;
  logic        gain_read_returned;
  logic        gain_read_high;
  logic        gain_read_high_returned;

  logic        timestamp_stage1;
  logic        timestamp_stage2;
  logic        timestamp_stage3;
  logic        timestamp_stage4;
  logic        timestamp_stage5;
  logic [31:0] timestamp_captured;

  assign gain_access      = gain_pending & ~filter_read;
  assign gain_enable     = filter_read | gain_access;
  assign gain_write      = ~filter_read & gain_pending_write;
  assign gain_address    = filter_read ? filter_address : gain_pending_entry;
  assign gain_write_data = gain_pending_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_pending            <= 1'b0;
      gain_pending_write      <= 1'b0;
      gain_read_sent        <= 1'b0;
      gain_read_returned      <= 1'b0;
      timestamp_stage1        <= 1'b0;
      timestamp_stage2        <= 1'b0;
      timestamp_stage3        <= 1'b0;
      timestamp_stage4        <= 1'b0;
      timestamp_stage5        <= 1'b0;
    end else begin
      if (request && is_gain && (!request_write || request_address[0])) begin
        gain_pending       <= 1'b1;
        gain_pending_write <= request_write;
      end else if (gain_access) begin
        gain_pending       <= 1'b0;
        gain_pending_write <= 1'b0;
      end
      gain_read_sent   <= gain_access & ~gain_pending_write;
      gain_read_returned <= gain_read_sent;
      timestamp_stage1   <= request & is_timestamp & ~request_write;
      timestamp_stage2   <= timestamp_stage1;
      timestamp_stage3   <= timestamp_stage2;
      timestamp_stage4   <= timestamp_stage3;
      timestamp_stage5   <= timestamp_stage4;
    end
  end

  always_ff @(posedge clk) begin
    if (request && is_gain) begin
      gain_pending_entry <= request_address[8:1];
      gain_pending_data  <= {request_data[23:0], k1_hold};
      gain_pending_high  <= request_address[0];
    end
    if (gain_access) begin
      gain_read_high <= gain_pending_high;
    end
    gain_read_high_returned <= gain_read_high;
    if (timestamp_stage4) begin
      timestamp_captured <= timestamp_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (request && is_timestamp) begin
      timestamp_address <= request_address[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp_read <= 1'b0;
    end else begin
      timestamp_read <= request & is_timestamp & ~request_write;
    end
  end

  // ================================================================
  // Responses
  // ================================================================

  logic        response_now;
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (!request_write) begin
      case (request_address)
        ADDRESS_CONTROL:         read_value = {31'd0, run};
        ADDRESS_STATUS:          read_value = {27'd0, lost_reference, lost_fringe, lost_crossing, settled, run};
        ADDRESS_OFFSET:          read_value = {20'd0, offset};
        ADDRESS_HYSTERESIS:      read_value = {21'd0, hysteresis};
        ADDRESS_COEFFICIENT_0:   read_value = {20'd0, coefficient[0]};
        ADDRESS_COEFFICIENT_1:   read_value = {20'd0, coefficient[1]};
        ADDRESS_COEFFICIENT_2:   read_value = {20'd0, coefficient[2]};
        ADDRESS_COEFFICIENT_3:   read_value = {20'd0, coefficient[3]};
        ADDRESS_SETTLE_COUNT:    read_value = {16'd0, settle_count};
        ADDRESS_DROPPED:         read_value = {16'd0, dropped_count};
        ADDRESS_TIMESTAMP_INDEX: read_value = {24'd0, timestamp_index};
        default:                 read_value = 32'd0;
      endcase
    end
  end

  // Plain registers, K1 writes and timestamp writes answer at once.
  assign response_now = request & ~is_timestamp & ~(is_gain & (~request_write | request_address[0]))
                      | request & is_timestamp & request_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_data  <= 32'd0;
    end else begin
      response_valid <= response_now
                      | (gain_access & gain_pending_write)
                      | gain_read_returned
                      | timestamp_stage5;
      if (response_now) begin
        response_data <= read_value;
      end else if (gain_access && gain_pending_write) begin
        response_data <= 32'd0;
      end else if (gain_read_returned) begin
        response_data <= gain_read_high_returned ? {8'd0, gain_read_data[47:24]}
                                                 : {8'd0, gain_read_data[23:0]};
      end else if (timestamp_stage5) begin
        response_data <= timestamp_captured;
      end
    end
  end

endmodule
