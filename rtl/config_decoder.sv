// ------------------------------------------------------------------
// config_decoder.sv           Configuration packets and responses
// ------------------------------------------------------------------

module config_decoder (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             cfg_valid,
  output logic             cfg_ready,
  input  logic [31:0]      cfg_data,
  input  logic             cfg_last,

  output logic             rsp_valid,
  input  logic             rsp_ready,
  output logic [31:0]      rsp_data,
  output logic             rsp_last,

  output logic [3:0]       axis_valid,
  input  logic [3:0]       axis_ready,
  input  logic [3:0]       axis_response_valid,
  input  logic [3:0][31:0] axis_read_data,

  output logic             top_valid,
  input  logic             top_response_valid,
  input  logic [31:0]      top_read_data,

  output logic             register_write,
  output logic [9:0]       register_address,
  output logic [31:0]      register_write_data
);

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;
  localparam logic [3:0] TARGET_TOP = 4'd4;

  localparam logic [3:0] STATUS_UNKNOWN = 4'd1;
  localparam logic [3:0] STATUS_SHORT = 4'd2;
  localparam logic [3:0] STATUS_LONG = 4'd3;
  localparam logic [3:0] STATUS_ADDRESS = 4'd4;

  typedef enum logic [3:0] {
    HEADER,
    DECODE,
    WRITE_DATA,
    WRITE_ACCESS,
    WRITE_NEXT,
    DISCARD,
    STATUS,
    RESPONSE,
    READ_WAIT,
    READ_DATA
  } state_t;

  // Static address maps
  function automatic logic axis_mapped(input logic [12:0] address);
    return (address <= 13'h00A) || (address >= 13'h100 && address <= 13'h3FF);
  endfunction

  function automatic logic axis_writable(input logic [12:0] address);
    return (address == 13'h000) || (address >= 13'h002 && address <= 13'h008) || (address >= 13'h200 && address <= 13'h3FF);
  endfunction

  function automatic logic top_mapped(input logic [12:0] address);
    return address <= 13'h00C;
  endfunction

  function automatic logic top_writable(input logic [12:0] address);
    return (address == 13'h001) || (address >= 13'h003 && address <= 13'h009);
  endfunction

  state_t      state;
  state_t      state_next;

  logic        in_valid;
  logic [31:0] in_data;
  logic        in_last;
  logic        accept;
  logic        consume;

  logic [31:0] header;
  logic        taken_last;
  logic        taken_last_next;
  logic        word_done;
  logic        more_words;
  logic [3:0]  opcode;
  logic [3:0]  target;
  logic [12:0] first_address;
  logic [12:0] final_address;
  logic        header_unknown;
  logic        header_read;
  logic        range_mapped;

  logic [12:0] address;
  logic [7:0]  remaining;
  logic        unknown;
  logic        is_read;
  logic        is_short;
  logic        is_long;
  logic        address_error;
  logic [3:0]  status;
  logic        writable;
  logic        readable;
  logic        issue_read;
  logic [12:0] read_address;

  logic        response_valid;
  logic [31:0] response_data;

  // Header fields
  assign opcode = header[31:28];
  assign target = header[27:24];
  assign first_address = {1'b0, header[23:12]};
  assign final_address = first_address + {5'd0, header[7:0]};
  assign header_unknown = !(opcode == OPCODE_WRITE || opcode == OPCODE_READ) || target > TARGET_TOP;
  assign header_read = opcode == OPCODE_READ;
  assign range_mapped = (target == TARGET_TOP) ? (final_address <= 13'h00C) : ((final_address <= 13'h00A) || (first_address >= 13'h100 && final_address <= 13'h3FF));

  // Current word against the maps
  assign writable = (target == TARGET_TOP) ? top_writable(address) : axis_writable(address);
  assign readable = (target == TARGET_TOP) ? top_mapped(read_address) : axis_mapped(read_address);

  // Each read is issued as the word before it is accepted, or as the header
  // is accepted for the first one
  assign issue_read = rsp_ready && ((state == RESPONSE && is_read && !unknown) || (state == READ_DATA && remaining != 8'd0));
  assign read_address = (state == READ_DATA) ? address + 13'd1 : address;

  always_comb begin
    if (unknown) begin
      status = STATUS_UNKNOWN;
    end else if (is_short) begin
      status = STATUS_SHORT;
    end else if (is_long) begin
      status = STATUS_LONG;
    end else if (address_error) begin
      status = STATUS_ADDRESS;
    end else begin
      status = 4'd0;
    end
  end

  // A data word is finished when its write has been answered, or at once
  // when it was not written
  assign word_done = (state == WRITE_NEXT) || (state == WRITE_ACCESS && response_valid);

  // Next state
  always_comb begin
    state_next = state;
    consume = 1'b0;
    case (state)
      HEADER: begin
        if (in_valid) begin
          consume = 1'b1;
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (taken_last) begin
          state_next = STATUS;
        end else if (header_unknown || header_read) begin
          state_next = DISCARD;
        end else begin
          state_next = WRITE_DATA;
        end
      end
      WRITE_DATA: begin
        if (in_valid) begin
          consume = 1'b1;
          state_next = writable ? WRITE_ACCESS : WRITE_NEXT;
        end
      end
      WRITE_ACCESS, WRITE_NEXT: begin
        if (word_done) begin
          if (remaining == 8'd0) begin
            state_next = taken_last ? STATUS : DISCARD;
          end else if (taken_last) begin
            state_next = STATUS;
          end else begin
            state_next = WRITE_DATA;
          end
        end
      end
      DISCARD: begin
        if (in_valid) begin
          consume = 1'b1;
          if (in_last) begin
            state_next = STATUS;
          end
        end
      end
      STATUS: begin
        state_next = RESPONSE;
      end
      RESPONSE: begin
        if (rsp_ready) begin
          if (!issue_read) begin
            state_next = HEADER;
          end else if (readable) begin
            state_next = READ_WAIT;
          end else begin
            state_next = READ_DATA;
          end
        end
      end
      READ_WAIT: begin
        if (response_valid) begin
          state_next = READ_DATA;
        end
      end
      READ_DATA: begin
        if (!rsp_ready) begin
          state_next = READ_DATA;
        end else if (!issue_read) begin
          state_next = HEADER;
        end else if (readable) begin
          state_next = READ_WAIT;
        end else begin
          state_next = READ_DATA;
        end
      end
      default: begin
        state_next = HEADER;
      end
    endcase
  end

  // Input register. The next word of a packet is taken in while the current
  // one is still being written, but no word after cfg_last is taken until
  // the response has gone.
  assign accept = cfg_valid & cfg_ready;
  assign taken_last_next = consume ? in_last : taken_last;
  assign more_words = (state_next == HEADER) || (state_next == WRITE_DATA) || (state_next == DISCARD) ||
                      ((state_next == DECODE || state_next == WRITE_ACCESS || state_next == WRITE_NEXT) && !taken_last_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      if (accept) begin
        in_valid <= 1'b1;
      end else if (consume) begin
        in_valid <= 1'b0;
      end
      cfg_ready <= !accept && !(in_valid && !consume) && more_words;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_data <= cfg_data;
      in_last <= cfg_last;
    end
  end

  // Packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      header <= '0;
      taken_last <= 1'b0;
      address <= '0;
      remaining <= '0;
      unknown <= 1'b0;
      is_read <= 1'b0;
      is_short <= 1'b0;
      is_long <= 1'b0;
      address_error <= 1'b0;
    end else begin
      state <= state_next;
      taken_last <= taken_last_next;
      case (state)
        HEADER: begin
          if (in_valid) begin
            header <= in_data;
          end
        end
        DECODE: begin
          address <= first_address;
          remaining <= header[7:0];
          unknown <= header_unknown;
          is_read <= header_read;
          is_short <= !header_unknown && !header_read && taken_last;
          is_long <= !header_unknown && header_read && !taken_last;
          address_error <= !header_unknown && header_read && !range_mapped;
        end
        WRITE_DATA: begin
          if (in_valid && !writable) begin
            address_error <= 1'b1;
          end
        end
        WRITE_ACCESS, WRITE_NEXT: begin
          if (word_done) begin
            if (remaining == 8'd0) begin
              if (!taken_last) begin
                is_long <= 1'b1;
              end
            end else if (taken_last) begin
              is_short <= 1'b1;
            end else begin
              remaining <= remaining - 8'd1;
              address <= address + 13'd1;
            end
          end
        end
        READ_DATA: begin
          if (rsp_ready && remaining != 8'd0) begin
            remaining <= remaining - 8'd1;
            address <= address + 13'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Register requests
  assign register_address = address[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axis_valid <= '0;
      top_valid <= 1'b0;
      register_write <= 1'b0;
      register_write_data <= '0;
    end else begin
      axis_valid <= axis_valid & ~axis_ready;
      top_valid <= 1'b0;
      if ((state == WRITE_DATA && in_valid && writable) || (issue_read && readable)) begin
        if (target == TARGET_TOP) begin
          top_valid <= 1'b1;
        end else begin
          axis_valid[target[1:0]] <= 1'b1;
        end
      end
      if (state == WRITE_DATA && in_valid) begin
        register_write <= 1'b1;
        register_write_data <= in_data;
      end else if (issue_read) begin
        register_write <= 1'b0;
        register_write_data <= '0;
      end
    end
  end

  // Responses from the selected target, registered on arrival
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_data <= '0;
    end else begin
      if (target == TARGET_TOP) begin
        response_valid <= top_response_valid;
        response_data <= top_read_data;
      end else begin
        response_valid <= axis_response_valid[target[1:0]] && target < TARGET_TOP;
        response_data <= axis_read_data[target[1:0]];
      end
    end
  end

  // Response stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_data <= '0;
      rsp_last <= 1'b0;
    end else begin
      if (state == STATUS) begin
        rsp_valid <= 1'b1;
        rsp_data <= {header[31:12], status, header[7:0]};
        rsp_last <= !is_read || unknown;
      end else if (issue_read && !readable) begin
        rsp_valid <= 1'b1;
        rsp_data <= '0;
        rsp_last <= (state == READ_DATA) ? remaining == 8'd1 : remaining == 8'd0;
      end else if (state == READ_WAIT && response_valid) begin
        rsp_valid <= 1'b1;
        rsp_data <= response_data;
        rsp_last <= remaining == 8'd0;
      end else if (rsp_ready) begin
        rsp_valid <= 1'b0;
      end
    end
  end

endmodule
