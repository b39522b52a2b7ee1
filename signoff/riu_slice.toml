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

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
