release_4_1
===========

Release 4.1 mends two faults of release 4.0's RTL (held_set_clear) and lays
both products out again from the mended RTL with release 4.0's flow and
settings, the SRAM clock gates of the routed repair, and the derivative's
decaps sized again from the still-net count on its new layout.
It is built from the sources of commit beee2bc.

Clean clones
------------

The base was built and signed off in a clean clone of 9d76ebd, the
derivative in a clean clone of beee2bc.
The two commits differ only in the derivative's decap amount in
flow/settings.tcl and in documents, so the base's layout is the same at
both: its final DEF has the same digest (c8fd98a3...) as that of the first
clean clone of the release's RTL (dc0bec0) and of the working tree.

#. In the clone of 9d76ebd, ``make signoff SIGNOFF_ARGS=--record CPUS=7-14
   CHECK_CPUS=10-14`` found both layouts built (the clone had built them
   from dc0bec0, and no stage's inputs had changed), ran the project's
   checks of both beside the sign-off of ``focsani_10x`` and ``focsani``,
   then the grade checks at 904 ps, the floorplan check, the views
   read-back, the LEF comparison and the metal-only route test of the base.
   The recipe's sign-off of ``focsani_compact`` was stopped as it started,
   since that layout had been superseded (below), so the recipe ended with
   an error in the derivative's hand-off checks, which found no sign-off
   report; every step of the base passed. It took 140 minutes.
#. The still-net count on the derivative's layout of that clone (95.8 pF of
   decaps; its power check's SS extraction and full-load activity at 904
   ps) gave 42.99 pF, so the explicit decaps rise to 96.01 pF
   (specification, Decoupling). flow/settings.tcl now asks 96.1 pF
   (beee2bc).
#. In the clone of beee2bc, with the clone of 9d76ebd's synthesis and
   designs copied in, ``make OUTLINE=compact compact-signoff
   SIGNOFF_ARGS=--record CPUS=0-6 CHECK_CPUS=0-6`` laid the derivative out
   again from the scan stage, signed it off with the project's checks
   beside it, and ran its floorplan check, views read-back and LEF
   comparisons. Its final DEF has the digest 8f9f7d11..., as in the working
   tree. It took 74 minutes and ended without an error.

runs/signoff.csv holds the base's figures from the first clone and the
derivative's from the second.

=============================================  ====================================
Step                                           Result
=============================================  ====================================
Sign-off of ``focsani_10x``                    SIGNOFF PASS, 29 passed, 5 N/A
Sign-off of ``focsani``                        SIGNOFF PASS, 29 passed, 5 N/A
Sign-off of ``focsani_compact``                SIGNOFF PASS, 29 passed, 5 N/A
Project's checks, base at 813.8 ps             PASS (scan shift, scan capture,
                                               reset X, power, clocks, spares)
Grade checks, base at 904 ps                   PASS (power, clocks)
Project's checks, derivative at 904 ps         PASS
Floorplan check of both final layouts          PASS
Views read-back, both products                 PASS
LEF against release 2.0's (base), against its  PASS
reference and release 2.0's ports
(derivative)
Metal-only route test, base                    PASS, 1,495 s in the steps
=============================================  ====================================

The N/A checks are frozen, antenna, rebuilt, levels and record (the record
check writes its figures under ``--record``).

The verdicts and the slowest checks, from the three logs:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3420 s
   PASS  drc          3 of 3 items passed, 3552 s
   PASS  mutants      2 of 2 items passed, 3653 s
   SIGNOFF PASS focsani_10x: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  drc          3 of 3 items passed, 2021 s
   PASS  mutants      2 of 2 items passed, 2077 s
   SIGNOFF PASS focsani: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  drc          3 of 3 items passed, 2787 s
   PASS  mutants      2 of 2 items passed, 2905 s
   SIGNOFF PASS focsani_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Figures
-------

=================================  ======================  ======================  ======================
Figure                             Base at 813.8 ps        Base at 904 ps          Compact at 904 ps
=================================  ======================  ======================  ======================
Setup, ``func`` at SS              +21.8 ps                +112.0 ps               +24.9 ps
Hold, ``func`` at FF               +8.8 ps                 +8.8 ps                 +8.8 ps
Setup, ``shift`` at SS             +1,678.8 ps             +1,678.8 ps             +1,698.2 ps
Clock means at SS, sign-off        ``clk`` 242.5,          same                    ``clk`` 231.4,
                                   ``aclk`` 236.2 ps                               ``aclk`` 236.7 ps
Clock means apart, clock report    9.0 ps                  same layout             2.5 ps
SRAM lead at FF, SS                1.4 to 26.0 ps, 19.6    same layout             4.9 to 21.5 ps, 19.4
                                   to 43.1 ps                                      to 37.0 ps
Placed cells, spares               54,535, 1,078 in 49     same layout             53,700, 902 in 41
                                   groups                                          groups
Utilization, sign-off              55.0%                   same layout             71.3%
SLVT, gated flops                  3.4%, 98.1%             same layout             1.3%, 98.3%
IR drop, worse rail                1.54% (VSS)             1.39% (VSS)             1.59% (VSS)
DRC, LVS, equivalence              0, pass, pass           same layout             0, pass, pass
Power of cells, sign-off           10.34 mW full, 36.74%   9.35 mW full, 37.01%    9.13 mW full, 37.40%
                                   quarter, 7.94% idle     quarter, 8.42% idle     quarter, 8.53% idle
Power of cells, own check          9.86 mW full, 35.7%     8.91 mW full, 35.9%     8.73 mW full, 36.6%
                                   quarter, 6.2% idle      quarter, 6.5% idle      quarter, 7.4% idle
Leakage of cells at SS             335.3 uW                same layout             251.2 uW
Decaps                             139 pF                  same layout             95.97 pF (22,066
                                                                                   cells), 831 um2 free
Coverage, mutants                  99.5% lines, 98.3%      same                    same
                                   branches; 30 of 30, 20
                                   of 20
=================================  ======================  ======================  ======================

Power of the standard cells at SS by sign-off's power check of each
workload's window (``signoff run --only power -D power_run=quarter``, and
``idle``, on the same layouts, for the partial workloads), the whole block
less the SRAMs' estimate:

==============  ======================  ======================  ======================  ==========
Workload        Base at 813.8 ps        Base at 904 ps          Compact at 904 ps       Target
==============  ======================  ======================  ======================  ==========
Full load       10.340 mW               9.346 mW                9.133 mW                11.12 mW;
                                                                                        10.01 mW
Quarter load    3.799 mW, 36.74%        3.459 mW, 37.01%        3.416 mW, 37.40%        37%
Idle            0.821 mW, 7.94%         0.787 mW, 8.42%         0.779 mW, 8.53%         11.9%
==============  ======================  ======================  ======================  ==========

The quarter-load target is missed on the derivative and, by 0.01 point, at
904 ps on the base.
Release 4.0's layouts read 36.7% (base, 904 ps) and 36.4% (derivative),
with 0.74 and 0.63 mW idle, so the power that every workload pays rose by
0.05 mW on the base and 0.15 mW on the derivative.
In the idle window, the ``clk`` tree takes 0.33 mW of the base's 0.79 mW and
0.46 mW of the derivative's 0.78 mW, and its ``BUFx12f`` buffers, which
run free ahead of the clock gates, 0.18 and 0.30 mW.
The SRAM gates' swap to ICGx4 moved full-load power by 0.001 mW (the
derivative's first layout, signed off before the swap, against this one).
No fix was tried.

Cells power by sign-off is the whole block less the SRAMs' estimate:
46.31 less 35.97 mW at 813.8 ps, 41.78 less 32.43 mW at 904 ps, 41.56 less
32.42 mW on the derivative.
The derivative's own checks gave the figures of its first layout to the
last digit: the 39 more decaps left its signal wires as they were (80.032 pF
extracted on both).

Release bars
------------

``signoff run --release`` of each level, with its own ``--out``, in the same
clones and on the same layouts, after the ``--record`` runs:

=====================  ==========================================
Level                  Result
=====================  ==========================================
``focsani_10x``        SIGNOFF PASS, 30 passed, record 23 of 23
``focsani``            SIGNOFF PASS, 30 passed, record 23 of 23
``focsani_compact``    SIGNOFF PASS, 30 passed, record 23 of 23
=====================  ==========================================

CI
--

``.ci/run`` from a clean clone of 9d76ebd, with an empty HOME, ``CPUS=0-6``
and ``CHECK_CPUS=0-6``, beside the first clone's recipe, passed in 39
minutes; its sign-off of the bench, coverage and mutants at 904 ps ended
877 s into that run, and the bench at 813.8 ps took 176 s (bench_build).
From a clean clone of 1305a83, with the same settings, beside the sign-off
runs above, it passed in 47 minutes.

Other draws, on the same layouts:

=========================================  ==========================================
Run                                        Result
=========================================  ==========================================
``focsani_compact --seed 2``               SIGNOFF PASS, 30 passed; DRC 0; mutants 30
                                           of 30, control 19 of 20 (106 survives)
``focsani_10x --seed 3``                   SIGNOFF PASS, 30 passed; DRC 0; mutants 28
                                           of 30 (4, 15 survive), control 19 of 20
                                           (104 survives)
=========================================  ==========================================

Mutant 106 (``rtl/phase_fitter.sv``: the select of bit 16 of
``u_fitter.cfo``'s update stuck at 1, so that bit always takes the saturated
value) is new and was not studied; mutants 4,
15 and 104 survived release 3.1's seed-3 draw too, and tests/proofs proves
that 15 reaches no port.

Not run
-------

- ``--seed 3`` of ``focsani_compact`` and ``focsani``, ``--seed 2`` of the
  base's levels, and a test or proof for mutant 106.
- A fix of the quarter-load ratio, and a study of why the decap stage
  stopped 0.13 pF short of the amount asked.
- A dynamic droop analysis of either layout.
