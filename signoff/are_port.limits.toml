kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[power]
corner = "SS"
macro_mw = { fakeregfile_128x64 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 2:1 at 54% starting utilization (168.534 x 85.860 um)
[[goal]]
figure = "die_area_um2"
max = 14500
