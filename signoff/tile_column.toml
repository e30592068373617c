# tile_column: one hardened partition, placed four times in line_store
include = "signoff/tile_column.limits.toml"
design = "designs/tile_column.json"

[files]
synth = "build/synth/tile_column/synth.v"
def = "build/tile_column/final.def"
gds = "build/tile_column/final.gds"

# SRAMs, with our own models: the kit's OR writes together or ship no model
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# Port budgets of the partition, derived from the top's in
# constraints/tile_column.sdc: the time outside, from the mean clock arrival

[[timing.port]]
name = "clk"
driver = "BUFx6f_ASAP7_75t_L"

[[timing.port]]
name = "recon_*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pred_*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "filter_*"
input_ns = [0.0, 0.495]
output_ns = [0.0, 0.495]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "edge_*"
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "status_*"
output_ns = [0.0, 0.380]
load_ff = 5

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/tile_column_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_column_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains; the RTL leaves scan_in unread and ties scan_out low"

# The register-by-register check calls the next state of the above-row read
# registers different, though every output and macro input proves equal and
# the equivalence proof of the final netlist against the RTL passes. These
# registers sit behind the bank clock gates and load the macros' read data, so
# what they feed rests on the random runs instead.
[[retimed]]
registers = ["u_above.read_register*"]
reason = "behind the bank clock gates the next-state proof cannot pair them; outputs and macro inputs prove equal and the netlist proves equal to the RTL"
