Fourth whole sign-off
=====================

With the outline fixed, the clock trees balanced (route_clock_balance), the
setup margin at global routing (route_setup_margin) and 139 pF of decaps
(decap_first), ``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone
of commit cba7495 on 8 threads, rebuilt every stage from the RTL to the GDS,
ran every check in 23 minutes, and then the project's own checks:

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 166 s
   PASS  slack        45 of 45 items passed, 252 s
   PASS  routing      6 of 6 items passed, 703 s
   PASS  power        4 of 4 items passed, 893 s
   PASS  ir           2 of 2 items passed, 1027 s
   PASS  drc          3 of 3 items passed, 1042 s
         note: the deck ran on 79 of the die's 392 windows; --seed draws others
         note: 49451 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1137 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 71 s
   SIGNOFF PASS focsani: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Nothing is pending, and runs/signoff.csv holds this run's figures.
The third run, on commit 0f4e7f2 with the same layout, failed crossings
alone: the power variable's ``[vars]`` table had taken ``related_clocks``
into it, so the 70,608 paths between ``aclk`` and ``clk`` were unlisted.
Commit cba7495 moved the table.

======  ======  =============  ============
Mode    Corner  Setup WNS      Hold WNS
======  ======  =============  ============
func    SS      +35.9 ps       +21.8 ps
func    TT      +182.4 ps      +12.9 ps
func    FF      +248.5 ps      +8.9 ps
shift   SS      +1,694.2 ps    +21.8 ps
shift   TT      +1,774.6 ps    +12.9 ps
shift   FF      +1,819.7 ps    +8.9 ps
======  ======  =============  ============

TNS is 0 in every mode and corner.

=============================  ==========================================
Figure                         Value
=============================  ==========================================
Die, core                      277.56 x 138.78 um (38,520 um2, the goal's
                               bound), core 273.24 x 134.46 um
Cells placed, cell area        52,523 cells, 8,437 um2 (without taps,
                               fillers and decaps)
Utilization                    54.1% (79.9% with the decaps)
Global routing overflow        0
Wire, vias                     508,446 um, 577,691 vias
Router markers, DRC markers    0, 0
IR drop, worst rail            1.42% (9.0 mV) against 3%
Power at SS, full-load window  42.4 mW: SRAMs 32.4, cells 10.0 (clock
                               2.54, sequential 3.08, combinational 4.38)
Clock tree                     mean arrival clk 244.0 ps, aclk 244.2 ps at
                               SS; skew 46.5 ps, slew 45.6 ps, port skew
                               15.1 ps
Mutants                        28 of 30, 19 of 20; survivors 17, 31 and 111
Coverage                       99.0% lines, 98.4% branches
=============================  ==========================================

Power and IR drop rest on the SRAM's typical view and the 3 mW given for
each SRAM, so they are estimates.

Worst paths
-----------

``scripts/worst_paths.tcl`` read this run's layout and its SPEF of each
corner with the ``func`` constraints, and listed the five worst endpoints
over all path groups, with the stage that takes the most time.
Its worst slacks equal sign-off's.

Setup at SS (CORDIC is u_cordic, register read u_axi to u_csr, derotator
u_derotator.g_lane[0].u_multiply):

=====================  =========================  =======  ====================================
Start                  End                        Slack    Largest stage
=====================  =========================  =======  ====================================
iteration[3]           y[9]                       +35.9    57.2 ps, AO222x2 of the shift mux
iteration[3]           y[38]                      +36.8    56.9 ps, AO332x1 of the shift mux
req_addr[2], aclk      resp_rdata[1], clk         +37.5    48.3 ps, OR2x4 of the read decode
cosine_operand[3]      imag_cosine[14]            +37.5    77.3 ps, FAx1 of the multiplier
iteration[3]           x[9]                       +38.2    60.7 ps, AO332x1 of the shift mux
=====================  =========================  =======  ====================================

Hold at FF, each from a flop's scan output to the next flop's scan input:

====================================  =====================================  =======
Start                                 End                                    Slack
====================================  =====================================  =======
u_correlator.imag_low[1][0]           u_correlator.product_im[0][19]         +8.9
u_correlator.multiply_tag[1]          u_correlator.pair_re[37]               +9.0
u_correlator.newest_word[70]          u_correlator.newest_word[4]            +9.1
u_csr.weights[1495]                   u_csr.weights[1575]                    +9.2
u_interleaver.staging[64]             u_interleaver.derotator_in_tag[3]      +9.2
====================================  =====================================  =======

What limits each class, and what would be tried next:

* CORDIC: the iteration counter selects the arithmetic shift of x and y
  through wide AO222 and AO332 multiplexers, each driven by one counter bit.
  Next: a one-hot copy of the iteration for each operand, or the shift
  amount registered a cycle early; both are RTL changes after the freeze.
* Register read: ``aclk`` request registers through the register file's
  address decode and 32-bit read multiplexer into ``clk``; the path lost the
  47 ps that ``aclk`` used to lead by. Next: useful skew on the
  ``resp_rdata`` capture flops (later clock), as the paths out of them have
  a full ``aclk`` cycle.
* Derotator multiplier: a chain of full adders; next: size the carry chain's
  FAx1 cells up or map the partial-product tree for delay in synthesis.
* Hold: each is a direct QN-to-SI link between neighbouring flops whose
  capture clock comes from another clock gate 22 ps later than the launch
  clock (less 15 ps of common-path pessimism removal), against a 30 ps
  clock-to-output at FF; the repair kept its 10 ps margin and stopped there.
  Next: a larger hold margin for scan inputs, or chains stitched within each
  clock gate's leaf, which takes the skew away.

Project checks
--------------

``make checks`` after the sign-off, on the same layout (the third run's
clone, whose final DEF is the same byte for byte):

======================  ==============================================  ===========
Check                   Result                                          Record
======================  ==============================================  ===========
Scan shift              16 chains of up to 646 flops, resets inactive   check_scan
                        and asserted: pass
Reset X, RTL, netlist   no control output unknown after reset: pass     check_reset_x
Power                   cells 9.49 mW full load, quarter 37.9%, idle    check_power
                        9.3%; 98.4% of flops gated; SLVT 7.8%: pass
Clocks                  means 1.0 ps apart at SS, 4.0 ps at FF; SRAMs   check_clocks
                        10.2 to 41.0 ps ahead of their input registers
                        at SS: pass
======================  ==============================================  ===========
