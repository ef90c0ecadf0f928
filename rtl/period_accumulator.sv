// ------------------------------------------------------------------
// period_accumulator.sv       Fringe count, phase and update schedule
// ------------------------------------------------------------------

module period_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        crossing_valid,
  input  logic [31:0] crossing_instant,

  input  logic        ref_valid,
  input  logic [31:0] ref_instant,
  input  logic [23:0] ref_count,
  input  logic [23:0] ref_rate,

  output logic        start,
  output logic        start_first,
  output logic [39:0] start_phase,
  output logic [31:0] start_instant,
  output logic [12:0] start_interval,
  output logic  [7:0] start_index,

  output logic        dropped,
  output logic        crossing_lost,

  output logic        timestamp_write,
  output logic  [7:0] timestamp_address,
  output logic [31:0] timestamp_data,
  output logic  [7:0] timestamp_index
);

  localparam int UPDATE_SPACING = 4;
  localparam int LOST_CYCLES    = 24;

  // ================================================================
  // Latest reference crossing
  // ================================================================

  logic [31:0] reference_instant;
  logic [23:0] reference_count;
  logic [23:0] reference_rate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_instant <= 32'd0;
      reference_count   <= 24'd0;
      reference_rate    <= 24'd0;
    end else if (ref_valid) begin
      reference_instant <= ref_instant;
      reference_count   <= ref_count;
      reference_rate    <= ref_rate;
    end
  end

  // ================================================================
  // Update schedule
  // ================================================================

  logic [2:0]  since_slot;
  logic        held;
  logic        release_delayed1;
  logic        release_delayed2;
  logic        has_previous;
  logic [31:0] previous_instant;

  logic        crossing;
  logic        slot_free;
  logic        release_held;
  logic        immediate;
  logic        to_hold;
  logic        accepted;

  assign crossing     = crossing_valid & ~clear;
  assign slot_free    = (since_slot == 3'(UPDATE_SPACING));
  assign release_held = held & slot_free;
  assign immediate    = crossing & ~held & slot_free;
  assign to_hold      = crossing & ~immediate & (~held | release_held);
  assign accepted     = immediate | to_hold;
  assign dropped      = crossing & held & ~release_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_slot       <= 3'(UPDATE_SPACING);
      held             <= 1'b0;
      release_delayed1 <= 1'b0;
      release_delayed2 <= 1'b0;
      has_previous     <= 1'b0;
    end else if (clear) begin
      since_slot       <= 3'(UPDATE_SPACING);
      held             <= 1'b0;
      release_delayed1 <= 1'b0;
      release_delayed2 <= 1'b0;
      has_previous     <= 1'b0;
    end else begin
      if (immediate || release_held) begin
        since_slot <= 3'd1;
      end else if (!slot_free) begin
        since_slot <= since_slot + 3'd1;
      end
      held             <= to_hold | (held & ~release_held);
      release_delayed1 <= release_held;
      release_delayed2 <= release_delayed1;
      if (accepted) begin
        has_previous <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_instant <= 32'd0;
    end else if (accepted) begin
      previous_instant <= crossing_instant;
    end
  end

  // ================================================================
  // Stage 1: fringe count, reference interval, crossing interval
  // ================================================================

  // Count of crossings including the next one
  logic [23:0] fringe_next;

  logic        stage1_valid;
  logic        stage1_immediate;
  logic        stage1_hold;
  logic        stage1_first;
  logic [23:0] stage1_fringes;
  logic signed [14:0] stage1_reference_interval;
  logic [23:0] stage1_rate;
  logic [12:0] stage1_interval;
  logic [31:0] stage1_instant;

  logic signed [31:0] reference_interval;
  logic signed [14:0] reference_interval_saturated;
  logic signed [31:0] crossing_interval;
  logic        [12:0] crossing_interval_saturated;

  assign reference_interval = $signed(crossing_instant - reference_instant);
  assign crossing_interval  = $signed(crossing_instant - previous_instant);

  always_comb begin
    if (reference_interval > 32'sd16383) begin
      reference_interval_saturated = 15'sd16383;
    end else if (reference_interval < -32'sd16384) begin
      reference_interval_saturated = -15'sd16384;
    end else begin
      reference_interval_saturated = reference_interval[14:0];
    end
  end

  always_comb begin
    if (crossing_interval < 32'sd0) begin
      crossing_interval_saturated = 13'd0;
    end else if (crossing_interval > 32'sd8191) begin
      crossing_interval_saturated = 13'd8191;
    end else begin
      crossing_interval_saturated = crossing_interval[12:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fringe_next      <= 24'd1;
      stage1_valid     <= 1'b0;
      stage1_immediate <= 1'b0;
      stage1_hold      <= 1'b0;
    end else if (clear) begin
      fringe_next      <= 24'd1;
      stage1_valid     <= 1'b0;
      stage1_immediate <= 1'b0;
      stage1_hold      <= 1'b0;
    end else begin
      if (crossing) begin
        fringe_next <= fringe_next + 24'd1;
      end
      stage1_valid     <= accepted;
      stage1_immediate <= immediate;
      stage1_hold      <= to_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      stage1_first              <= ~has_previous;
      stage1_fringes            <= fringe_next - reference_count;
      stage1_reference_interval <= reference_interval_saturated;
      stage1_rate               <= reference_rate;
      stage1_interval           <= crossing_interval_saturated;
      stage1_instant            <= crossing_instant;
    end
  end

  // ================================================================
  // Stage 2: phase against the reference, gain index
  // ================================================================

  logic        stage2_immediate;
  logic        stage2_hold;
  logic        stage2_first;
  logic [39:0] stage2_phase;
  logic [31:0] stage2_instant;
  logic [12:0] stage2_interval;
  logic  [7:0] stage2_index;

  logic signed [39:0] reference_product;
  logic        [55:0] phase_wide;
  logic signed [13:0] index_offset;
  logic         [7:0] index;

  // The reference phase is rounded down, so its 16 dropped product bits
  // go in as a carry into the subtraction.
  assign reference_product = stage1_reference_interval * $signed({1'b0, stage1_rate});
  assign phase_wide        = {stage1_fringes, 32'd0} + 56'h00FFFF - 56'(reference_product);

  assign index_offset = $signed({1'b0, stage1_interval}) - 14'sd1024;

  always_comb begin
    if (index_offset < 14'sd0) begin
      index = 8'd0;
    end else if (index_offset > 14'sd4095) begin
      index = 8'd255;
    end else begin
      index = index_offset[11:4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_immediate <= 1'b0;
      stage2_hold      <= 1'b0;
    end else if (clear) begin
      stage2_immediate <= 1'b0;
      stage2_hold      <= 1'b0;
    end else begin
      stage2_immediate <= stage1_immediate;
      stage2_hold      <= stage1_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_first    <= stage1_first;
      stage2_phase    <= phase_wide[55:16];
      stage2_instant  <= stage1_instant;
      stage2_interval <= stage1_interval;
      stage2_index    <= index;
    end
  end

  // ================================================================
  // Holding register and update start
  // ================================================================

  logic        held_first;
  logic [39:0] held_phase;
  logic [31:0] held_instant;
  logic [12:0] held_interval;
  logic  [7:0] held_index;

  always_ff @(posedge clk) begin
    if (stage2_hold) begin
      held_first    <= stage2_first;
      held_phase    <= stage2_phase;
      held_instant  <= stage2_instant;
      held_interval <= stage2_interval;
      held_index    <= stage2_index;
    end
  end

  assign start          = stage2_immediate | release_delayed2;
  assign start_first    = release_delayed2 ? held_first    : stage2_first;
  assign start_phase    = release_delayed2 ? held_phase    : stage2_phase;
  assign start_instant  = release_delayed2 ? held_instant  : stage2_instant;
  assign start_interval = release_delayed2 ? held_interval : stage2_interval;
  assign start_index    = release_delayed2 ? held_index    : stage2_index;

  // ================================================================
  // Crossing watchdog
  // ================================================================

  // The count starts at the first crossing after a reset, because the
  // detector needs more than 24 samples to arm at the lowest beat.
  logic [4:0] since_crossing;
  logic       watching;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_crossing <= 5'd0;
      watching       <= 1'b0;
      crossing_lost  <= 1'b0;
    end else if (clear) begin
      since_crossing <= 5'd0;
      watching       <= 1'b0;
      crossing_lost  <= 1'b0;
    end else begin
      crossing_lost <= 1'b0;
      if (crossing) begin
        since_crossing <= 5'd0;
        watching       <= 1'b1;
      end else if (watching) begin
        if (since_crossing == 5'(LOST_CYCLES - 1)) begin
          crossing_lost <= 1'b1;
          watching      <= 1'b0;
        end
        since_crossing <= since_crossing + 5'd1;
      end
    end
  end

  // ================================================================
  // Timestamp buffer write
  // ================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp_write <= 1'b0;
      timestamp_index <= 8'd0;
    end else if (clear) begin
      timestamp_write <= 1'b0;
      timestamp_index <= 8'd0;
    end else begin
      timestamp_write <= stage1_valid;
      if (stage1_valid) begin
        timestamp_index <= timestamp_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      timestamp_address <= timestamp_index;
      timestamp_data    <= stage1_instant;
    end
  end

endmodule
