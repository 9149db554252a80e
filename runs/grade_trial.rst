grade_trial
===========

The trial of the 1.2288 GHz grade: release 2.1's function unchanged (the
sources of 32efba0), synthesized and laid out with clk at 813.8 ps and aclk
at 1,627.6 ps on release 2.0's floorplan, with the flow of 1830793 and the
routed repair of d8e1212, eight threads on cores 0-7 (``make final`` with
``CLK_PERIOD=813.8``).
Sign-off ran ``--only slack,electrical`` with ``signoff/focsani_10x.toml``
and ``signoff/focsani.toml`` on the final layout, and ``--only power -D
power_run=workload`` and ``quarter`` with ``signoff/focsani.toml`` (904 ps).
Leakage is the sum of the timer's leakage of every standard cell at SS
(scripts/spare_leakage.tcl).

Results
-------

=====================================  ============  ==============
Figure                                 Release 2.0   Trial
=====================================  ============  ==============
Cells after synthesis                  43,366        44,458
SLVT after synthesis                   n/a           5,796 (13.0%)
Placed cells with spares               53,446        50,844
Placed utilization with spares         53.5%         53.7%
Placed WNS func, ideal clocks          n/a           +17.9 ps
Routed WNS func, router's extraction   +29.6 ps      +10.0 ps
Sign-off setup at 813.8 ps             n/a           +13.6 ps
Sign-off setup at 904 ps               +24.9 ps      +103.8 ps
Sign-off hold                          +9.2 ps       +9.3 ps
SLVT after leakage recovery            4.0%          4,623 (9.1%)
Cell leakage at SS                     303.1 uW      451.4 uW
Cells power at 904 ps, full load       8.88 mW       9.53 mW
Quarter load at 904 ps                 36.3%         37.8%
=====================================  ============  ==============

No endpoint fails at SS at 813.8 ps in sign-off.
The endpoints within 50 ps of their bar, by the plan's classes:

====================================  =======  ===========  ===========  ==========
Class                                 Failing  Under 25 ps  Under 50 ps  Worst
====================================  =======  ===========  ===========  ==========
Clock-gate and SRAM enables           0        1            3            +13.6 ps
Register read and write decode        0        0            69           +32.1 ps
CORDIC shifts                         0        0            66           +25.7 ps
Multipliers                           0        1            377          +24.6 ps
SRAM and table reads into multiplies  0        0            206          +25.1 ps
Other                                 0        1            238          +24.8 ps
====================================  =======  ===========  ===========  ==========

Timing is met, but the budgets are not.
Leakage is 451.4 uW against release 2.0's 303.1 uW plus 80 uW, and quarter
load at 904 ps is 37.8% against 37%.
Of the excess, 135 uW is in SLVT cells (244.8 uW against 109.7 uW in
release 2.0).
Of the 4,623 SLVT cells left after leakage recovery, 2,227 have 35 to 70 ps
of slack in sign-off's timing, so the recovery, not the paths, held them.

Faults found in the flow
------------------------

The first run of the routed repair ended at -547.6 ps.
aclk lay 9.6 ps behind clk on the extracted wires, over the balance
tolerance of 8 ps, so the repair took a balance buffer out and legalized
the routed layout, which moved 14,785 cells by up to 155 um
(``DPL-9537``).
The routed repair now legalizes only the cells that a step adds or resizes,
with every other cell locked.
A balance buffer moves aclk by about 24 ps, so the balance then swung
between -9.6 and +14.6 ps; a step that leaves the clocks further apart is
now taken back, and the balance ends there.

What was not run
----------------

The trial ran no DRC, LVS, gate simulation or power at 813.8 ps.
Idle power was not run.
