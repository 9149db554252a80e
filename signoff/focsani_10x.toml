# Focsani-SDC sign-off of the 1.2288 GHz grade
include = ["signoff/focsani_10x.limits.toml", "signoff/common.toml", "signoff/base_layout.toml"]
design = "build/designs/focsani_10x.json"

[[mode]]
name = "func"
sdc = "constraints/func.sdc"
vars = { CLK_PERIOD = "813.8" }

[[mode]]
name = "shift"
sdc = "constraints/shift.sdc"
