# Lane partition: targets of the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 56000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal4"
top_supply_layer = "TopMetal1"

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

# Outline at RTL freeze: the rectangle that 66% starting utilization gives
# for the frozen lane (879.36 x 1,058.40 um), with 0.5% for port drivers
[[goal]]
figure = "die_area_um2"
max = 935000
