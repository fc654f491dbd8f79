# prf_part: one register-file partition, from the milo-prf specification
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Outline at 54% utilization, fixed at RTL freeze
# Cells, taps and macros of the frozen design take 1,785.7 + 64.2 + 3,370.8 = 5,220.7 um2, so the core
# at 54% is 9,668 um2. The die adds the row margin of 0.432 um at each side and 0.54 um at top and
# bottom, which at a core height of 125.82 um gives 77.70 x 126.9 um.
[[goal]]
figure = "die_area_um2"
max = 9860
