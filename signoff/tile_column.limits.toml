# Specification limits for the tile-column partition (four copies in line_store)
kind = "block"
kit = "asap7"

# Planned size is 24,000 cells; the bar is twice that
cells = 48000

[limits]
# 3% per rail shared between levels: 1.5% here, 1.5% in line_store
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeram7_128x64 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline: no larger than the one frozen at RTL freeze (265 x 152 um, 53% of
# the frozen netlist's placed area) and no smaller than the one that the
# planned 24,000 cells gave (236 x 152 um). Area recovery may shrink it in
# length only; 53% utilization itself is the project's own measurement.
[[goal]]
figure = "die_area_um2"
min = 35800
max = 40900
