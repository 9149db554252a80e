release_3_0
===========

Release 3.0, the 1.2288 GHz grade and the new base.
In a clean clone of 0784a1b, ``make signoff SIGNOFF_ARGS=--record`` (70 min,
sign-off on cores 0-7, the project's checks on cores 8-14) built the flow
from the sources and signed the final layout off with
``signoff/focsani_10x.toml`` and ``signoff/focsani.toml``.
Its final DEF (SHA-256 95f20017...) equals the working tree's.
The quarter and idle figures come from ``signoff run ... --only power -D
power_run=quarter`` (and ``idle``, ``workload``) of each configuration on
the same layout; the release bars and the two other draws are below.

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
Placed cells              53,955              53,955
Mutants                   28 of 30, 20 of 20  28 of 30, 20 of 20
Coverage, lines,          99.5%, 98.3%        99.5%, 98.3%
branches
DRC violations            0                   0
Latency, interval         1,557, 3,273        1,557, 3,273
                          cycles              cycles
========================  ==================  ==================

Both draws leave survivors 26 and 34.
Mutant 26 inverts bit 1 of the weight number in the write decode of
``weight_loaded`` (``rtl/csr.sv``), so a weight write marks another weight
as loaded; the system bench reads no weight that it has not written.
The control unit bench catches it: planted in a scratch copy, every run
failed (``weight 0.10 is 09f9, model 0000``).
Mutant 34 is release 2.x's sequencer state survivor (release_2_1).

The project's checks
--------------------

``make checks`` at 813.8 ps and the power and clock checks again at 904 ps
(``make grade-checks``) passed:

===========================  ===============================================
Check                        Result
===========================  ===============================================
Scan shift                   16 chains, 10,399 flops, every bit; 147 spare
                             flops set apart
Reset X                      26 of 26 control outputs known, RTL and netlist
Power, own check, 813.8 ps   9.87 mW full, quarter 35.3%, idle 5.5%
Power, own check, 904 ps     8.91 mW full, quarter 35.5%, idle 5.8%
Gated flops                  10,356 of 10,552 (98.1%), the 147 spares ungated
SLVT                         3.8% of 53,955 cells
Clock trees at SS            clk mean 238.1 ps, aclk 236.0 ps, 2.1 ps apart
Clock trees at FF            clk mean 138.1 ps, aclk 141.1 ps
Spare map                    49 groups, 1,078 spares, masters as placed;
                             farthest logic cell 17.40 um from each function
Floorplan                    pass; utilization 54.8% routed with spares
===========================  ===============================================

Views
-----

``make views-check`` read every view back against both sign-off runs and
failed 4 items, all setup at SS in ``func``:

======  =====  ======  ===============  ============  ==========
Grade   Check  Corner  Netlist and      Liberty as    Sign-off
                       SPEF             a cell
======  =====  ======  ===============  ============  ==========
10x     setup  SS      -0.9 ps          -2.0 ps       +15.8 ps
10x     hold   SS      +30.0 ps         +38.2 ps      +30.0 ps
10x     setup  FF      +198.3 ps        +198.4 ps     +197.2 ps
10x     hold   FF      +9.1 ps          +11.2 ps      +9.1 ps
904     setup  SS      +89.3 ps         +88.2 ps      +106.0 ps
904     setup  FF      +288.5 ps        +288.6 ps     +287.4 ps
both    shift  SS      +1,697.4 ps      +1,903.6 ps   +1,697.0 ps
both    shift  FF      +1,825.0 ps      +1,949.8 ps   +1,824.9 ps
======  =====  ======  ===============  ============  ==========

The failing path is the grid outputs (setup -0.9 ps flat, -2.0 ps as a
cell, at 813.8 ps).
The SDC view writes each output budget as a number against the clock port's
edge, while sign-off's constraints count it from the mean clock arrival with
a reference pin, which gives the common part of the launch clock path its
reconvergence credit; the view reads outputs up to 21.6 ps worse.
The abstract equals release 2.0's in size, pins, layers, shapes and order,
a top routed to all 279 pins with no marker, and the clock-edge check
passed: the worst path from ``aclk`` into ``clk`` keeps +10.9 ps at SS at
813.8 ps (``clk`` sharp, ``aclk`` driven by a BUFx2), into the register
file's registered decode.
So ``make signoff`` exits with an error on the views.

Release bars and other draws
----------------------------

In the same clone, after ``make signoff``:

=====================================  ===================================
Run of ``signoff run``                 Result
=====================================  ===================================
``focsani`` with ``--release``         SIGNOFF PASS, 30 checks, record 23
                                       of 23
``focsani_10x`` with ``--release``     SIGNOFF PASS, 30 checks, record 23 of 23
``focsani_10x``, DRC and mutants,      DRC 0; 30 of 30, 19 of 20
``--seed 2``                           (survivor 103)
``focsani_10x``, DRC and mutants,      DRC 0; 28 of 30, 20 of 20
``--seed 3``                           (survivors 4, 15)
=====================================  ===================================

Survivor 103 of seed 2 holds bit 1 of the phase fitter's condition for
loading ``cfo`` at 1; survivors 4 (``gate_open`` stuck at 0 at the top) and
15 (``u_writer.fill_done`` never reset) are those of seed 3.
All three lie in units that release 3.0 did not change, and none was given
a new test in this release.
