// ------------------------------------------------------------------
// timebase.sv                 48-bit cycle count
// ------------------------------------------------------------------

module timebase (
  input  logic        clk,
  input  logic        rst_n,
  output logic [47:0] count
);

  logic low_wraps;

  // The high half steps on a carry registered one cycle ahead, so that no
  // path runs through all 48 bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      low_wraps <= 1'b0;
    end else begin
      count[23:0] <= count[23:0] + 24'd1;
      low_wraps <= count[23:0] == 24'hFF_FFFE;
      if (low_wraps) begin
        count[47:24] <= count[47:24] + 24'd1;
      end
    end
  end

endmodule
