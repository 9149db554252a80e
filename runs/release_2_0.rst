Release 2.0
===========

Release 2.0 is commit 5c26465: release 1.2's function in the sources, laid
out again on release 1.1's floorplan with 1,078 spare cells in 49 groups
(specification, Spare cells and metal-only changes).
In a fresh clone of 9f45516, on eight threads (cores 0-7):

#. ``make signoff SIGNOFF_ARGS=--record`` built every stage from the
   sources, signed the final layout off, ran the project's checks and the
   floorplan check on it, built the hand-off views and read them back. The
   final DEF equals the working tree's byte for byte (SHA-256 745e4531...).
   The whole run took 51 minutes:

   .. code-block:: text

      SIGNOFF PASS focsani: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
      checks: PASS
      floorplan check: all passed
      views check: PASS

   The figures that it recorded are release 2.0's runs/signoff.csv
   (5c26465).
#. ``signoff run signoff/focsani.toml --release`` on that build:

   .. code-block:: text

      PASS  drc          3 of 3 items passed, 915 s
      PASS  mutants      2 of 2 items passed, 1016 s
      PASS  record       23 of 23 items passed, 0 s
      SIGNOFF PASS focsani: 30 passed; not applicable: frozen, antenna, rebuilt, levels

#. ``--only drc,mutants`` with ``--seed 2`` (cores 8-11) and ``--seed 3``
   (cores 12-14), beside the release run:

   .. code-block:: text

      --seed 2:  PASS  drc  0 violations;  PASS  mutants  30 of 30, 19 of 20; survivor 102
      --seed 3:  PASS  drc  0 violations;  PASS  mutants  28 of 30, 18 of 20; survivors 5, 15, 103, 112

   The survivors of every draw are release 1.2's. 103, 111 and 112 change
   only an enable, which no port shows, and 5 only when the gates open in
   reset; enable_checks gives why no bench that sign-off takes can see
   them, and the project's enable check that catches faults of their kind on
   the RTL.
   The right reason for 103, 111 and 112 is in each draw's
   ``mutants/proofs``: sign-off's proof and its rule for a RAM's idle pins,
   which set aside 9 and 95 in the default draw, ended without a verdict on
   them, so they stay survivors.

Figures
-------

=====================================  ==========================================
Figure                                 Release 2.0
=====================================  ==========================================
Setup at SS, ``func``                  +24.9 ps
Hold at FF                             +9.2 ps (``scan_in[6]`` to its chain's
                                       first flop in ``shift``; +9.4 ps in
                                       ``func``)
Setup at SS, ``shift``                 +1,684.6 ps
Placed cells (sign-off)                53,446, spares in
Utilization                            53.5% at placement with the spares;
                                       54.5% routed without fill and decaps
Spares                                 49 groups, 1,078 cells, 148.1 um2;
                                       largest move in detailed placement
                                       0.59 um
Spare masters kept                     1,078 of 1,078 (spare map)
Farthest logic cell from a group       17.36 um for every function
Spare leakage at SS                    8.40 uW, 2.8% of the cells' 303.1 uW
                                       as printed; 7.49 uW, 2.5% by the
                                       mended sum (release_2_1)
Decaps                                 34,333 cells, 139.0 pF of 139.0 pF
Gap check at placement                 147 tied pins of spares left out, in
                                       both modes
Static IR drop                         1.46% (VDD), 1.46% (VSS)
Clock means at SS (sign-off)           ``aclk`` 233.4 ps, ``clk`` 235.7 ps
Clock report, extracted, SS            ``aclk`` 5.6 ps before ``clk``
SLVT share                             4.0% of 53,446 cells, spares in
Gated flops                            10,291 of 10,487 (98.1%), the 147
                                       spare flops counted ungated
Scan shift                             16 chains of 645 to 646 flops, 32
                                       passes; 147 spare flops set apart
Coverage                               99.4% lines, 98.0% branches
Mutants, default draw                  29 of 30, 19 of 20; survivors 31, 111
Views read back                        111 of 111 items
=====================================  ==========================================

Power
-----

Standard cells at SS, without the SRAMs, spares in, by sign-off's power check
of each workload's window (``--only power -D power_run=quarter`` and
``idle`` on the same layout in the working tree, whose final DEF is the
same file) and by the project's toggle-count check in ``make signoff``:

=============  ================  ================  ================  ================  ==========
Workload       Sign-off, 1.2     Sign-off, 2.0     Own check, 1.2    Own check, 2.0    Target
=============  ================  ================  ================  ================  ==========
Full load      9.27 mW           8.88 mW           8.83 mW           8.45 mW           10.01 mW
Quarter load   3.40 mW, 36.7%    3.23 mW, 36.3%    3.13 mW, 35.5%    2.97 mW, 35.1%    37%
Idle           0.71 mW, 7.7%     0.65 mW, 7.3%     0.51 mW, 5.7%     0.46 mW, 5.4%     11.9%
=============  ================  ================  ================  ================  ==========

The new placement and leakage recovery (11,231 cells to RVT at the 100 ps
step, where the 150 ps step was taken back) give 0.39 mW less at full load
than release 1.2; the spares add 8.4 uW of leakage and no switching.
