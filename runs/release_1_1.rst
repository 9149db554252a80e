Release 1.1
===========

Release 1.1 is commit 33e0296.
In a fresh clone of 5745cbf, on eight threads:

#. ``make signoff SIGNOFF_ARGS=--record`` rebuilt every stage from the RTL to
   the GDS, with the final DEF equal byte for byte to the working tree's
   (SHA-256 91c7ec3d), and gave SIGNOFF PASS with 29 checks passed; the
   record check, which ``--record`` renews, was not applicable.
   Then ``make checks`` passed (scan shift on all 16 chains, reset X on RTL
   and netlist, power, clocks), and ``make views-check`` read every view
   back: 111 items passed and none failed, the SPEF view reading setup at SS
   +23.4 ps against sign-off's +24.0 ps.
   It took 44.2 minutes.
#. runs/signoff.csv from that run was committed as 33e0296, and the clone
   moved to it; the file is the same byte for byte.
#. ``signoff run signoff/focsani.toml --release`` on that build:

   .. code-block:: text

      PASS  record       23 of 23 items passed, 0 s
      SIGNOFF PASS focsani: 30 passed; not applicable: frozen, antenna, rebuilt, levels

#. ``--only drc,mutants`` with ``--seed 2`` and ``--seed 3``, beside the
   release run.
#. ``--only power -D power_run=quarter`` and ``idle``, with the whole run's
   full load, on the same layout in the working tree (the final DEF is the
   same file).

Power
-----

Standard cells at SS by sign-off's power check of each workload's window,
and by the project's toggle-count check in ``make checks``:

=============  ================  ================  ================  ================  ==========
Workload       Sign-off, 1.0     Sign-off, 1.1     Own check, 1.0    Own check, 1.1    Target 1.1
=============  ================  ================  ================  ================  ==========
Full load      10.01 mW          9.22 mW           9.49 mW           8.79 mW           10.01 mW
Quarter load   3.94 mW, 39.4%    3.37 mW, 36.6%    3.60 mW, 37.9%    3.11 mW, 35.4%    37%
Idle           1.19 mW, 11.9%    0.70 mW, 7.6%     0.89 mW, 9.3%     0.50 mW, 5.6%     11.9%
=============  ================  ================  ================  ================  ==========

Release 1.0's figures are power_windows' on the layout of cba7495.
All three targets hold by both checks.
``scripts/power_breakdown.py`` on release 1.1's three instance tables:

=============  =====  =======  =====  ==============  =================  ============================
Unit           full   quarter  idle   full less idle  quarter less idle  quarter beyond the tone rate
=============  =====  =======  =====  ==============  =================  ============================
top            0.063  0.020    0.002  0.061           0.018              -0.001
u_axi          0.061  0.061    0.061  0.000           0.000              +0.000
u_buffer       1.340  0.499    0.042  1.298           0.457              +0.039
u_cordic       0.056  0.043    0.033  0.022           0.010              +0.003
u_correlator   2.128  0.651    0.125  2.003           0.526              -0.119
u_csr          0.089  0.081    0.074  0.015           0.007              +0.002
u_derotator    1.287  0.453    0.100  1.187           0.353              -0.030
u_descrambler  1.158  0.400    0.042  1.116           0.359              -0.001
u_fitter       0.048  0.041    0.039  0.010           0.002              -0.001
u_ingress      0.451  0.156    0.012  0.439           0.144              +0.002
u_interleaver  1.233  0.460    0.062  1.171           0.397              +0.020
u_reference    0.977  0.344    0.022  0.955           0.322              +0.015
u_reset        0.037  0.037    0.037  0.000           0.000              +0.000
u_sequencer    0.038  0.038    0.039  -0.001          -0.001             -0.000
u_writer       0.257  0.089    0.008  0.249           0.081              +0.001
all            9.221  3.372    0.697  8.525           2.675              -0.070
=============  =====  =======  =====  ==============  =================  ============================

======================  =====  =======  =====
Group, mW               full   quarter  idle
======================  =====  =======  =====
clock, dynamic          2.438  0.990    0.220
sequential, dynamic     2.596  0.848    0.039
combinational, dynamic  3.857  1.177    0.004
leakage                 0.330  0.357    0.434
all                     9.221  3.372    0.697
======================  =====  =======  =====

Against release 1.0 (power_breakdown), the fixed part fell from 1.19 to
0.70 mW: leakage from 0.81 to 0.43 mW (the recovery took the layout from
3,297 SLVT and 20,811 LVT cells to 2,352 and 7,149, and RVT from 28,000 to
42,607), and the AXI front end from 0.205 to 0.061 mW at idle (its gates).
The per-tone part fell from 8.82 to 8.53 mW, mostly the same leakage.

Timing and layout
-----------------

==============================  ==================  ==================
Figure                          Release 1.0         Release 1.1
==============================  ==================  ==================
Setup, func at SS               +35.9 ps            +24.0 ps
Hold, func at FF                +8.9 ps             +8.9 ps
Hold, shift at FF               +8.9 ps             +8.8 ps
Setup, shift at SS              +1,694.2 ps         +1,657.8 ps
Synthesized cells               43,436              43,358
Placed cells, routed            52,523              52,108
Utilization, placed             53.1%               53.0%
Static IR drop, VSS             1.42%               1.47%
Clock means apart at SS         1.0 ps              3.1 ps
SLVT share                      7.8%                4.5%
Flops behind clock gates        98.4%               99.5%
Coverage, lines and branches    99.4%, 98.4%        99.4%, 98.0%
Mutants, all and control        28 of 30, 19 of 20  29 of 30, 19 of 20
==============================  ==================  ==================

The worst setup path is the derotator's multiplier again
(``u_derotator.tone_operand`` to a product register), and the worst hold
paths are scan-input links.
Setup fell by 11.9 ps, as the recovery leaves 20 ps on the router's
extraction, which reads about 4 ps below sign-off's here.
The three branches that coverage now misses are the held-value arms of
registers behind the AXI front end's gates (``rtl/axi_lite_slave.sv`` lines
137, 164 and 225): each gate opens only with its registers' enable, so the
arm runs only in scan mode.

Other draws
-----------

=====================  ==============  ===================  ===================
Figure                 Default draw    ``--seed 2``         ``--seed 3``
=====================  ==============  ===================  ===================
DRC windows, markers   79 of 392, 0    79 of 392, 0         79 of 392, 0
judged
Markers in stock       49,351          49,791               51,755
rules, not judged
Mutants, all           29 of 30        30 of 30             28 of 30
Mutants, control       19 of 20        19 of 20             19 of 20
Survivors              31, 111         102                  5, 15, 112
=====================  ==============  ===================  ===================

No draw found a DRC marker.
Every survivor is one that release 1.0's draws left, with its reason in
release_1_0: 31 (a sequencer state bit that no input reaches), 111 and 112
(SRAM enables that only the assertions beside them see; sign-off's faults
check plants 111), 102 (bank 1's offset bit rewritten with the value just
written), 5 (the gates not opened in reset, while every gated register
resets asynchronously) and 15 (a ``fill_done`` pulse without its reset,
cleared one edge into any reset).
No survivor lies in the AXI front end.
Release 2.0's mutants folders give the right reason for 111: no port shows
it, and sign-off's proof and its rule for a RAM's idle pins reach no verdict
on it (release_2_0).

Not run: a dynamic droop analysis, and any SRAM view but the typical one.
