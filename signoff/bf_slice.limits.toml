# Beamformer slice partition: the specification's limits.
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_256x32 = 1.2 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: 64.476 x 180.36 um, the core at 52% utilization.
[[goal]]
figure = "die_area_um2"
max = 11629
