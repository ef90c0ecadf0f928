# ------------------------------------------------------------------
# phase_meter.limits.toml     Top-level limits from the specification
# ------------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"
cells = 26000                      # twice the top's own estimate of 13,000

# Clock, by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5                    # 133.33 MHz sample clock
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

# Port budgets, by mode; the position bus comes first because the first match binds
[[timing.port]]
name = "pos_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[limits]
ir_drop_pct = 1.5                  # the top's share of 3% per digital rail

[[goal]]
figure = "bench_latency_cycles"    # converter sample to position word at the port
max = 32

[[goal]]
figure = "bench_strobe_mhz"        # strobes served in full by the workload
min = 20

# Outline, fixed at RTL freeze: the die that 56% utilization gives,
# a 1.6:1 rectangle to within one row
[[goal]]
figure = "die_area_um2"            # 3,738.24 x 2,339.82 um
max = 8747000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.592
max = 1.608
