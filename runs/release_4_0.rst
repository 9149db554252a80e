release_4_0
===========

Release 4.0 adds the compact derivative ``focsani_compact`` (243.54 x
121.77 um, 70% utilization, 1.10592 GHz) and leaves the base as release 3.1
built it.
It is built from the sources of commit 7711c56, which asks the derivative's
flow for the 95.8 pF of decaps that the count on its own layout derives
(compact_decap).

Clean clone
-----------

In a clean clone of 7711c56, ``make signoff SIGNOFF_ARGS=--record`` took
100 minutes on fifteen cores, beside other runs, and ended without an
error:

==========================================  ====================================
Step                                        Result
==========================================  ====================================
Sign-off of ``focsani_10x``                 SIGNOFF PASS, 29 checks
Sign-off of ``focsani``                     SIGNOFF PASS, 29 checks
Sign-off of ``focsani_compact``             SIGNOFF PASS, 29 checks; 21 figures
                                            written to runs/signoff.csv
Project's checks of the base at 813.8 ps    PASS (scan shift, scan capture,
                                            reset X, power, clocks, spares)
Power and clocks of the base at 904 ps      PASS
Project's checks of the derivative          PASS (scan shift, scan capture,
at 904 ps                                   reset X, power, clocks, spares)
Floorplan check, base, final layout         PASS, 53.7% at placement
Views read-back and clock edges, base       PASS, every view as release 3.1's
LEF against release 2.0's, base             PASS
Metal-only route test, base                 PASS, 486 s in the steps
Base's final DEF against release 3.1's      OK (sha256 a72a6fb6...)
Floorplan check, derivative                 PASS, 69.7% at placement
Views read-back and clock edges,            PASS
derivative
LEF of the derivative against its           PASS, and PASS against release
reference                                   2.0's ports, directions, layers
                                            and order
==========================================  ====================================

The derivative's figures, from its sign-off and checks in that clone:

==================================  ===========================================
Figure                              Value
==================================  ===========================================
Die, core                           29,656 um2 (goal at most 29,656), 28,096 um2
Setup, hold                         +24.5 ps at SS, +7.5 ps at FF (``func``);
                                    shift +1,702.4 ps at SS
Clock arrivals at SS                ``clk`` 244.2 ps, ``aclk`` 237.2 ps, 7.0 ps
                                    apart in sign-off; 9.7 ps apart in the
                                    clock report
Port registers                      ``clk`` 11.7 ps (window 45.2 ps),
                                    ``aclk`` 5.0 ps (window 90.4 ps) at SS
Cells                               53,551 placed, 43,691 logic cells, 902
                                    spares in 41 groups, every logic cell
                                    within 18.07 um of each function
Utilization                         69.7% placed with spares, 71.1% routed
IR drop                             1.27% VDD, 1.76% VSS (70 and 50 feed
                                    points)
DRC, LVS, equivalence               0 violations, pass, pass
SLVT, gated flops                   1.2% of cells, 98.4% of flops
Power of cells, own check           8.37 mW full, 2.97 mW quarter (35.5%),
                                    0.49 mW idle (5.9%)
Power of cells, sign-off            8.79 mW full load (41.21 mW less
                                    32.43 mW of SRAMs), 3.20 mW quarter
                                    (36.4%), 0.63 mW idle (7.1%), each from
                                    ``--only power -D power_run=...``
Leakage of cells at SS              235.9 uW
Decaps                              22,079 cells, 95.8 pF of 95.8 pF,
                                    881 um2 of free sites left
Coverage, mutants                   99.5% lines, 98.3% branches; 29 of 30,
                                    20 of 20
==================================  ===========================================

Release bars and other draws
----------------------------

=====================================  ===================================
Run of ``signoff run``                 Result
=====================================  ===================================
``focsani_10x`` with ``--release``     SIGNOFF PASS, 30 checks, record 23
                                       of 23 (clone of 10748fd)
``focsani`` with ``--release``         SIGNOFF PASS, 30 checks, record 23
                                       of 23 (clone of 10748fd)
``focsani_compact``, ``--release``     SIGNOFF PASS, 30 checks, record 23
                                       of 23 (clone of 7711c56)
``focsani_compact``, DRC and           DRC 0; 30 of 30, 19 of 20
mutants, ``--seed 2``                  (survivor 103)
``focsani_compact``, DRC and           DRC 0; 28 of 30 (survivors 4, 15),
mutants, ``--seed 3``                  20 of 20
=====================================  ===================================

The base's ``--release`` runs were made in a clean clone of 10748fd, the
commit before the derivative's decaps rose from 93.1 to 95.8 pF.
The base's sources, its layout (``make base-compare``) and its sign-off
configurations are the same in both commits, and the second clone's make
signoff signed the base off again at both grades; the ``--release`` runs
were not repeated there.
The derivative's draws give the survivors of the base's draws of release
3.1: 103 and 15 are proved unable to reach a port (tests/proofs), and 4
(``gate_open`` stuck at 0) fails only from a zero start, with no proof.

Not run
-------

- A dynamic droop analysis of either layout.
- The first clean clone (10748fd) signed the base off at both grades and
  was stopped during the derivative's sign-off at 93.1 pF of decaps, once
  the count on the derivative's own layout asked for 95.8 pF.
