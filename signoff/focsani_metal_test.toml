# Focsani-SDC sign-off of the metal-only route test: the change of
# tests/eco/route_test.patch in spare cells on a copy of the final layout
# (make eco-route-test, which runs drc, lvs, equiv and frozen)
include = "signoff/focsani.limits.toml"
design = "$test/design.json"

# clk and aclk come from one root, every aclk edge on a clk edge
related_clocks = [["aclk", "clk"]]

# The test's folder and the layout it starts from; make gives both
[vars]
test = "build/eco/route_test"
start = "build/flow/final/final.def"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = "constraints/func.sdc"
vars = { CLK_PERIOD = "904" }

[[mode]]
name = "shift"
sdc = "constraints/shift.sdc"

[files]
synth = "$test/synth/focsani.v"
def = "$test/final/eco.def"
gds = "$test/final/eco.gds"

# Only the wiring of the changed nets may differ from the start: no cell is
# added, removed, moved or resized, the pins, the outline and the clock tree
# stay, and the layers that carry no signal stay as they are
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

# Scan is stitched in layout: the chains' ports are rewired, and every scan
# multiplexer selects functional data while scan_en is 0
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, multiplexers, lockup latches and chains are added after synthesis"
