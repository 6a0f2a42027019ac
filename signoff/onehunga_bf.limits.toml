# Onehunga-BF top level: targets of the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 44000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

[[timing.port]]
name = "elem_*"
modes = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = "beam_*"
modes = ["func"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.6]

[[goal]]
figure = "bench_bin_cycles"
max = 2600

[[goal]]
figure = "die_area_um2"
max = 7000000
