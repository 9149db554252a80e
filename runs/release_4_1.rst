release_4_1
===========

Release 4.1 mends two faults of release 4.0's RTL (held_set_clear) and lays
both products out again from the mended RTL with release 4.0's flow and
settings, and the SRAM clock gates of the routed repair.
It is built from the sources of commit dc0bec0.

Clean clone
-----------

In a clean clone of dc0bec0, ``make signoff SIGNOFF_ARGS=--record
CPUS=0-7 CHECK_CPUS=8-11`` built both layouts, started the project's checks
of both, and ran the sign-off of ``focsani_10x``.
The machine was shared with a CI run, and each sign-off's bench builds took
most of an hour, so the recipe was stopped 56 minutes into that sign-off,
with it and both checks left running, and the other steps of the recipe
were run by hand in the same clone with the recipe's command lines: the
sign-off of ``focsani`` and of ``focsani_compact`` with ``--record`` (``-j
4`` for ``-j 8``), the grade checks at 904 ps, the floorplan check, the LEF
comparison and the metal-only route test.
With four sign-off runs on the machine, it ran out of memory and stopped
the ``focsani_10x`` sign-off 92 minutes in; it was started again when that
was seen, 12 minutes later.

Both layouts equal those of the working tree, by the digest of their DEFs
(base c8fd98a3..., derivative 15ab5c63...).

==========================================  ====================================
Step                                        Result
==========================================  ====================================
Sign-off of ``focsani_10x``                 stopped by the memory limit, run
                                            again, not finished
Sign-off of ``focsani``                     not finished (lock, design, size,
                                            placement, structure, grid, LVS,
                                            crossings passed)
Sign-off of ``focsani_compact``             not finished (lock, design, size,
                                            placement, structure, grid, LVS,
                                            equivalence, crossings,
                                            parasitics, electrical, slack,
                                            corners passed)
Project's checks of the base at 813.8 ps    PASS (scan shift, scan capture,
                                            reset X, power, clocks, spares)
Power and clocks of the base at 904 ps      PASS
Project's checks of the derivative          PASS
at 904 ps
Floorplan check, base, final layout         PASS
LEF against release 2.0's, base             PASS
Metal-only route test, base                 PASS, 1,495 s in the steps
Views read-back, derivative's hand-off      not run: they read the sign-off
checks                                      runs
Slack of ``focsani_10x`` on the same        PASS, setup +21.8 ps at SS, hold
final layout, in the working tree           +8.8 ps at FF
(``--only slack,electrical``)
==========================================  ====================================

Figures of the project's checks:

==================================  ====================  ====================
Figure                              Base                  Compact
==================================  ====================  ====================
Cells with spares                   54,535                53,700
SLVT, gated flops                   3.4%, 98.1%           1.3%, 98.3%
Power of cells at 904 ps            8.91 mW full, 35.9%   8.73 mW full, 36.6%
                                    quarter, 6.5% idle    quarter, 7.4% idle
Power of cells at 813.8 ps          9.86 mW full, 35.7%   n/a
                                    quarter, 6.2% idle
Leakage of cells at SS              335.3 uW              251.2 uW
Clock means apart at SS             9.0 ps                2.5 ps
SRAM lead at FF, SS                 1.4 to 26.0 ps, 19.6  4.9 to 21.5 ps, 19.4
                                    to 43.1 ps            to 37.0 ps
Spares                              1,078 in 49 groups,   902 in 41 groups,
                                    17.46 um              18.42 um
==================================  ====================  ====================

Not run
-------

- The whole sign-off of any level to its verdict, the views read-back and
  the derivative's hand-off checks.
- ``signoff run --release`` and the other draws of DRC and mutants
  (``--seed 2``, ``--seed 3``) of any level.
- A CI run from a clean clone passed the unit benches, the reset reach
  check, the SDC view test and the sign-off command's bench, coverage and
  mutants at 904 ps (and failed its lock item, which has no lock folder
  beside that clone), and the bench at 813.8 ps; it was stopped before the
  enable checks, the flow's checks and ``compact-ci`` to free the machine.
- A dynamic droop analysis of either layout, and the still-net count of
  the decoupling on either new layout: the base keeps the specification's
  139 pF and the derivative the 95.8 pF that release 4.0's layout asked
  for (compact_decap).
