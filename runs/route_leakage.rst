Leakage recovery on the routed design
=====================================

The power breakdown (power_breakdown) put 0.81 of the 1.19 mW that release
1.0 spends at idle in leakage, 0.33 mW of it in the 4,108 SLVT cells that
timing repair had chosen and 0.29 mW in LVT flops, although most paths end
with far more slack than they need.
The kit draws each cell alike in every threshold flavour, so a cell can take
a slower, less leaky flavour on the routed design with no wire moved.

Change
------

``flow/leakage.tcl`` runs at the end of the routed repair, on the router's
extracted wires with both corners loaded.
Every cell whose worst setup slack clears 150, 100, 70, 50 and then 35 ps
takes the next flavour up (SLVT to LVT, LVT to RVT).
After each step the cells left on a path under the floors go back, worst
first: setup under 20 ps or the routed slack if less, hold under 10 ps or the
routed hold if less.
A step that still misses a floor, or that adds a slew, capacitance or fanout
miss, goes back whole.
Cells that drive a clock net, clock gates, lockup latches, tie cells and the
reset synchronizers keep their flavour: the trees stay balanced, and the
synchronizers keep their settling time.
Lower steps of 28 and 24 ps were tried on the same layout and swapped
nothing more, so the list stops at 35 ps.

Results
-------

Both columns are the layout of release 1.0 (commit 6a54c21's flow, the same
as a7f3f66); the right one has the recovery (commit d5e6613).
Power is sign-off's power check of each workload's window
(``signoff run --only power -D power_run=NAME``), standard cells only.

=============================  ===============  ===============
Figure                         Release 1.0      Recovered
=============================  ===============  ===============
SLVT cells                     4,108            2,381
LVT cells                      20,157           6,489
RVT cells                      28,258           43,653
Setup WNS, router, SS          +24.9 ps         +20.0 ps
Hold WNS, router, FF           +8.0 ps          +10.3 ps
Slew, capacitance, fanout      0 misses         0 misses
Full load                      10.01 mW         9.30 mW
Quarter load                   3.94 mW, 39.4%   3.46 mW, 37.2%
Idle                           1.19 mW, 11.9%   0.80 mW, 8.6%
Leakage at idle, cells         0.81 mW          0.43 mW
=============================  ===============  ===============

The recovery alone leaves the quarter load 0.2 points over the release's 37%
target.
The fixed part that is left at idle is the clock trunk (0.26 mW, of which
0.11 mW is the aclk tree to the AXI front end's free-running flops), the
remaining SLVT cells (2,381 cells, 0.19 mW) and the flops clocked while idle.

Not checked here: sign-off's slack of the recovered layout (the router's
reading is in the table; the release runs check it), and the shift mode,
which the step does not load; shift setup has over 1.6 ns of slack, and a
slower flop lengthens its hold paths.
