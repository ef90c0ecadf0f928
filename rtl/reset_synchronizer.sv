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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_register_n <= '0;
      strobe_register_n <= 1'b0;
    end else begin
      partition_register_n <= {PARTITIONS{synchronized_n}};
      strobe_register_n <= synchronized_n;
    end
  end

  // In test mode every flip-flop takes its reset straight from the pin. The
  // select is an AND-OR, not a multiplexer, so that a change of test_mode
  // while rst_n is high cannot glitch the resets. Both forms agree because
  // rst_n also clears every register here.
  assign reset_n = rst_n & (test_mode | synchronized_n);
  assign partition_reset_n = {PARTITIONS{rst_n}} & ({PARTITIONS{test_mode}} | partition_register_n);
  assign strobe_reset_n = rst_n & (test_mode | strobe_register_n);

endmodule
