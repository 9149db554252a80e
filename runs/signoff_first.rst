First whole sign-off
====================

``make signoff`` ran in a fresh clone of the repository, with the locked
limits beside it, on eight cores.
It rebuilt every stage from the RTL to the GDS in about two minutes and then
ran every check of the sign-off command in 19 minutes:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 283 s
         note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  routing      6 of 6 items passed, 747 s
   PASS  ir           2 of 2 items passed, 774 s
         note: static, with ideal supplies: VDD at the 90 points of power.sources; VSS at the 60 points of power.sources
   PASS  drc          3 of 3 items passed, 845 s
         note: the deck ran on 79 of the die's 392 windows; --seed draws others
         note: 52576 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 243 s
         note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
   PASS  rtl          7 of 7 items passed, 1120 s
         note: not a full proof: 517 of 32252 compare points rest on 20000 random cycles
   SIGNOFF PASS focsani: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Nothing is pending.
The record check only wrote its 21 figures to runs/signoff.csv, which
signoff_second has since replaced.
The project's scan shift simulation then failed on this netlist
(scan_gates_open), which this run could not see.

Timing
------

Setup and hold slack on sign-off's extracted parasitics, with 5% derates.
No path fails, so the total negative slack is 0 everywhere.

======  ======  =============  ============  =======
Mode    Corner  Setup WNS      Hold WNS      TNS
======  ======  =============  ============  =======
func    SS      +24.8 ps       +27.6 ps      0
func    TT      +206.1 ps      +15.5 ps      0
func    FF      +267.2 ps      +7.7 ps       0
shift   SS      +1,734.6 ps    +27.6 ps      0
shift   TT      +1,806.2 ps    +15.5 ps      0
shift   FF      +1,845.3 ps    +7.7 ps       0
======  ======  =============  ============  =======

The clock tree has a latency of 250 ps, 42.8 ps of skew and 41.8 ps of slew
at the registers (typical corner); the port registers lie within 13.7 ps of
the mean arrival.

Layout
------

=============================  ==========================================
Figure                         Value
=============================  ==========================================
Die, core                      277.56 x 138.78 um (38,520 um2), core
                               36,740 um2
Cells placed, cell area        53,611 cells, 8,517 um2 (without taps and
                               fillers)
SRAMs                          8, 11,236 um2
Utilization                    54.3%
Global routing overflow        0
Wire, vias                     497,389 um, 583,806 vias
Router markers, DRC markers    0, 0
IR drop, worst rail            1.54% (9.7 mV) against 3%
Power at SS                    41.5 mW: SRAMs 32.1, clock 2.4,
                               leakage 1.7
=============================  ==========================================

Power and IR drop rest on the SRAM's typical view and the 3 mW given for
each SRAM, so they are estimates.
DRC ran the flow's deck on 79 of the die's 392 windows.
The workload figures of the bench were 3,273 cycles an antenna and a latency
of 1,557 cycles.

The routed repair stage, given this run's parasitics (``make final
SIGNOFF_SPEF=build/signoff/focsani.full/parasitics``), read setup +23.9 ps
and hold +7.7 ps, within 1 ps of sign-off, and ran no round.
A trial round with hold aimed at 20 ps took hold to +20.4 ps and setup to
+14.2 ps, and detailed routing closed from 336 markers to none in ten
seconds, so the stage is ready for misses that later changes bring.

Not checked here: the project's own scripts (scan shift through every chain,
the four-state reset simulation and the power ratios), which the sign-off
target runs once their make include is in the repository.
