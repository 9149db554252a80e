Release 2.1
===========

Release 2.1 is commit 6c63f18: ``EVENTS`` bit 5 ``OVERRUN`` as a
metal-only ECO on release 2.0's routed database, which stays the base
(specification, RTL freeze; eco_overrun).
In a fresh clone of d75d26f, on eight threads (cores 0-7, the project's
checks on 8-11):

#. ``make signoff SIGNOFF_ARGS=--record`` built release 2.0 from the sources
   (its final DEF equal to release 2.0's, SHA-256 745e4531...), signed it
   off with signoff/focsani.toml, ran the ECO on it (its DEF equal to the
   working tree's, SHA-256 1a2133bd...), signed the ECO off with
   signoff/focsani_overrun.toml, ran the project's checks and the floorplan
   check on the ECO's layout, built the hand-off views from it, read them
   back, and compared its abstract with release 2.0's. The whole run took
   112 (the project's power check spent about 40 minutes compiling its simulation) minutes:

   .. code-block:: text

      SIGNOFF PASS focsani: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
      SIGNOFF PASS focsani_overrun: 30 passed; not applicable: antenna, rebuilt, levels, record
      eco: base build/flow/final/final.def is release 2.0's, SHA-256 745e4531...
      layers: 7 layers changed: M1 V1 M2 V2 M3 V3 M4
      checks: PASS
      floorplan check: all passed
      views check: PASS
      views check: LEF PASS

   The figures that it recorded are release 2.1's runs/signoff.csv
   (6c63f18); release 2.0's rows are unchanged.
   The project's checks printed two figures that later commits mend: the
   spare leakage as 0.05 uW, the last row's total power, where the mended
   check gives 7.49 uW on the same netlist, and the gated flops with "the 147
   spare flops counted ungated", where 146 are (10,292 of 10,487 flops
   gated, 98.1%).
#. ``signoff run signoff/focsani_overrun.toml --release`` on that build:

   .. code-block:: text

      PASS  drc          3 of 3 items passed, 1243 s
      PASS  mutants      2 of 2 items passed, 1364 s
      PASS  record       23 of 23 items passed, 0 s
      SIGNOFF PASS focsani_overrun: 31 passed; not applicable: antenna, rebuilt, levels

#. ``--only drc,mutants`` with ``--seed 2`` and ``--seed 3`` (cores 12-14,
   one after the other):

   .. code-block:: text

      --seed 2:  PASS  drc  0 violations;  PASS  mutants  30 of 30, 19 of 20; survivor 102
      --seed 3:  PASS  drc  0 violations;  PASS  mutants  28 of 30, 18 of 20; survivors 5, 15, 103, 112

   The survivors of every draw are release 2.0's. Two draws picked the new
   logic, and the bench caught both: ``u_csr.events[5]`` stuck at 1 in the
   default draw (run ``malformed``) and ``events[0]`` stuck at 0 in the set
   term ``event_done & events[0]`` in ``--seed 2`` (run ``narrow``).

Figures
-------

=====================================  ==================  ==================
Figure                                 Release 2.0         Release 2.1
=====================================  ==================  ==================
Setup at SS, ``func``                  +24.9 ps            +4.2 ps (bit-5 read)
Setup at FF, ``func``                  +247.1 ps           +247.6 ps
Setup at SS, ``shift``                 +1,684.6 ps         +1,684.6 ps
Hold at FF, ``func``                   +9.4 ps             +9.4 ps
Hold at FF, ``shift``                  +9.2 ps             +9.4 ps
Hold at SS, both modes                 +26.6 ps            +26.6 ps
Cells added, removed, moved, resized   n/a                 0, 0, 0, 0
Nets rerouted                          n/a                 17 (goal 34)
Layers changed                         n/a                 M1 to M4, V1 to V3
Placed cells                           53,446              53,446
Wire length (sign-off)                 504,485 um          504,635 um
Static IR drop                         1.46%               1.46%
Clock means at SS (sign-off)           ``aclk`` 233.4 ps,  ``aclk`` 233.4 ps,
                                       ``clk`` 235.7 ps    ``clk`` 235.7 ps
SLVT share                             4.0%                4.0%
Spares used                            0                   7 of 1,078
Spare leakage at SS                    7.49 uW             7.49 uW (mended
                                                           check)
Gated flops                            10,291 of 10,487    10,292 of 10,487
Farthest logic cell from a group       17.36 um            17.36 um; from a
                                                           free one 25.70 um
                                                           for andor, orand,
                                                           clearflop, mux
Coverage                               99.4%, 98.0%        99.4%, 98.0%
Mutants, default draw                  29 of 30, 19 of 20  29 of 30, 19 of 20
Synthesized cells (reference)          43,479              44,017
=====================================  ==================  ==================

Power
-----

Standard cells at SS, without the SRAMs, spares in, by sign-off's power check
of each workload's window (the full load in the ECO's sign-off; ``--only
power -D power_run=quarter`` and ``idle`` on the same layout in the working
tree, whose ECO DEF is the same file) and by the project's toggle-count
check in ``make signoff``:

=============  ================  ================  ================  ================  ==========
Workload       Sign-off, 2.0     Sign-off, 2.1     Own check, 2.0    Own check, 2.1    Target
=============  ================  ================  ================  ================  ==========
Full load      8.88 mW           8.88 mW           8.45 mW           8.45 mW           10.01 mW
Quarter load   3.23 mW, 36.3%    3.23 mW, 36.3%    2.97 mW, 35.1%    2.97 mW, 35.1%    37%
Idle           0.65 mW, 7.3%     0.65 mW, 7.3%     0.46 mW, 5.4%     0.46 mW, 5.4%     11.9%
=============  ================  ================  ================  ================  ==========

The one new register sits behind the register file's root gate and its
gates switch only on ``EVENTS`` writes and last beats, so no figure moves by
more than 0.01 mW.
