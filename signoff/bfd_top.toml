# bfd_top: the engine, its slices around the dispatch spine
include = ["signoff/bfd_top.limits.toml", "signoff/bfd_top_power.toml"]
design = "designs/bfd_top.json"

# layout build folder (another with -D build=FOLDER)
[vars]
build = "build/flow"

[files]
synth = "$build/bfd_top/synth/synth.v"
def = "$build/bfd_top/final.def"
gds = "$build/bfd_top/final.gds"

# The hardened slice, by its placed abstract
[[macro]]
name = "bfd_slice"
lef = "$build/bfd_slice/views/bfd_slice.lef"
gds = "$build/bfd_slice/final.gds"
lib = { slow = "$build/bfd_slice/views/bfd_slice_ss.lib", typical = "$build/bfd_slice/views/bfd_slice_tt.lib", fast = "$build/bfd_slice/views/bfd_slice_ff.lib" }

# SRAMs inside the slices, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/bfd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfd_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties the top's own scan_out bits low"

# The slice's two lowest byte qualifiers are constant 1, so its timing
# view gives them no arc from the clock
[[crossing]]
scheme = "static"
from = ["g_slice[*].u_slice.txs_keep[0]", "g_slice[*].u_slice.txs_keep[1]"]
to = ["u_tx_merge.g_column[*].u_node.main_beat", "u_tx_merge.g_column[*].u_node.skid_beat"]
reason = "txs_keep[1:0] of every slice are tied to 1 (every frame that a slice sends has an even length, interface specification, Transmit frames), so the view has no clock arc for them; the other 30 bits are timed"

# Second engine bench, written apart from the first
[[extra_bench]]
top = "bfd_engine_tb"
files = ["tb/engine/bfd_engine_pkg.sv", "tb/engine/bfd_scoreboard_pkg.sv", "tb/engine/bfd_engine_tb.sv"]
plusargs = ["+test=config", "+test=encaps", "+test=malformed", "+test=bringup", "+test=recovery", "+test=backpressure", "+test=resets", "+test=workload", "+test=order", "+test=basic", "+test=notes +every_session"]
