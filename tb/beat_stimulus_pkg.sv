// ------------------------------------------------------------------
// beat_stimulus_pkg.sv        Converter input shared with the bench
// ------------------------------------------------------------------

package beat_stimulus_pkg;

  // Five 12-bit samples for the coming sampling edge: [11:0] reference,
  // then axes 0 to 3.  The bench writes it between edges.
  logic [59:0] converter_input = '0;

endpackage
