Clock gates in the AXI front end
================================

The power breakdown (power_breakdown) found 137 flops of the AXI front end
clocked on every ``aclk`` edge at idle: its address, write data, request and
read data registers.
Synthesis had given them no gate, and the front end has no root gate, so
they and the leaf buffers of the ``aclk`` tree that drives them ran
whatever the traffic, 0.08 mW of flops at idle.

Change
------

Commit b7b19b3 puts four gates into the front end, each opened by the load
enable of the registers behind it: the address registers on an accepted
write or read address, the write data and strobes on an accepted write, the
request fields on a request or the synchronous clear, and the read data on a
read response.
The registers keep their enables, so their values are those of before in
every cycle, and the test enable of each gate is ``scan_en``.
``req_valid``, the holding flags, the readies and the responses stay on the
free clock, since ``req_valid`` must fall in the cycle after a request.
Every bench run and the unit benches passed.

Results
-------

Both columns are ``make place`` and ``make timing``, then ``make check-power``
on the placed netlist and layout with the placer's parasitics (SS, ideal
clocks), the project's toggle-count check.
The baseline is commit 6a54c21 (place_sign_magnitude's baseline).

===============================  ================  ================
Figure                           Baseline          AXI gates
===============================  ================  ================
Placed cells                     49,112            48,692
Placed utilization               53.0%             53.0%
func setup WNS, placed           +8.7 ps           +17.8 ps
Full load, cells                 7.595 mW          7.555 mW
Quarter load, cells              2.800 mW, 36.9%   2.743 mW, 36.3%
Idle, cells                      0.567 mW, 7.5%    0.507 mW, 6.7%
Flops behind clock gates         98.4%             99.5%
Ungated flops in u_axi           161               20
===============================  ================  ================

The change lowers all three workloads, most of all the fixed part, and is
kept.
Synthesis draws its cells anew on any change of the text, so part of the
cell count and setup difference is that draw, not the gates.
The routed figures by sign-off's power check are in release_1_1.
