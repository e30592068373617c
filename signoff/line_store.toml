# line_store: the top, with four copies of the hardened tile_column
include = ["signoff/line_store.limits.toml", "signoff/line_store.sources.toml"]
design = "designs/line_store.json"

[files]
synth = "build/synth/line_store/synth.v"
def = "build/line_store/final.def"
gds = "build/line_store/final.gds"

# The status runs of the testbench, for the registers across resets and
# snapshots, the edge-store runs in which one side of a column's tile-edge
# writes runs four rows ahead of the other, and the one in which a row's edge
# fetches meet both sides' streaming tile-edge writes. The design's list
# already holds the twelve runs that the bench check allows, so they run as a
# second bench of the same top, which counts for coverage and mutants outside
# a release.
[[extra_bench]]
top = "line_store_tb"
files = ["tb/line_store_bench_pkg.sv", "tb/line_store_model.sv", "tb/line_store_tb.sv"]
plusargs = ["+test=status_presetn", "+test=status_main_reset", "+test=status_reads", "+test=status_first_cycle", "+test=status_late_reset", "+test=edge_recon_ahead", "+test=edge_filter_ahead", "+test=edge_fetch_turns"]

# SRAMs, with our own models: the kit's OR writes together or ship no model.
# The partition's own SRAMs are listed here too.
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# The hardened partition, as its layout writes it
[[macro]]
name = "tile_column"
lef = "build/tile_column/abstract/tile_column.lef"
gds = "build/tile_column/final.gds"
lib = { slow = "build/tile_column/abstract/tile_column_ss.lib", typical = "build/tile_column/abstract/tile_column_tt.lib", fast = "build/tile_column/abstract/tile_column_ff.lib" }

# Ports beyond the specification's budgets, as constraints/line_store.sdc
# gives them. In shift the pipes, filters and APB keep their functional times.

[[timing.port]]
name = "clk"
driver = "BUFx6f_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
driver = "BUFx6f_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pipe*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "filter*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/line_store_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/line_store_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains; the RTL leaves scan_in unread and ties scan_out low"

# APB write data

[[allow]]
what = "unread_input"
names = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field is defined at these bits of the write data; writes ignore them and reads return 0, as the interface specification's register table gives"

# Resets

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each raw reset goes only to its own two-stage synchronizer (u_clk_reset_sync, u_pclk_reset_sync)"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "while shifting, the tester holds both resets high and the synchronizer stages are scan cells of their own chains"

# Apply handshake: request to clk, CONTROL held under it, acknowledge back

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.request_q"]
reason = "apply and snapshot requests, each into a two-stage synchronizer of the clk domain"

[[crossing]]
scheme = "qualified"
from = ["u_registers.apply_control_q"]
reason = "CONTROL is held still from the command until the acknowledge; the clk side loads it only while the synchronized request is new"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_crossing.acknowledge_q", "u_status_snapshot.acknowledge_q"]
reason = "apply and snapshot acknowledges, each into a two-stage synchronizer of the pclk domain"

# Snapshot handshake: each column's status block holds its clk copy and
# loads its pclk copy beside it under the synchronized acknowledge

[[crossing]]
scheme = "qualified"
from = [
  "u_status0.held_recon_count", "u_status0.held_pred_count", "u_status0.held_filter_count", "u_status0.held_errors",
  "u_status1.held_recon_count", "u_status1.held_pred_count", "u_status1.held_filter_count", "u_status1.held_errors",
  "u_status2.held_recon_count", "u_status2.held_pred_count", "u_status2.held_filter_count", "u_status2.held_errors",
  "u_status3.held_recon_count", "u_status3.held_pred_count", "u_status3.held_filter_count", "u_status3.held_errors",
]
reason = "the clk copies of the four blocks are loaded on the edge that raises the acknowledge; each block's pclk copy loads them only at the end of the copy strobe, one pclk cycle after the request falls, and apb_registers sets the strobe from the synchronized acknowledge while the request is high; a load that a main-domain reset starts from the old request lands within 2.9 ns of the fall, 7 ns before the copy"
