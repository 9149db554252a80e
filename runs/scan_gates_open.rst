Inferred clock gates opened in shift
====================================

After the first whole sign-off passed, the project's scan shift simulation
ran on the signed-off netlist and lost about half the bits of every chain:

.. code-block:: text

   note  997 of 1020 clock gates have their test enable tied low
   FAIL  resets inactive chain 0: 97 of 200 bits wrong after 646 flops, first at cycle 646
   ...
   scan shift: FAIL, 32 chain passes wrong

The 23 clock gates of the RTL take ``gate_open`` (``scan_en`` or the core
reset) at their test enable, but the 997 that synthesis inferred from
register enables had it tied low.
In shift, the registers behind them took a clock edge only while their
functional enable happened to be high.
The sign-off command does not trace the chains, so only the project's own
simulation showed it.

``flow/scan.tcl`` now connects the test enable of every clock gate that a
tie-low cell drives to ``scan_en``.
``scan_en`` rather than ``gate_open`` keeps the functional mode as it was,
since a gate opened during the core reset would load its registers there,
where the RTL holds them.

.. code-block:: text

   scan: 9574 flops swapped, 757 behind a multiplexer, 6 synchronizer flops left off the chains,
   997 clock gates opened by scan_en
   note  0 of 1020 clock gates have their test enable tied low
   scan shift: 32 chain passes right
   scan shift: PASS

The larger ``scan_en`` tree crowded global routing at the mouth of SRAM pair
2's channel and above it (x 180 um, y 124 to 138 um), where 13 gcell edges
overflowed by one track, nine of them on M6.
Holding back 0.1 of M6 in place of 0.15 removed them:

=================================  ==============  ==============
Figure                             M6 0.15         M6 0.1
=================================  ==============  ==============
Overflow after repair              13 edges        0
Tightest gcells                    107%            119%
Router markers                     0               0
Setup WNS, func, SS (sign-off)     n/a             +23.7 ps
Hold WNS, FF (sign-off)            n/a             +8.6 ps
Placed cells                       49,972          49,112
=================================  ==============  ==============

Placement ended with 860 fewer cells and the SLVT share fell from 9.8% to
6.1%; where repair saved them was not traced.
The checks slack, electrical and routing passed on the new layout before the
whole sign-off ran again (signoff_second).
