eco_overrun
===========

Release 2.1's change: ``EVENTS`` bit 5 ``OVERRUN`` as a metal-only ECO on
release 2.0's routed database (specification, RTL freeze and Spare cells and
metal-only changes; interface, ``EVENTS``).
The figures below come from the working tree with the patch as effd8b4
commits it (its case generator wrapped one line differently, which changes
no case), eight threads on cores 0-7: ``make eco``, then ``signoff run
signoff/focsani_overrun.toml`` (every check) and ``--only power -D
power_run=quarter`` and ``idle``.
release_2_1 repeats the ECO and its sign-off from a clean clone of d75d26f,
with the same ECO DEF (SHA-256 1a2133bd...) and figures, and runs the
project's checks on it.

Patch
-----

eco/overrun.patch changes the copy of release 2.0's sources that make builds
in build/eco/src:

==========================  =================================================
File                        Change
==========================  =================================================
rtl/csr.sv                  ``events``, ``event_set`` and ``event_clear``
                            take 6 bits; ``event_set[5] = event_done &
                            events[0] & ~event_clear[0]``; the read of
                            ``EVENTS`` returns the 6 bits
tb/focsani_tb.sv            ``OVERRUN`` judged at every ``EVENTS`` read
                            against the bench's own model; firmware's read
                            sequence as a task; the interface's rows at both
                            ``clk`` phases of an access in run ``clipped``,
                            and each reset alone and both together at their
                            minimum length in traffic, with an ``EVENTS``
                            read in the first cycle after each, in run
                            ``resets``
model/make_cases.py,        38 small antennas in case ``clipped`` for the
tests/cases/clipped         rows, every earlier antenna unchanged
model/check_model.py        The five antennas of the firmware rows have
                            distinct, nonzero offsets
tests/unit/tb_control.sv    The control path's unit bench models bit 5
model/README.rst,           The model has no register file, so the bench
tests/cases/README.rst      follows the events itself; the new antennas
==========================  =================================================

The bench's notes count the rows (clk phase 0 + 1)::

   clipped: OVERRUN rows checked at clk phase 0+1: a) last beat with DONE set 4+4, with DONE clear 9+9;
            b) in the cycle of a write clearing DONE 1+1, of another EVENTS write 1+1; c) in the cycle of
            its own clear 1+1; d) rst_n alone 0+1, aresetn alone 0+1; e) between firmware's reads 2+2;
            f) broken after good, read by firmware 2+2; g) 1 to OVERRUN alone 1+1, second overrun 1+1
   resets:  OVERRUN rows checked at clk phase 0+1, each reset at its minimum length in traffic with
            OVERRUN set and EVENTS read in its first cycle: d) rst_n alone 1+2, aresetn alone 1+1,
            both together 1+1

Eleven faults planted by hand in scratch copies of csr.sv each failed the
bench and the unit bench: the set term without ``~event_clear[0]``, any
``EVENTS`` write blocking the set, the set without the ``DONE`` term, the
clear winning over the event, ``OVERRUN`` cleared by ``aresetn``, kept through
``rst_n``, not sticky, never cleared, a write of bit 5 also clearing
``DONE``, the read leaving bit 5 out, and release 2.0's csr.sv.
Rows a to c and e to g run with the tone stream held and each last beat
released by the bench; only row d runs in traffic.

Synthesis of the copy (the change's reference): 44,025 cells, 10,341
registers, one more than release 2.0's, ``u_csr.events[5]``.

Gate list
---------

The synthesized difference is one register and its cone; no tool computes
the gate-level change, so eco/overrun.tcl writes it on release 2.0's nets,
each named and checked by its structure before the change:

===============  ====================================================  ==============
Release 2.0 net  What the script checks                                Use
===============  ====================================================  ==============
``_13071_``      hold term of ``events[0]``'s AO32, inverted           no last beat
                 ``u_interleaver.out_done`` (``event_done``)
``_15585_``      ``EVENTS`` write decode, the AO32's A2                clears
``net3821``      ``req_wdata[0]``, the AO32's A3                       clear of bit 0
``_15622_``      ``req_wdata[5]``, the inverter on its register        clear of bit 5
``_00069_``      ``events[0]`` inverted, the AO32's B2                 ``DONE``
``_14525_``      qualified ``EVENTS`` read decode of bits 2 and 4      read
``_14708_``      main-window read term of bit 5 at ``_49195_/C1``      join
                 (``LAST_CFO[5]`` on A2)
``net3674``      ``RESETN`` of ``EVENTS`` bits 1, 2 and 4              reset
===============  ====================================================  ==============

=======================  ==========================  ============  =====================
New net                  Function                    Spare         Farthest load
=======================  ==========================  ============  =====================
``eco_overrun_keep_n``   AO21: write of 1 to bit 5,  andor1 AO21   4.1 um
                         or ``OVERRUN`` clear
``eco_overrun_armed_n``  AO32: write of 1 to bit 0,  andor0 AO32   1.2 um
                         or ``DONE`` clear (A3, B2
                         high)
``eco_overrun_next_n``   OA22: (no last beat or not  orand0 OA22   2.5 um
                         armed) and keep (B2 low)
``eco_overrun_next``     INV                         inverter0     2.5 um
``spare_3_1_mux``        AO22: B2 the data, B1 high  mux0          1.2 um
``eco_overrun_n``        the register                clearflop0    4.5 um
``eco_overrun_read_n``   OA21: (no ``EVENTS`` read,  orand1 OA21   12.2 um (``_49195_``)
                         or ``OVERRUN`` clear) and
                         the old term
=======================  ==========================  ============  =====================

Every spare is group 3_1's; the register's clock is ``clknet_leaf_74__11366_``,
the clock of ``u_csr.events[0]`` 10.0 um away, from ``clk`` through exactly
``u_csr.u_clock_gate.u_cell``.

Join of the bit-5 read
----------------------

Release 2.0's sign-off timing (its parasitics, SS, ``func``) at the candidate
inputs of the main-window branch of bit 5, ahead of the last gate:

==================  ========  ========================================
Input               Slack     Branch
==================  ========  ========================================
``_49195_/C1``      62.4 ps   main window, the term of ``LAST_CFO`` and
                              ``ANTENNA_COUNT``
``_49196_/C1``      62.4 ps   main window joined with set 0's registers
``_49197_/C``       62.4 ps   the same
``_49202_/B``       57.4 ps   set window joined
``_49274_/A``       38.4 ps   the read's last AND gates
``_49276_/B``       35.7 ps   the last gate; release 2.0's read path
==================  ========  ========================================

The term joins at ``_49195_/C1``, the first of the three largest, with the
qualified decode that bits 2 and 4 read, so that no new decode is built.
On the ECO's layout the bit-5 read path is the block's worst setup path,
``u_axi.req_addr[9]`` through the decode ``_48981_`` and the spare OA21 into
``u_csr.resp_rdata[5]``: +4.2 ps at SS in ``func`` (release 2.0: +35.7 ps on
this endpoint). The OA21 and its two 12 um wires take 58.2 ps, against
62.4 ps of slack.

Routing and layers
------------------

The change touches 17 nets: 6 new, 8 that gain a pin and keep their wires
(the clock leaf, the reset net and six data nets), and 3 routed anew (the
group's two tie nets and ``_14708_``, which lost ``_49195_/C1``).
The script writes the change before routing; eco/hold_route.py holds every
other net as special wiring in a scratch DEF (56,034 nets, 1,164,503
shapes), a net that gained a pin keeps its old wiring held and branches from
its nearest M2 to M4 wire, the router routes the 17 on M2 to M4 (0 antenna
nets), and the splice puts the new wiring into the change.
Read back, the router's rule check and wiring check find 0 violations and 0
opens.
The scratch route itself ends with violations between a branch and its own
held wiring, which stand for one net once spliced.

eco/layers.py against release 2.0's final DEF:

=======  =====  ==============================================================
Layer    Nets   Nets
=======  =====  ==============================================================
M1, V1   16     the 17 but ``net3674`` (VIA12 landings at the pins)
M2, V2,  17     all 17
M3
V3, M4   15     all but ``eco_overrun_armed_n`` and ``spare_3_1_low``
=======  =====  ==============================================================

No other net and no special net changed; V4 to V8 and M5 to M9 are as in
release 2.0 (M5 to M7 wire lengths equal to the um in sign-off's routing
figures). Sign-off: 17 nets rerouted against the goal of 34, no cell added,
removed, moved or resized, and ``frozen`` passes with V7, M8, V8 and M9 held.

What failed on the way
----------------------

#. The timing read before mapping was first taken from the working tree's
   sign-off folder, which held an earlier layout than release 2.0's (its
   final DEF's SHA-256 differed); it was read again on the sign-off of
   release 2.0's clean clone. The gate structure was the same; the slacks
   above are release 2.0's.
#. The plain incremental route in the ECO's session (the procedure's own
   route) kept every other net but took new branches to M5 and M6: 11 layers
   changed (M1 to M6 and V1 to V5), 7 nets on M5, setup +6.5 ps.
#. A top layer of M4 in that session routed anew every net with wires above
   it: 9,032 nets and 122,550 violations in the first iteration; stopped.
#. Global routes of the new wires limited to M2 to M4, with the touched nets
   routed first on their guides: the detailed router still took 12 nets to M5
   and 5 to M6.
#. In the held route, nets that gained a pin left regular with their wires
   were routed anew when they had a wire above M4 (``net3821``'s one M5
   segment) and moved other old wires; a branch to the nearest old cell pin
   found no access point, since the held via sits on it; and a net both
   special and regular is skipped by the router. The branch from the
   nearest M2 to M4 wire served.
#. The multiplexer first passed the data on its A side; it passes it on the
   B side with ``B1`` high, as the specification's procedure and the scan
   multiplexers have it.

Figures, release 2.0 and the ECO
--------------------------------

=====================================  ==================  ==================
Figure                                 Release 2.0         ECO
=====================================  ==================  ==================
Setup, ``func``, SS                    +24.9 ps            +4.2 ps (bit-5 read)
Setup, ``func``, FF                    +247.1 ps           +247.6 ps
Setup, ``shift``, SS                   +1,684.6 ps         +1,684.6 ps
Setup, ``shift``, FF                   +1,819.9 ps         +1,819.9 ps
Hold, ``func``, FF                     +9.4 ps             +9.4 ps
Hold, ``func``, SS                     +26.6 ps            +26.6 ps
Hold, ``shift``, FF                    +9.2 ps             +9.4 ps
Hold, ``shift``, SS                    +26.6 ps            +26.6 ps
Bit-5 read path, SS                    +35.7 ps            +4.2 ps
Cells power, full load (sign-off)      8.88 mW             8.88 mW
Quarter load (sign-off)                3.23 mW, 36.3%      3.23 mW, 36.3%
Idle (sign-off)                        0.65 mW, 7.3%       0.65 mW, 7.3%
Own check, full, quarter, idle         8.45, 2.97, 0.46    8.45, 2.97, 0.46
                                       mW                  mW
Static IR drop                         1.46%               1.46%
Placed cells                           53,446              53,446
Wire length                            504,485 um          504,635 um
Coverage                               99.4%, 98.0%        99.4%, 98.0%
Mutants, default draw                  29 of 30, 19 of 20  29 of 30, 19 of 20
=====================================  ==================  ==================
