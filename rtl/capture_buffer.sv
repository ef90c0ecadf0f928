// ------------------------------------------------------------------
// capture_buffer.sv           Position word FIFO and bus
// ------------------------------------------------------------------

module capture_buffer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             group_valid,
  input  logic [3:0][63:0] group_data,

  output logic             pos_valid,
  input  logic             pos_ready,
  output logic [63:0]      pos_data,
  output logic             pos_last,

  output logic [9:0]       fifo_words,
  output logic             group_dropped
);

  localparam int GROUP_WORDS = 4;
  localparam int QUEUE_DEPTH = 4;
  localparam int OVERFLOW_BIT = 9;
  localparam int AXIS_LOW = 14;
  localparam int AXIS_HIGH = 15;
  localparam logic [9:0] ADMIT_LIMIT = 10'd508;

  // ----------------------------------------------------------------
  // State
  // ----------------------------------------------------------------
  logic [63:0] hold_data [GROUP_WORDS];
  logic        hold_full;
  logic [1:0]  hold_index;
  logic        overflow_pending;

  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic [9:0]  fifo_count;

  logic [1:0]  read_stage_valid;
  logic [1:0]  read_stage_bank;
  logic [63:0] bank_read_data [2];

  logic [63:0] queue_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] queue_last;
  logic [1:0]  push_index;

  // ----------------------------------------------------------------
  // Scheduling
  // ----------------------------------------------------------------
  logic [2:0]  pipeline_words;
  logic        credit;
  logic        read;
  logic        read_bank;
  logic        bypass;
  logic [2:0]  words_left;
  logic [1:0]  write_count;
  logic [2:0]  advance;
  logic        hold_free;
  logic [9:0]  fifo_count_next;
  logic        admit;
  logic        drop;

  // Every decision below rests on registered state alone, so that pos_ready
  // and the partitions' word_valid, which arrive late, reach only the final
  // enables.
  assign credit = pipeline_words < 3'(QUEUE_DEPTH);
  assign read = (fifo_count != 10'd0) && credit;
  assign read_bank = read_pointer[0];
  assign bypass = hold_full && fifo_count == 10'd0 && read_stage_valid == 2'b00 && credit;
  assign words_left = 3'(GROUP_WORDS) - 3'(hold_index);

  // Reads take priority. A write goes to the bank that is not read, and two
  // go at once when neither bank is read.
  always_comb begin
    if (!hold_full || bypass) begin
      write_count = 2'd0;
    end else if (!read) begin
      write_count = (words_left >= 3'd2) ? 2'd2 : 2'd1;
    end else if (write_pointer[0] != read_bank) begin
      write_count = 2'd1;
    end else begin
      write_count = 2'd0;
    end
  end

  assign advance = bypass ? 3'd1 : 3'(write_count);
  assign hold_free = !hold_full || (3'(hold_index) + advance == 3'(GROUP_WORDS));
  assign fifo_count_next = fifo_count + 10'(write_count) - 10'(read);

  // A group is taken only when all four words fit
  assign admit = group_valid && hold_free && fifo_count_next <= ADMIT_LIMIT;
  assign drop = group_valid && !admit;

  // ----------------------------------------------------------------
  // Holding registers
  // ----------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
      hold_index <= '0;
      overflow_pending <= 1'b0;
      group_dropped <= 1'b0;
    end else begin
      group_dropped <= drop;
      if (admit) begin
        hold_full <= 1'b1;
        hold_index <= '0;
        overflow_pending <= 1'b0;
      end else begin
        if (hold_free) begin
          hold_full <= 1'b0;
        end
        hold_index <= hold_index + advance[1:0];
        if (drop) begin
          overflow_pending <= 1'b1;
        end
      end
    end
  end

  // The partitions leave the axis and overflow fields at 0
  always_ff @(posedge clk) begin
    if (admit) begin
      for (int k = 0; k < GROUP_WORDS; k++) begin
        hold_data[k] <= group_data[k];
        hold_data[k][AXIS_HIGH:AXIS_LOW] <= 2'(k);
        hold_data[k][OVERFLOW_BIT] <= overflow_pending;
      end
    end
  end

  // ----------------------------------------------------------------
  // Banks: even entries in bank 0, odd entries in bank 1
  // ----------------------------------------------------------------
  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [9:0]  second_pointer;
  logic [7:0]  bank_address [2];
  logic [63:0] bank_write_data [2];

  assign second_pointer = write_pointer + 10'd1;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = read && read_bank == 1'(b);
      if (write_pointer[0] == 1'(b)) begin
        bank_write[b] = write_count != 2'd0;
        bank_write_data[b] = hold_data[hold_index];
      end else begin
        bank_write[b] = write_count == 2'd2;
        bank_write_data[b] = hold_data[hold_index + 2'd1];
      end
      if (bank_read[b]) begin
        bank_address[b] = read_pointer[8:1];
      end else if (write_pointer[0] == 1'(b)) begin
        bank_address[b] = write_pointer[8:1];
      end else begin
        bank_address[b] = second_pointer[8:1];
      end
    end
  end

  capture_ram u_capture_ram0 (
    .clk        (clk),
    .enable     (bank_read[0] | bank_write[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  capture_ram u_capture_ram1 (
    .clk        (clk),
    .enable     (bank_read[1] | bank_write[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      read_stage_valid <= '0;
      read_stage_bank <= '0;
    end else begin
      write_pointer <= write_pointer + 10'(write_count);
      read_pointer <= read_pointer + 10'(read);
      fifo_count <= fifo_count_next;
      read_stage_valid <= {read_stage_valid[0], read};
      read_stage_bank <= {read_stage_bank[0], read_bank};
    end
  end

  assign fifo_words = fifo_count;

  // ----------------------------------------------------------------
  // Output queue; entry 0 drives the bus
  // ----------------------------------------------------------------
  logic                   pop;
  logic                   push;
  logic [63:0]            push_data;
  logic                   push_last;
  logic [63:0]            stay_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] stay_valid;
  logic [QUEUE_DEPTH-1:0] stay_last;
  logic [63:0]            shift_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] shift_valid;
  logic [QUEUE_DEPTH-1:0] shift_last;
  logic [QUEUE_DEPTH-1:0] behind_valid;
  logic [QUEUE_DEPTH-1:0] stay_insert;
  logic [QUEUE_DEPTH-1:0] shift_insert;

  assign pop = queue_valid[0] & pos_ready;
  assign push = bypass | read_stage_valid[1];
  assign push_data = read_stage_valid[1] ? bank_read_data[read_stage_bank[1]] : hold_data[hold_index];
  assign push_last = push_index == 2'd3;

  // Both next states are formed from registered state, and pos_ready picks
  // one of them at the flip-flops, because it arrives late in the cycle.
  assign behind_valid = {1'b0, queue_valid[QUEUE_DEPTH-1:1]};
  assign stay_insert = {QUEUE_DEPTH{push}} & ~queue_valid & {queue_valid[QUEUE_DEPTH-2:0], 1'b1};
  assign shift_insert = {QUEUE_DEPTH{push}} & ~behind_valid & {behind_valid[QUEUE_DEPTH-2:0], 1'b1};
  assign stay_valid = queue_valid | stay_insert;
  assign shift_valid = behind_valid | shift_insert;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      stay_data[i] = stay_insert[i] ? push_data : queue_data[i];
      stay_last[i] = stay_insert[i] ? push_last : queue_last[i];
      if (shift_insert[i]) begin
        shift_data[i] = push_data;
        shift_last[i] = push_last;
      end else if (i < QUEUE_DEPTH - 1) begin
        shift_data[i] = queue_data[(i + 1) % QUEUE_DEPTH];
        shift_last[i] = queue_last[(i + 1) % QUEUE_DEPTH];
      end else begin
        shift_data[i] = queue_data[i];
        shift_last[i] = queue_last[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_last <= '0;
      push_index <= '0;
      pipeline_words <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_data[i] <= '0;
      end
    end else begin
      if (push) begin
        push_index <= push_index + 2'd1;
      end
      pipeline_words <= pipeline_words + 3'(read | bypass) - 3'(pop);
      if (pop) begin
        queue_valid <= shift_valid;
        queue_last <= shift_last;
        queue_data <= shift_data;
      end else begin
        queue_valid <= stay_valid;
        queue_last <= stay_last;
        queue_data <= stay_data;
      end
    end
  end

  assign pos_valid = queue_valid[0];
  assign pos_data = queue_data[0];
  assign pos_last = queue_last[0];

endmodule
