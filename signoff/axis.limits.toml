# ------------------------------------------------------------------
# axis.limits.toml            Partition limits from the specification
# ------------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # twice the partition estimate of 17,000

# Clock, by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[limits]
ir_drop_pct = 1.5                  # the partition's share of 3% per digital rail

# Outline, fixed at RTL freeze: the die that 56% utilization gives
[[goal]]
figure = "die_area_um2"            # 867.84 x 1,186.92 um
max = 1031000
