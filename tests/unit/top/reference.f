rtl/reference_accumulator.sv
tests/unit/top/reference_tb.sv
