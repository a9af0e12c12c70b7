# ginseng-hdc E1, the metal-only respin of E0: the specification's limits for the 2,560-nozzle derivative (137.5 MHz, E0's outline)
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "dac_clk*"
modes = ["func"]
period_ns = 29.088
uncertainty_ns = [0.05, 0.8727]

[[timing.clock]]
name = "dac_clk*"
modes = ["shift"]
period_ns = 160.0
uncertainty_ns = [0.05, 4.8]
optional = true

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.2182]

[[timing.clock]]
name = "ahb_hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["core_clk", "ahb_hclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "line_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "mask_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 3.6]
against = "pin"

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[goal]]
figure = "bench_select_cycles"
max = 1680

[[goal]]
figure = "select_cycles_per_lane_budget"
value = "bench_select_cycles * bench_lanes"
max = 6720
