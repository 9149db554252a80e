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

[files]
synth = "build/flow/synth/focsani.v"
def = "build/flow/final/final.def"
gds = "build/flow/final/final.gds"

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
# accesses changes no port, and only the assertions beside the enables see it
[[fault]]
name = "sram_enable_stuck"
patch = "tests/faults/sram_enable_stuck.patch"
fails = "bench"

# Scan is stitched in layout: the chains' ports are rewired, and every scan
# multiplexer selects functional data while scan_en is 0
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, multiplexers, lockup latches and chains are added after synthesis"

# Bumps on M9: 16 um pads, each rail's on a 50 um pitch, the rails staggered by
# half a pitch (VDD pads centred at x = 12.5 + 50i, y = 12.5 + 50j, VSS at
# x = 37.5 + 50i, y = 37.5 + 50j); each pad feeds the strap under it at five
# points 4 um apart
[power]
workload = "test=$power_run"
from_ns = "${power_run}_start_ns"
to_ns = "${power_run}_end_ns"
sources.VDD = [
  ["M9", 12.5, 4.5], ["M9", 12.5, 8.5], ["M9", 12.5, 12.5], ["M9", 12.5, 16.5],
  ["M9", 12.5, 20.5], ["M9", 12.5, 54.5], ["M9", 12.5, 58.5], ["M9", 12.5, 62.5],
  ["M9", 12.5, 66.5], ["M9", 12.5, 70.5], ["M9", 12.5, 104.5], ["M9", 12.5, 108.5],
  ["M9", 12.5, 112.5], ["M9", 12.5, 116.5], ["M9", 12.5, 120.5], ["M9", 62.5, 4.5],
  ["M9", 62.5, 8.5], ["M9", 62.5, 12.5], ["M9", 62.5, 16.5], ["M9", 62.5, 20.5],
  ["M9", 62.5, 54.5], ["M9", 62.5, 58.5], ["M9", 62.5, 62.5], ["M9", 62.5, 66.5],
  ["M9", 62.5, 70.5], ["M9", 62.5, 104.5], ["M9", 62.5, 108.5], ["M9", 62.5, 112.5],
  ["M9", 62.5, 116.5], ["M9", 62.5, 120.5], ["M9", 112.5, 4.5], ["M9", 112.5, 8.5],
  ["M9", 112.5, 12.5], ["M9", 112.5, 16.5], ["M9", 112.5, 20.5], ["M9", 112.5, 54.5],
  ["M9", 112.5, 58.5], ["M9", 112.5, 62.5], ["M9", 112.5, 66.5], ["M9", 112.5, 70.5],
  ["M9", 112.5, 104.5], ["M9", 112.5, 108.5], ["M9", 112.5, 112.5], ["M9", 112.5, 116.5],
  ["M9", 112.5, 120.5], ["M9", 162.5, 4.5], ["M9", 162.5, 8.5], ["M9", 162.5, 12.5],
  ["M9", 162.5, 16.5], ["M9", 162.5, 20.5], ["M9", 162.5, 54.5], ["M9", 162.5, 58.5],
  ["M9", 162.5, 62.5], ["M9", 162.5, 66.5], ["M9", 162.5, 70.5], ["M9", 162.5, 104.5],
  ["M9", 162.5, 108.5], ["M9", 162.5, 112.5], ["M9", 162.5, 116.5], ["M9", 162.5, 120.5],
  ["M9", 212.5, 4.5], ["M9", 212.5, 8.5], ["M9", 212.5, 12.5], ["M9", 212.5, 16.5],
  ["M9", 212.5, 20.5], ["M9", 212.5, 54.5], ["M9", 212.5, 58.5], ["M9", 212.5, 62.5],
  ["M9", 212.5, 66.5], ["M9", 212.5, 70.5], ["M9", 212.5, 104.5], ["M9", 212.5, 108.5],
  ["M9", 212.5, 112.5], ["M9", 212.5, 116.5], ["M9", 212.5, 120.5], ["M9", 262.5, 4.5],
  ["M9", 262.5, 8.5], ["M9", 262.5, 12.5], ["M9", 262.5, 16.5], ["M9", 262.5, 20.5],
  ["M9", 262.5, 54.5], ["M9", 262.5, 58.5], ["M9", 262.5, 62.5], ["M9", 262.5, 66.5],
  ["M9", 262.5, 70.5], ["M9", 262.5, 104.5], ["M9", 262.5, 108.5], ["M9", 262.5, 112.5],
  ["M9", 262.5, 116.5], ["M9", 262.5, 120.5],
]
sources.VSS = [
  ["M9", 37.5, 29.5], ["M9", 37.5, 33.5], ["M9", 37.5, 37.5], ["M9", 37.5, 41.5],
  ["M9", 37.5, 45.5], ["M9", 37.5, 79.5], ["M9", 37.5, 83.5], ["M9", 37.5, 87.5],
  ["M9", 37.5, 91.5], ["M9", 37.5, 95.5], ["M9", 37.5, 129.5], ["M9", 37.5, 133.5],
  ["M9", 87.5, 29.5], ["M9", 87.5, 33.5], ["M9", 87.5, 37.5], ["M9", 87.5, 41.5],
  ["M9", 87.5, 45.5], ["M9", 87.5, 79.5], ["M9", 87.5, 83.5], ["M9", 87.5, 87.5],
  ["M9", 87.5, 91.5], ["M9", 87.5, 95.5], ["M9", 87.5, 129.5], ["M9", 87.5, 133.5],
  ["M9", 137.5, 29.5], ["M9", 137.5, 33.5], ["M9", 137.5, 37.5], ["M9", 137.5, 41.5],
  ["M9", 137.5, 45.5], ["M9", 137.5, 79.5], ["M9", 137.5, 83.5], ["M9", 137.5, 87.5],
  ["M9", 137.5, 91.5], ["M9", 137.5, 95.5], ["M9", 137.5, 129.5], ["M9", 137.5, 133.5],
  ["M9", 187.5, 29.5], ["M9", 187.5, 33.5], ["M9", 187.5, 37.5], ["M9", 187.5, 41.5],
  ["M9", 187.5, 45.5], ["M9", 187.5, 79.5], ["M9", 187.5, 83.5], ["M9", 187.5, 87.5],
  ["M9", 187.5, 91.5], ["M9", 187.5, 95.5], ["M9", 187.5, 129.5], ["M9", 187.5, 133.5],
  ["M9", 237.5, 29.5], ["M9", 237.5, 33.5], ["M9", 237.5, 37.5], ["M9", 237.5, 41.5],
  ["M9", 237.5, 45.5], ["M9", 237.5, 79.5], ["M9", 237.5, 83.5], ["M9", 237.5, 87.5],
  ["M9", 237.5, 91.5], ["M9", 237.5, 95.5], ["M9", 237.5, 129.5], ["M9", 237.5, 133.5],
]
