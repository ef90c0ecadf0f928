// ------------------------------------------------------------------
// beat_converter_model.sv     Behavioral model of the beat converter
// ------------------------------------------------------------------

module beat_converter (
  input  logic        clk,
  output logic [59:0] sample_data,
  input  logic [4:0]  beat_p,
  input  logic [4:0]  beat_n
);

  logic [59:0] taken;
  logic [59:0] delayed;

  // sample at edge E, on the pins after edge E+2
  always @(posedge clk) begin
    taken       <= beat_stimulus_pkg::converter_input;
    delayed     <= taken;
    sample_data <= delayed;
  end

endmodule
