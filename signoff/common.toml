# Focsani-SDC sign-off: what both grades share

# clk and aclk come from one root, every aclk edge on a clk edge
related_clocks = [["aclk", "clk"]]

# Workload of the power check: the full-load run by default; -D power_run=quarter
# or idle gives those runs' power
[vars]
power_run = "workload"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

# Resets: aresetn clears the AXI reset synchronizer at once and leaves it
# through two aclk stages; the AXI request clear and the core reset pass plain
# two-stage synchronizers in aclk
[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_reset.u_rst_sync.*"]
modes = ["func"]
reason = "asynchronous AXI reset, released through the two stages of u_reset.u_rst_sync"

[[crossing]]
scheme = "synchroniser"
from = ["aresetn"]
to = ["u_reset.u_clear_sync.*"]
modes = ["func"]
reason = "asynchronous AXI reset sampled as the request clear"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_reset.u_core_sync.*"]
modes = ["func"]
reason = "asynchronous core reset, taken into aclk before it resets the core"

# Faults of this project, each planted in a copy: an SRAM enabled off its
# accesses changes no port, and only the assertions beside the enables see it;
# a correlator stage valid kept through rst_n shows only when rst_n falls in
# the cycle that holds a pair's last group, which run resets' sweep reaches
[[fault]]
name = "sram_enable_stuck"
patch = "tests/faults/sram_enable_stuck.patch"
fails = "bench"

[[fault]]
name = "form_valid_reset_lost"
patch = "tests/faults/form_valid_reset_lost.patch"
fails = "bench"

# Scan is stitched in layout: the chains' ports are rewired, and every scan
# multiplexer selects functional data while scan_en is 0
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, multiplexers, lockup latches and chains are added after synthesis"

# Power of the workload that power_run names; each layout's own file gives
# its feed points
[power]
workload = "test=$power_run"
from_ns = "${power_run}_start_ns"
to_ns = "${power_run}_end_ns"
