# Spirula-SBP sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
# planned at twice the requirements' estimate of 32,000 cells, since synthesis settings alone move the
# count by half; the size check allows 1.5 times this, 96,000 synthesised cells
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
# 2% per rail at 1.25 times the peak power of the sustained workload
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# filled chip
[decks]
density = true

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist", "bscan"]
period_ns = 8.680
uncertainty_ns = [0.05, 0.26]

# scan shift and scan capture at 25 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# sounding clock and its divider output, a quarter of clk
[[timing.clock]]
name = ["sd_clk*"]
modes = ["func", "mbist", "bscan"]
period_ns = 34.722
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["sd_clk*"]
modes = ["shift", "capture"]
period_ns = 160.0
uncertainty_ns = [0.05, 0.26]
optional = true

[[timing.clock]]
name = ["sb_clk"]
modes = ["func", "mbist", "shift", "bscan", "capture"]
period_ns = 34.722
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist", "shift", "bscan", "capture"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

# sample bus, against its forwarded clock
[[timing.port]]
name = ["sb_valid", "sb_data*"]
modes = ["func", "mbist"]
input_ns = [0.0, 15.6]
driver = "sg13g2_buf_4"
against = "pin"

# sounding bus, against sd_clk at its pin
[[timing.port]]
name = ["sd_valid", "sd_data*"]
modes = ["func", "mbist"]
output_ns = [0.0, 13.9]
load_ff = 10000
against = "pin"

# TAP, 45 ns each way
[[timing.port]]
name = ["tdi", "tms"]
modes = ["func", "mbist", "shift", "bscan", "capture"]
input_ns = [0.0, 45.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = ["tdo"]
modes = ["func", "mbist", "shift", "bscan", "capture"]
output_ns = [0.0, 45.0]
# point to point to the next TDI
load_ff = 3000
against = "pin"

# every other port: half its clock's period to the outside, outputs into a board load
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# pulse compression of one sample, all staves, full replica (FIGURE lane_cycles in the workload run)
[[goal]]
figure = "bench_lane_cycles"
max = 1024

# outline fixed at RTL freeze: 3,405 um wide from the 34 south pads, and the height that 52%
# utilisation of the frozen design's routed cells and macros gives
[[goal]]
figure = "die_area_um2"
max = 8200000
