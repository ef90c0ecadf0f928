rtl/config_decoder.sv
rtl/top_registers.sv
tests/unit/top/decoder_tb.sv
