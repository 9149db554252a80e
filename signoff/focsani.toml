# Focsani-SDC sign-off
include = "signoff/focsani.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = "constraints/func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/shift.sdc"

# Placed design, until the flow routes
[files]
synth = "build/flow/synth/focsani.v"
def = "build/flow/place/placed.def"
