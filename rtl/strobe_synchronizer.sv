// ------------------------------------------------------------------
// strobe_synchronizer.sv      Strobe edge, instant and sequence
// ------------------------------------------------------------------

module strobe_synchronizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        strobe,
  input  logic [23:0] timebase,
  output logic        strobe_valid,
  output logic [31:0] strobe_instant,
  output logic [7:0]  strobe_sequence,
  output logic [7:0]  next_sequence
);

  logic synchronized;
  logic previous;
  logic rising;

  // The synchronizer and edge register reset high, so that a strobe that is
  // already high at reset release is not taken as an edge.
  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_synchronizer (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (strobe),
    .data_out (synchronized)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= 1'b1;
    end else begin
      previous <= synchronized;
    end
  end

  assign rising = synchronized & ~previous;

  // Sequence number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_valid <= 1'b0;
      next_sequence <= '0;
    end else begin
      strobe_valid <= rising;
      if (rising) begin
        next_sequence <= next_sequence + 8'd1;
      end
    end
  end

  // The timebase has moved on by two cycles since the first stage sampled the
  // edge, and the edge lies on average half a cycle before that sampling.
  always_ff @(posedge clk) begin
    if (rising) begin
      strobe_instant <= {timebase - 24'd2, 8'h80};
      strobe_sequence <= next_sequence;
    end
  end

endmodule
