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

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "riu_slice"
lef = "build/riu_slice/views/riu_slice.lef"
gds = "build/riu_slice/final/riu_slice.gds"
lib = { slow = "build/riu_slice/views/riu_slice_SS.lib", typical = "build/riu_slice/views/riu_slice_TT.lib", fast = "build/riu_slice/views/riu_slice_FF.lib" }
