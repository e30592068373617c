# Specification limits for the line store top level
kind = "block"
kit = "asap7"

# Planned size of the top's own logic is 14,000 cells; the bar is twice that
cells = 28000

[limits]
# 3% per rail shared between levels: 1.5% here, 1.5% in each tile_column
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram_256x128 = 2.5

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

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

[[timing.port]]
name = "pipe*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "filter*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Throughput: one CTU's 32 above-row groups cross an uncontended port in 32 cycles
[[goal]]
figure = "bench_ctu_port_cycles"
max = 32

# Outline: four partitions, three 62 um edge slots, the 24 um west region and
# channels of 8 to 12 um at the fixed 164 um height; no longer than at RTL
# freeze (265 um partitions, 1,326 um) and no shorter than with the planned
# 236 um partitions (1,202 um)
[[goal]]
figure = "die_area_um2"
min = 197000
max = 222100
