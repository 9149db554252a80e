release_3_1
===========

Release 3.1, release 3.0 laid out again so that every hand-off view reads as
sign-off does.
In a clean clone of 8fa7c0c, ``make signoff SIGNOFF_ARGS=--record``
(90 min, sign-off on cores 0-7, the project's checks on cores
8-14) signed the final layout off with ``signoff/focsani_10x.toml`` and
``signoff/focsani.toml``, ran the project's checks at both clocks, the
floorplan check, the views read-back, the clock-edge check, the LEF
comparison and the metal-only route test.
The clone's flow ran first, from the sources of the same RTL, flow and
constraints (a commit earlier that changed only the bench and documents),
with the flow's eight threads on cores 7-14; its final DEF (SHA-256
a72a6fb6...) equals the working tree's, and ``make signoff`` rebuilt no
stage of it, only the GDS.
The quarter and idle figures come from ``signoff run ... --only power -D
power_run=quarter`` (and ``idle``) of each configuration on the same layout.

Sign-off
--------

========================  ==================  ==================
Figure                    ``focsani_10x``     ``focsani``
========================  ==================  ==================
Verdict                   SIGNOFF PASS, 29    SIGNOFF PASS, 29
                          checks              checks
Clock ``clk``             813.8 ps            904 ps
Setup, ``func``, SS       +15.8 ps            +106.0 ps
Setup, ``func``, FF       +197.2 ps           +287.4 ps
Hold, FF                  +9.1 ps             +9.1 ps
Setup, ``shift``, SS      +1,697.0 ps         +1,697.0 ps
Cells power, full load    10.34 mW            9.34 mW
Quarter load              3.76 mW, 36.4%      3.42 mW, 36.7%
Idle                      0.77 mW, 7.4%       0.74 mW, 7.9%
Static IR drop            1.55%               1.40%
Clock arrivals at SS      clk 229.1 ps, aclk  same
(sign-off's mean)         230.0 ps
Placed cells              53,955              53,955
Mutants                   29 of 30, 20 of 20  29 of 30, 20 of 20
Coverage, lines,          99.5%, 98.3%        99.5%, 98.3%
branches
DRC violations            0                   0
Latency, interval         1,557, 3,273        1,557, 3,273
                          cycles              cycles
========================  ==================  ==================

Both draws leave survivor 34 alone, which tests/proofs/m34 proves unable
to change any output of the sequencer (bench_checks_31); mutant 26 is now
caught by run ``axi``.

The project's checks
--------------------

===========================  ===============================================
Check                        Result
===========================  ===============================================
Scan shift                   16 chains, 10,399 flops, every bit; 147 spare
                             flops set apart
Scan capture                 32 patterns, 327,520 values on clk and 5,408 on
                             aclk compared with the RTL, 0 wrong
Reset X                      pass, RTL and netlist
Power, own check, 813.8 ps   9.87 mW full, quarter 35.3%, idle 5.5%
Power, own check, 904 ps     8.91 mW full, quarter 35.5%, idle 5.8%
Gated flops                  10,356 of 10,552 (98.1%), the 147 spares ungated
SLVT                         3.8% of 53,955 cells
Clock trees at SS            clk and aclk means 2.1 ps apart
Port registers               clk +15.8 ps (SS), +9.7 ps (FF) from the mean,
                             at most 30.5 ps; aclk +3.1 ps, -2.4 ps
SRAM clock lead              10.5 to 38.4 ps at SS, 1.2 to 25.3 ps at FF
Spare map                    49 groups, 1,078 spares, 17.40 um; 10.84 uW
Floorplan                    pass; utilization 54.8% routed with spares
===========================  ===============================================

Views
-----

``make views-check`` read every view back against both sign-off runs and
passed every item; the clock-edge check and the LEF comparison with release
2.0's abstract passed too:

======  =====  ======  ===============  ============  ==========
Grade   Check  Corner  Netlist and      Liberty as    Sign-off
                       SPEF             a cell
======  =====  ======  ===============  ============  ==========
10x     setup  SS      +15.8 ps         +21.1 ps      +15.8 ps
10x     hold   SS      +30.0 ps         +38.2 ps      +30.0 ps
10x     setup  FF      +198.3 ps        +198.4 ps     +197.2 ps
10x     hold   FF      +9.1 ps          +11.2 ps      +9.1 ps
904     setup  SS      +106.0 ps        +111.3 ps     +106.0 ps
904     setup  FF      +288.5 ps        +288.6 ps     +287.4 ps
both    shift  SS      +1,697.4 ps      +1,903.6 ps   +1,697.0 ps
both    shift  FF      +1,825.0 ps      +1,949.8 ps   +1,824.9 ps
======  =====  ======  ===============  ============  ==========

.. code-block:: text

   views check: clock edges PASS
   views check: views PASS
   views check: LEF PASS

The grid outputs read +22.2 ps in the view at SS and 813.8 ps (-0.9 ps in
release 3.0). Each port group's difference from sign-off, with its cause,
is in the integration notes.

The metal-only route test passed on a copy of the final database
(eco_route_test):

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  lvs          7 of 7 items passed, 209 s
   PASS  drc          3 of 3 items passed, 555 s
   nets rerouted: 7
   layers: 7 layers changed: M1 V1 M2 V2 M3 V3 M4
   eco route test: PASS, 700 s in the steps

``make signoff`` ended with exit status 0.

Release bars and other draws
----------------------------

In the same clone, after ``make signoff``:

=====================================  ===================================
Run of ``signoff run``                 Result
=====================================  ===================================
``focsani_10x`` with ``--release``     SIGNOFF PASS, 30 checks, record 23
                                       of 23
``focsani`` with ``--release``         SIGNOFF PASS, 30 checks, record 23
                                       of 23
``focsani_10x``, DRC and mutants,      DRC 0; 30 of 30, 19 of 20
``--seed 2``                           (survivor 103)
``focsani_10x``, DRC and mutants,      DRC 0; 28 of 30, 19 of 20
``--seed 3``                           (survivors 4, 15; 104)
=====================================  ===================================

Survivor 103 (seed 2) and 15 (seed 3) are proved unable to reach a port
(tests/proofs, bench_checks_31).
Mutant 4 (seed 3, ``gate_open`` stuck at 0) survives: only a zero start
state fails it, and no proof was run.
Mutant 104 (seed 3's control draw, ``|sram_ce`` stuck at 1 in the logic of
``u_buffer.busy``) was set aside by rule in release 3.0's seed 3 draw and is
drawn now; it survives and was not studied.
The release's runs took: ``make signoff`` 90 min, ``--release`` 30 min
(``focsani_10x``) and 26 min (``focsani``) on eight cores, seed 2 on four
cores beside CI, seed 3 7 min on fourteen cores.
