rtl/synchronizer.sv
rtl/reset_synchronizer.sv
rtl/timebase.sv
rtl/strobe_synchronizer.sv
tests/unit/top/reset_tb.sv
