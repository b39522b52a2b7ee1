include = "signoff/riu_top.limits.toml"
design = "designs/riu_top.json"

[files]
synth = "build/riu_top/synth/riu_top.v"
def = "build/riu_top/final/riu_top.def"
gds = "build/riu_top/final/riu_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/riu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/riu_top.shift.sdc"]

# rst_n is asserted at any time and released through the two-stage synchronizer in riu_reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset from outside the unit, released through riu_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "rst_n is held high while the chains shift; its release is checked in the functional mode"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in during layout; the RTL declares the scan ports and ties scan_out low"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "riu_slice"
lef = "build/riu_slice/views/riu_slice.lef"
gds = "build/riu_slice/final/riu_slice.gds"
lib = { slow = "build/riu_slice/views/riu_slice_SS.lib", typical = "build/riu_slice/views/riu_slice_TT.lib", fast = "build/riu_slice/views/riu_slice_FF.lib" }
