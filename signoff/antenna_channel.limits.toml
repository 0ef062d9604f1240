# Antenna channel partition: the specification's limits.
# Port budgets of the partition follow the top's floorplan and stand in the project's own configuration.

kind = "block"
kit = "ihp-sg13g2"
cells = 44000                      # ceiling: twice the planned 22,000 cells

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 31.25
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[goal]]
figure = "die_area_um2"            # outline at 64% of the cell and SRAM area at RTL freeze: (414,823 + 249,079) / 0.64
max = 1037347
