# bfd_slice_eco: the slice after the metal-only change of its event cause
include = "signoff/bfd_slice_eco.limits.toml"
design = "designs/bfd_slice_eco.json"

# layout build folder (another with -D build=FOLDER)
[vars]
build = "build/flow"

[files]
synth = "$build/bfd_slice_eco/synth/synth.v"
def = "$build/bfd_slice_eco/final.def"
gds = "$build/bfd_slice_eco/final.gds"

# The base layout of release-1.4-base, changed in metal only
[frozen]
start = "$build/bfd_slice/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6"]

# SRAMs with the project's own models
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
sdc = ["constraints/bfd_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfd_slice.sdc"]

# Port budgets, version 2 (version 1 had 0.65 ns for the record bus, tick,
# reset and credit, and 0.5 ns for events)
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "tick"
modes = ["func"]
input_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "crd_return"
modes = ["func"]
output_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "txs_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "evs_*"
modes = ["func"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.51]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["txs_keep[0]", "txs_keep[1]"]
reason = "every frame that a slice sends has an even length (L + 32 bytes with an even template length L) and responses are whole beats, so the last beat holds at least two bytes and the two lowest byte qualifiers are always 1 (interface specification, Transmit frames)"

[[allow]]
what = "unread_input"
names = ["rec_meta[24]", "rec_meta[25]", "rec_meta[26]", "rec_meta[27]"]
reason = "the slice compares only the tunnel check value; the encapsulation, the IPv6 flag and the reserved bit travel with the record for the top's counters and are not compared (interface specification, Lookup)"
