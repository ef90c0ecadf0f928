// ------------------------------------------------------------------
// reset_synchronizer.sv       Reset release and distribution
// ------------------------------------------------------------------

module reset_synchronizer #(
  parameter int PARTITIONS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  output logic                  reset_n,
  output logic [PARTITIONS-1:0] partition_reset_n,
  output logic                  strobe_reset_n
);

  logic                  synchronized_n;
  logic [PARTITIONS-1:0] partition_register_n;
  logic                  strobe_register_n;

  // Release
  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_synchronizer (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (1'b1),
    .data_out (synchronized_n)
  );

  // Distribution registers, one per partition and one for the strobe
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      partition_register_n <= '0;
      strobe_register_n <= 1'b0;
    end else begin
      partition_register_n <= {PARTITIONS{synchronized_n}};
      strobe_register_n <= synchronized_n;
    end
  end

  // In test mode every flip-flop takes its reset straight from the pin.
  // test_mode is held for the whole of a mode, so a plain select serves,
  // and in functional mode the raw reset then reaches the synchronizer
  // alone.
  assign reset_n           = test_mode ? rst_n : synchronized_n;
  assign partition_reset_n = test_mode ? {PARTITIONS{rst_n}} : partition_register_n;
  assign strobe_reset_n    = test_mode ? rst_n : strobe_register_n;

endmodule
