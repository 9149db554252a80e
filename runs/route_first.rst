First routed design
===================

``make gds`` continues from the clock tree with global routing, detailed
routing, antennas, fillers, the routed repair and the GDS merge.
On eight cores the whole flow from synthesis to GDS takes about 90 seconds.

Global routing
--------------

Global routing was judged alone on the clock tree's database, one layer
setting at a time.
The router's congestion table showed low use overall and overflow only on
M6, whose power straps (0.288 um every 5.4 um) already take part of its
tracks:

====================================  ======  =========  ===========================
Capacity held back                    M6 use  Overflow   Tightest gcells
====================================  ======  =========  ===========================
M2 0.5, M3 0.3, M4 to M7 0.15         32.6%   3 edges    106%, 0.6% of the die over
M2 to M7 0.25                         36.6%   9 edges    97%, none over
M2 0.5, M3 0.3, M6 0.05, others 0.15  28.7%   0          119%, 1.7% over
M2 to M7 0.25, M6 0.15                32.4%   0          105%, 0.7% over
====================================  ======  =========  ===========================

Holding back less on M2 and M3 packed the SRAM channels' mouths (x 114 to
122 um and 188 um, y 129 to 131 um) to 119% of what detailed routing can
fill, so the setting of a quarter on every layer and 0.15 on M6 was taken.
After the first repair round of global routing, one gcell edge at an SRAM
channel's pin edge (111.2, 127.7 um) overflowed by one track on a horizontal
layer, and M4, the SRAM pins' layer, now keeps 0.2 back.
The final routes have no overflow.

Detailed routing and fill
-------------------------

Detailed routing on M2 to M7, with vias into M1 pins only, closed in six
iterations:

.. code-block:: text

   Number of violations = 4737.   (first iteration)
   Number of violations = 1013.
   Number of violations = 280.
   Number of violations = 81.
   Number of violations = 40.
   Number of violations = 0.

The kit has no antenna rules, so the antenna check finds nothing.
The first fill stopped because each threshold's rows need fillers of their
own implant:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for RVTN.

The rows are now filled with ``FILLER`` and ``FILLERxp5`` of all three
thresholds.
Decaps are left out, because decaps placed after routing can come too close
to the wires.

Sign-off of slack and limits
----------------------------

``signoff run --only slack,electrical,clocks`` on the routed DEF:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 174 s
         fail port_buffers: 78 ports meet logic with no buffer or pad between: aresetn, grid_ready, rst_n,
         s_axi_araddr[10], s_axi_araddr[11] and 73 more
   PASS  slack        45 of 45 items passed, 174 s
   PASS  clocks       16 of 16 items passed, 442 s
   figures: period_ns=0.904 setup_slack_ns=0.018865 hold_slack_ns=0.007434

Placement now runs ``buffer_ports`` after its timing-driven global placement,
which puts a buffer on every port but the clocks.
The same checks then passed:

=========================  ==============  ==============
Figure                     Before          After
=========================  ==============  ==============
Setup WNS, func, SS        +18.9 ps        +18.4 ps
Hold WNS, FF               +7.4 ps         +7.7 ps
Ports without a buffer     78              0
Placed cells               49,231          49,972
=========================  ==============  ==============

The routed repair stage found nothing to repair on its own extraction
(setup +14.3 ps, hold +8.3 ps, no limit missed) and ran no round.
