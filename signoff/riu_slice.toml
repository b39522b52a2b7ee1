include = "signoff/riu_slice.limits.toml"
design = "designs/riu_slice.json"

[files]
synth = "build/riu_slice/synth/riu_slice.v"
def = "build/riu_slice/final/riu_slice.def"
gds = "build/riu_slice/final/riu_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/riu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/riu_slice.shift.sdc"]

# slice ports against the spine, one budget for all four placements
[[timing.port]]
name = ["rst_n", "slice_id", "in_*", "sweep_done", "dir_*", "rb_*", "flit_*"]
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

# scan ports, both modes
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# drivers and loads, both modes
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in during layout; the RTL declares the scan ports and ties scan_out low"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
