// ------------------------------------------------------------------
// files.f                     Beat channel unit bench sources
// ------------------------------------------------------------------

rtl/beat_conditioner.sv
rtl/crossing_fit.sv
rtl/crossing_divider.sv
rtl/crossing_detector.sv
rtl/beat_channel.sv
tests/unit/beat_channel/beat_channel_tb.sv
