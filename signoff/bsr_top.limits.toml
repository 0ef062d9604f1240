# BSR receiver chip: the specification's limits.

kind = "block"
kit = "ihp-sg13g2"
cells = 54000                      # ceiling: twice the planned 27,000 cells of the top's own logic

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
ir_drop_pct = 2.0                  # the top's share of the 3% per rail

# The chip's ports are its bond pads on TopMetal2, and the command counts
# ports under top_layer, so the rule that top signals route on Metal1 to
# Metal5 is held by the project's own check of the routed wires.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true                     # the chip is filled

[timing]
max_delay_ns = 7.8                 # longest bound on a synchronizer crossing or an asynchronous input

# Clocks, functional mode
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
name = "tx_clk"
modes = ["func"]
period_ns = 31.25
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Clock, scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# ADC, DDR on adc_clk, at the pins
[[timing.port]]
name = ["adc_data*", "adc_frame*"]
modes = ["func"]
input_ns = [1.5, 6.0]
both_edges = true
against = "pin"

# Host inbound, SDR on host_clk, at the pins
[[timing.port]]
name = ["host_rx_*"]
modes = ["func"]
input_ns = [3.0, 18.0]
against = "pin"

# Host outbound, SDR on the forwarded tx_clk: 14.0 ns setup and 3.0 ns hold at the pins
[[timing.port]]
name = ["host_tx_*"]
modes = ["func"]
output_ns = [-3.0, 14.0]
against = "pin"

[[timing.port]]
name = ["host_tx_*", "tx_clk"]
load_ff = 10000

[[goal]]
figure = "bench_sample_rate_pct"   # samples taken by each partition per clk_div4 cycle, in percent
min = 100

[[goal]]
figure = "bench_slot_rate_pct"     # combined outputs per exciter slot against 4 MS/s, in percent
min = 100

[[goal]]
figure = "die_area_um2"            # die with pad ring, at most 7 mm2 (outline added at RTL freeze)
max = 7000000
