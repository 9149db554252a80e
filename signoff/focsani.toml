# Focsani-SDC sign-off at 1.10592 GHz
include = ["signoff/focsani.limits.toml", "signoff/common.toml", "signoff/base_layout.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = "constraints/func.sdc"
vars = { CLK_PERIOD = "904" }

[[mode]]
name = "shift"
sdc = "constraints/shift.sdc"
