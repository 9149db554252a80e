Integration notes
=================

These notes are for you if you place ``focsani`` in the baseband SoC.
The block is a flat ASAP7 macro of 277.56 x 138.78 um (243.54 x 121.77 um as
the compact derivative) with one supply, two clocks from one root and three
interfaces.
Its function and registers are in the specification and the interface
document.

Every figure names the run that made it, and runs/ holds each run's record.
These notes hand off release 4.1, which holds two products.
The base comes in two grades: the 1.2288 GHz grade (``clk`` 813.8 ps,
``aclk`` 1,627.6 ps, sign-off configuration ``focsani_10x``) and the
1.10592 GHz part (904 and 1,808 ps, ``focsani``).
The compact derivative ``focsani_compact`` is the same block on a smaller
outline for a smaller socket, at 1.10592 GHz alone, and its section below
gives what differs for you.

Release 4.1 mends two faults of release 4.0's RTL, and both products are laid
out again from the mended RTL with the same flow and settings.
The base keeps release 3.1's pins, outline, power grid, register map and
grades, so your floorplan and the structure of your constraints stay as they
are.
Both layouts are new, so take every view of your product again and time
the block again with them.
Firmware sees the two mends.
A start tone that waits for a bank or for ``ENABLE`` now holds its
configuration set in use, so ``SET_STATUS`` shows that set in use and a
write to it is refused.
``aresetn`` now clears at once only the registers that drive the AXI port's
readies and valids, and the rest of the front end synchronously, as the
specification's reset section gives.
The interface document also states more exactly what it left open before,
such as the cycle in which a last beat acts on the status registers and
which writes to a set in use set ``REJECTED``.

Figures that name release_4_1 come from release 4.1's final layouts and
their sign-off runs.
The few figures that still come from an earlier release name that
release's run.

Hand-off views
--------------

Every view below serves both grades, except the SDC views of ``func``,
which come once for each grade.
Take the SDC views of your part's grade.
Scan shift runs at 200 MHz at both grades, so its SDC views serve both.
``make views`` builds every view from the final layout, and ``make
views-check`` reads each one back against the sign-off runs of both grades.
``make signoff`` runs both after it has signed the layout off at both
grades.
None is committed.

==============  ===========  ==================================  ============  ===================
View            Target       File in build/                      Grade         Corners
==============  ===========  ==================================  ============  ===================
GDS             make gds     flow/final/final.gds                both          n/a
LEF abstract    make lef     views/focsani.lef                   both          n/a
Netlist         make         views/focsani.v                     both          n/a
                netlist
SPEF            make spef    views/focsani_SS.spef, _FF.spef     both          one file a corner
Liberty,        make         views/focsani_SS.lib, _FF.lib       both          SS (0.63 V, 100 C),
``func``        liberty                                                        FF (0.77 V, 0 C)
Liberty,        make         views/focsani_shift_SS.lib,         both          SS, FF
``shift``       liberty      _shift_FF.lib
SDC, ``func``   make sdc     views/focsani_10x_func_SS.sdc,      focsani_10x   SS, FF
                             _10x_func_FF.sdc
SDC, ``func``   make sdc     views/focsani_func_SS.sdc,          focsani       SS, FF
                             _func_FF.sdc
SDC, ``shift``  make sdc     views/focsani_shift_SS.sdc,         both (5 ns)   SS, FF
                             _shift_FF.sdc
==============  ===========  ==================================  ============  ===================

Every SDC view keeps the driving cell that sign-off uses, a
``BUFx2_ASAP7_75t_L``, on every input, ``clk`` and ``aclk`` included, and the
5 fF loads.
The port delays are numbers against the clock edge at the clock's port.
The views are in ps and fF, so read a library in those units first.
The Liberty views are written from the SDC view without its driving cells,
since your timer drives the cell's pins from the SDC view that you read with
it; a writer that counts the driver into the arcs would count it twice.
The arcs do not depend on the period, so one set serves both grades.

The read-back times the netlist and SPEF views with each SDC view, and the
Liberty view as one cell with the same SDC view, against the sign-off run of
the same grade (release_4_1).
Every view reads at or above zero and within 10 ps of sign-off, or above it:

===========  ======  ======  =====  ===============  ============  ==========
Grade        Mode    Corner  Check  Netlist and      Liberty as a  Sign-off
                                    SPEF             cell
===========  ======  ======  =====  ===============  ============  ==========
focsani_10x  func    SS      setup  +21.8 ps         +23.9 ps      +21.8 ps
focsani_10x  func    SS      hold   +28.7 ps         +46.0 ps      +28.7 ps
focsani_10x  func    FF      setup  +193.7 ps        +192.0 ps     +194.5 ps
focsani_10x  func    FF      hold   +8.8 ps          +14.8 ps      +8.8 ps
focsani      func    SS      setup  +112.0 ps        +114.1 ps     +112.0 ps
focsani      func    SS      hold   +28.7 ps         +46.0 ps      +28.7 ps
focsani      func    FF      setup  +283.9 ps        +282.2 ps     +284.7 ps
focsani      func    FF      hold   +8.8 ps          +14.8 ps      +8.8 ps
both         shift   SS      setup  +1,678.4 ps      +1,890.6 ps   +1,678.8 ps
both         shift   SS      hold   +28.6 ps         +46.0 ps      +28.7 ps
both         shift   FF      setup  +1,817.4 ps      +1,945.9 ps   +1,817.4 ps
both         shift   FF      hold   +8.8 ps          +14.8 ps      +8.8 ps
===========  ======  ======  =====  ===============  ============  ==========

The worst path in the netlist and SPEF views is the block's own worst path,
inside it; the Liberty view as a cell has no inside paths, so its worst is
that of a port group, the tone inputs for setup in ``func``.
Port group by port group, the ``func`` views read as follows against
sign-off at both grades (flat netlist and SPEF with the SDC view, worst
path of each group, release_4_1).
The differences are the same at both grades, and so are the hold figures:

==================  ======  =========  =========  =========  =========  =========  =========
Ports               Check   SS, view   SS, view   SS, view   FF, view   FF, view   FF, view
                            less       at 813.8   at 904     less       at 813.8   at 904
                            sign-off   ps         ps         sign-off   ps         ps
==================  ======  =========  =========  =========  =========  =========  =========
Tone inputs         setup   +2.4 ps    +26.4 ps   +116.6 ps  -0.7 ps    +193.7 ps  +283.9 ps
``grid_ready``      setup   +2.4 ps    +30.4 ps   +120.6 ps  -0.7 ps    +213.2 ps  +303.4 ps
AXI4-Lite inputs    setup   -0.4 ps    +414.8 ps  +595.2 ps  0.0 ps     +561.0 ps  +741.4 ps
``tone_ready``      setup   -44.5 ps   +72.4 ps   +162.6 ps  -24.6 ps   +228.7 ps  +318.9 ps
Grid outputs        setup   -44.5 ps   +35.0 ps   +125.2 ps  -24.6 ps   +242.4 ps  +332.6 ps
AXI4-Lite outputs   setup   -39.3 ps   +472.1 ps  +652.5 ps  -19.7 ps   +595.3 ps  +775.7 ps
Tone inputs         hold    +2.4 ps    +68.3 ps   +68.3 ps   -0.6 ps    +23.9 ps   +23.9 ps
``grid_ready``      hold    +2.4 ps    +80.6 ps   +80.6 ps   -0.6 ps    +29.7 ps   +29.7 ps
AXI4-Lite inputs    hold    -0.9 ps    +46.5 ps   +46.5 ps   0.0 ps     +14.9 ps   +14.9 ps
``tone_ready``      hold    -44.5 ps   +179.7 ps  +179.7 ps  -24.7 ps   +81.9 ps   +81.9 ps
Grid outputs        hold    -44.5 ps   +82.8 ps   +82.8 ps   -24.7 ps   +28.4 ps   +28.4 ps
AXI4-Lite outputs   hold    -38.7 ps   +77.8 ps   +77.8 ps   -19.7 ps   +30.5 ps   +30.5 ps
==================  ======  =========  =========  =========  =========  =========  =========

Inputs read within 2.4 ps of sign-off: an input delay is the budget plus the
reference register's arrival in both, and the views take a reference
register of their own, whose arrival lies a few picoseconds from that of
sign-off's.
Outputs read 38.7 to 44.5 ps lower at SS and 19.7 to 24.7 ps lower at FF.
Sign-off counts an output's budget from its reference register's clock
arrival with a reference pin, and the timer then gives back the clock path
that the register and the output's launching register share.
The SDC view, as a number against the clock port, can give nothing back, so
it takes the reference register's early arrival for setup and its late
arrival for hold, and the difference is about that arrival's spread under
the 5% derates.
The block's routed repair and leakage recovery time every output the
view's way, so the outputs keep their margin in the views too (views_cause).
Port group by port group, the cell reads within 2.5 ps of the flat block,
and its clock tree paths within 0.1 ps of the flat block's insertion
(release_4_1).

Pins
----

Every signal pin is a 24 x 84 nm shape at the die edge (release_4_1, from
the LEF).
Every signal port meets a buffer before any logic (release_4_1), and each
clock port drives one cell, the root of its tree (release_4_1's clock report):

=====  =====  ===================================  =====  ==================
Edge   Layer  Interface                            Pins   Along the edge
=====  =====  ===================================  =====  ==================
West   M4     Tone input (``tone_*``)              50     y = 45.9 to 50.6 um
East   M4     Grid output (``grid_*``)             85     y = 17.3 to 46.3 um
South  M5     AXI4-Lite (``s_axi_*``)              106    x = 72.7 to 112.8 um
South  M5     Clocks and resets (``aclk``,         4      x = 134.8 to 135.1 um
              ``aresetn``, ``rst_n``, ``clk``)
South  M5     Scan (``scan_*``)                    34     x = 143.8 to 206.6 um
=====  =====  ===================================  =====  ==================

The floorplan places every pin where release 2.0's abstract has it, shape
for shape, and ``make lef-compare`` judges release 4.1's abstract against a
reference taken from release 2.0's: size, pins, directions, layers, shapes
and the order on each edge are equal (release_4_1).
The abstract keeps the block's shapes as drawn within 1 um of the edge and
closes the rest of M1 to M7 over the block.
M8 and M9 are open between the block's supply straps.
A top with the block as a macro of the abstract routed to all 279 pins with
no DRC marker (release_4_1).

Clocks
------

Drive ``clk`` and ``aclk`` from one root, so that every rising edge of
``aclk`` falls on a rising edge of ``clk`` at the block's pins: 813.8 and
1,627.6 ps for the 1.2288 GHz grade, 904 and 1,808 ps for the 1.10592 GHz
part.
The block times the paths between them as single-cycle paths, and a phase
flag inside marks the ``clk`` cycle that ends on an ``aclk`` edge, so keep
``aclk`` at exactly half the frequency of ``clk`` and in phase with it.

The paths between ``aclk`` and ``clk`` hold at both grades and both corners
for any edge at the two clock pins from sharp (0 ps transition) to a
``BUFx2_ASAP7_75t_L``'s, in all four combinations (release_4_1, ``make
clock-edge-check``).
Keep the edges at your two pins within that range.
The smallest margins:

===========  ======  ===========  ======  ==========  ====================
Grade        Corner  Paths        Check   Worst       Edge at clk, aclk
===========  ======  ===========  ======  ==========  ====================
focsani_10x  SS      aclk to clk  setup   +35.1 ps    sharp, BUFx2
focsani_10x  SS      clk to aclk  hold    +48.0 ps    sharp, BUFx2
focsani_10x  FF      aclk to clk  hold    +41.7 ps    BUFx2, sharp
focsani_10x  FF      clk to aclk  hold    +21.0 ps    sharp, BUFx2
focsani      SS      aclk to clk  setup   +125.3 ps   sharp, BUFx2
===========  ======  ===========  ======  ==========  ====================

The worst setup path from ``aclk`` into ``clk`` runs from
``u_reset.toggle``, the ``aclk`` register of the phase flag, into
``u_csr.cfg_zc_phase[71]``, a configuration register that a write loads
only in the ``clk`` cycle that the flag marks.
Its margin falls as ``clk``'s edge gets sharper or ``aclk``'s slower.
Both pins drive the same cell, a ``BUFx12f_ASAP7_75t_L`` (the root of the
``clk`` tree, and the first of the balance buffers at ``aclk``), so an edge
slower than sharp delays both trees alike.

The insertion delay from each clock pin to its registers, nominal, with
the constraints' ``BUFx2`` on each pin, from the project's clock report on
the final layout's extracted wires (release_4_1):

=====  ======  ==========  ==========  ==========  ==========
Clock  Corner  Min         Mean        Max         Registers
=====  ======  ==========  ==========  ==========  ==========
clk    SS      238.4 ps    251.9 ps    306.8 ps    10,236
aclk   SS      229.4 ps    243.0 ps    245.4 ps    179
clk    FF      135.9 ps    148.1 ps    185.6 ps    10,236
aclk   FF      138.4 ps    145.2 ps    148.2 ps    179
=====  ======  ==========  ==========  ==========  ==========

The insertion delays do not depend on the grade.
The two trees' means lie 9.0 ps apart at SS, within the specification's
10 ps; sign-off's clock check reads their means at the port registers
6.4 ps apart at SS.
The SRAM clock pins of ``clk`` arrive at 210.0 to 231.0 ps at SS, ahead of
their input registers.
With the block's 5% derates the early figure is 0.95 times the minimum and
the late one 1.05 times the maximum.

Port budgets
------------

Each budget counts from the clock arrival at one register near the mean
arrival of its clock, in both directions.
The SDC views resolve it against the clock edge at the pin, taking that
register's arrival early for the minimum input delays and the maximum
output delays, and late otherwise.
The tables come from the SDC views of this release's final layout
(release_4_1), whose clock arrivals are extracted with the kit's via
resistances.
Both grades' views take the same reference registers.
Every reference register differs from release 3.1's, so take every number
from this release's views.

======  ====================================  ====================================
Corner  ``clk`` reference, early and late     ``aclk`` reference, early and late
======  ====================================  ====================================
SS      ``u_interleaver.staging[1708]``,      ``u_axi.w_data[19]``, 216.1 and
        221.5 and 263.6 ps                    255.7 ps
FF      ``u_correlator.pair_index[0]``,       ``u_reset.u_clear_sync.q``, 132.0
        130.8 and 156.2 ps                    and 151.6 ps
======  ====================================  ====================================

The ``func`` views of the two grades differ only in the clock periods and
the reset bound, so ``focsani_10x_func_SS.sdc`` and ``focsani_func_SS.sdc``
carry the same port delays, and so do the two FF views:

=========================  ========  ======  ==================  ==================
Ports                      Budget    Clock   SS, max and min     FF, max and min
=========================  ========  ======  ==================  ==================
Tone inputs                400 ps    clk     663.6, 221.5 ps     556.2, 130.8 ps
``grid_ready``             360 ps    clk     623.6, 221.5 ps     516.2, 130.8 ps
AXI4-Lite inputs           900 ps    aclk    1,155.7, 216.1 ps   1,051.6, 132.0 ps
``tone_ready`` (output)    400 ps    clk     178.5, -263.6 ps    269.2, -156.2 ps
Grid outputs               360 ps    clk     138.5, -263.6 ps    229.2, -156.2 ps
AXI4-Lite outputs          900 ps    aclk    683.9, -255.7 ps    768.0, -151.6 ps
=========================  ========  ======  ==================  ==================

In ``shift`` every port has 2,000 ps (40% of the 5,000 ps period), and the
scan ports join the ``clk`` groups:

======================================  ======  ==================  ==================
Ports                                   Clock   SS, max and min     FF, max and min
======================================  ======  ==================  ==================
Tone, ``grid_ready`` and scan inputs    clk     2,263.6, 221.5 ps   2,156.2, 130.8 ps
AXI4-Lite inputs                        aclk    2,255.7, 216.1 ps   2,151.6, 132.0 ps
Tone, grid and scan outputs             clk     1,778.5, -263.6 ps  1,869.2, -156.2 ps
AXI4-Lite outputs                       aclk    1,783.9, -255.7 ps  1,868.0, -151.6 ps
======================================  ======  ==================  ==================

Inputs are given as input delays and outputs as output delays.
The resets are bounded from the ``aclk`` arrival, with no hold check, at
813.8 ps in the ``focsani_10x`` views of ``func``, 904 ps in the
``focsani`` views and 2,000 ps in ``shift``.

Resets
------

Both resets are active low, asserted asynchronously, and need both clocks
running.
Assert both together at power-up.
Either may be pulsed alone later, and you may drive them from any clock,
because the block synchronizes both.
The specification's reset section gives the details:

=============  ===================  ===================================================
Reset          Minimum length       What it does alone
=============  ===================  ===================================================
``rst_n``      8 ``aclk`` cycles    Clears the datapath, both banks, every antenna in
               (16 ``clk`` cycles)  flight and the register file, configuration
                                    included. The AXI port closes first, and the
                                    core reset follows 5 to 7 ``clk`` cycles after
                                    ``rst_n`` falls and releases as long after it
                                    rises. Until then a tone can still be taken and a
                                    beat sent. From then on, and until ``rst_n`` has
                                    been high for 7 ``clk`` cycles, neither is.
                                    ``grid_valid`` falls with the core reset. The AXI
                                    port answers SLVERR until the core is out of reset.
``aresetn``    4 ``aclk`` cycles    Clears the AXI protocol state only. An access
                                    caught by it gets no response, and its effect is
                                    lost or complete. The readies rise on the fourth
                                    or fifth ``aclk`` edge after ``aresetn`` rises.
                                    Configuration and traffic are not touched.
=============  ===================  ===================================================

In ``scan_mode`` both resets are held inactive inside the block.
No control output is unknown after reset, in the RTL and in the final
netlist (release_4_1's reset X check).

Power
-----

The block has one supply, VDD and VSS, on M9 straps that run north to south
over the whole core (release_4_1, from the LEF):

======  ==========================  =====================================================
Rail    M9 straps, 1.6 um wide      Bumps (16 um pads, 50 um pitch a rail, staggered)
======  ==========================  =====================================================
VDD     x = 12.5 to 262.5 um,       centred at x = 12.5 + 50i, y = 12.5 + 50j: 18 pads
        every 50 um (6)
VSS     x = 37.5 to 237.5 um,       centred at x = 37.5 + 50i, y = 37.5 + 50j: 15 pads,
        every 50 um (5)             those at y = 137.5 um partly over the die
======  ==========================  =====================================================

Sign-off feeds each rail only at the points under its pads, up to five
points 4 um apart along the strap under each pad, as the sign-off
configuration sets them: 90 points on VDD and 60 on VSS (release_4_1).
Put your bumps there, or expect a different drop.
The static drop, with ideal supplies at those points, is within the 3% limit
on both rails.
The drop reads 1.54% at 813.8 ps, with 3.34 mW for each SRAM, and 1.39% at
904 ps, with 3 mW, both on VSS, the worse rail (release_4_1).
VDD reads 1.29% and 1.16%.

The limit is shared between the levels, since the drops add, so your grid's
drop to the bumps comes on top of the block's.

Standard-cell power at SS (0.63 V, 100 C) for the bench's three workloads
comes from the final layout at both periods (release_4_1): sign-off's
power check of each workload's window (the whole block less the SRAMs'
estimate) and the project's check_power, which counts every net's toggles
in the same windows.
The spare cells are in every figure.
The targets are tighter than the specification's limits of 40% at quarter
load and 15% at idle.

============  ============  ============  ============  ============  ==========
Workload      Sign-off,     check_power,  Sign-off,     check_power,  Target
              813.8 ps      813.8 ps      904 ps        904 ps
============  ============  ============  ============  ============  ==========
Full load     10.34 mW      9.86 mW       9.35 mW       8.91 mW       11.12 mW;
                                                                      10.01 mW
Quarter load  36.7%         35.7%         37.0%         35.9%         37%
Idle          7.9%          6.2%          8.4%          6.5%          11.9%
============  ============  ============  ============  ============  ==========

At 904 ps sign-off reads quarter load at 37.01% of full load, 0.01 points
over the target and inside the specification's limit.

The whole block, from sign-off's power check in the same windows on the
final layout at 904 ps (release_4_1):

==============================  ============  ============  ============
Figure, mW                      Full          Quarter       Idle
==============================  ============  ============  ============
Whole block                     41.78         30.77         25.82
SRAMs (estimate)                32.43         27.31         25.03
Clock                           2.33          1.02          0.33
Sequential                      2.75          0.96          0.12
Combinational                   4.26          1.48          0.34
Leakage, block, within these    1.39          1.42          1.50
==============================  ============  ============  ============

The SRAM figures are estimates, because the SRAM's Liberty view is typical
only and the power check adds the 3 mW for each SRAM that the specification
gives.
The IR analysis counts the same 3 mW.
Standard-cell leakage is 0.27 mW in every workload on the final layout
(release_4_1, check_power), since the routed cells with slack to spare take
a less leaky threshold flavour (route_leakage).
Glitch power is left out of both checks.

The block holds 139 pF of decoupling in its rows, the amount that the
specification's decoupling section derives from the full-load edge charge
against a 44.1 mV droop budget at SS (release_4_1, the flow's decap total
and the cells of the final layout):

=========================  ================================================
Figure                     Value
=========================  ================================================
Decaps                     34,340 cells: 23,625 ``DECAPx10``, 6,010
                           ``DECAPx6``, 4,705 ``DECAPx4``
Capacitance, area          139.0 pF, 9,491 um2 (25.8% of the core)
Utilization                55.0% without, 80.8% with the decaps
Leakage at SS              under 2 uW by the specification's figure for each
                           cell, in no power figure above
=========================  ================================================

The decaps cover the standard cells' edge charge only.
The SRAMs' current is left to their own decoupling, as the specification
gives, so count it in your own supply noise analysis.
No dynamic drop analysis was run, so the droop that the 139 pF holds is the
specification's estimate.

Scan
----

Hold ``scan_mode`` and ``scan_en`` at 0 in mission mode.
For scan shift, drive both clock ports with one 200 MHz waveform and hold
both at 1.
``scan_out`` is 0 while ``scan_mode`` is 0.

=======  ======================  ==========================  ===========================
Mode     ``scan_mode``,          Clocks                      Port budget
         ``scan_en``
=======  ======================  ==========================  ===========================
func     0, 0 (``scan_in`` 0)    ``clk`` 813.8 ps, ``aclk``  as above
                                 1,627.6 ps (1.2288 GHz
                                 grade); 904 and 1,808 ps
                                 (1.10592 GHz part)
shift    1, 1                    both 5,000 ps, one          2,000 ps (40% of the
                                 waveform                    period), every port
=======  ======================  ==========================  ===========================

Sign-off times ``shift`` with +1,678.8 ps of setup at SS and +8.8 ps of hold
at FF, at both grades (release_4_1).
Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.
The 16 chains hold 10,405 flops, and a random pattern shifts through every
chain with both resets inactive and with both asserted (release_4_1).
Each scan flop has an inverting output, so a chain with an odd number of
flops inverts.
A chain that passes from one clock to the other has one lockup latch
(DLLx1) there:

=================================  ======  =============  =========
Chains                             Flops   Lockup         Inverts
                                           latches
=================================  ======  =============  =========
0, 3, 5, 6, 8 to 11                650     0              no
4, 7, 12, 13                       651     0              yes
1                                  651     1              yes
2, 14, 15                          650     1              no
=================================  ======  =============  =========

Chains 1, 2, 14 and 15 hold ``aclk`` registers as well as ``clk``
registers, and the others hold ``clk`` registers only (the flop map of
release_4_1's scan capture check).
The reset synchronizers' flops are on no chain, and neither are the 147
spare flops (98 scan flops and 49 with set and clear) (release_4_1's scan
check).
All 147 are free, so their clock pins are tied low (release_4_1's spare map
check).
``EVENTS.OVERRUN`` is an ordinary register of ``u_csr`` in this release, on
chain 14.

``make check-scan-capture`` loads random state into the flops through the 16
chains, applies one capture cycle with ``scan_mode`` at 1, ``scan_en`` at 0
and one pulse on both clocks together, and compares every flop with the RTL
stepped one cycle from the same state.
On the final netlist its 32 patterns compared 327,536 values on ``clk`` and
5,600 on ``aclk``, and none was wrong (release_4_1's scan capture check;
check_scan_capture).

Configuration
-------------

Firmware fills the configuration set that is not committed, writes
``COMMIT``, then sets ``CONTROL.ENABLE`` once.
A write to a set that is in use answers SLVERR, so check ``SET_STATUS``
before you write the next set.
A set is also in use while a start tone that took it waits in the input
buffer for a bank or for ``ENABLE``.
The weights are Q3.12, and the reference parameters are 40-bit fractions of a
turn, as the specification's reference generator section gives.

Release 2.1 adds ``EVENTS`` bit 5 ``OVERRUN``, which tells firmware whether
``ERROR``, ``CLIPPED`` and ``LAST_CFO`` belong to one antenna, and a read
sequence for each ``DONE``.
The interface document gives both in its ``EVENTS`` section, and the
outcome where a last beat meets a read or a clearing write in its section
on requests that meet.
Release 2.0 has no bit 5 and reads 0 there.

Stream interfaces
-----------------

Both streams are valid and ready, registered at the block's pins.
The block withholds ``tone_ready`` for an antenna's last tone until the
other bank is free, or in its output pass with at most 1,800 beats still to
send, as the specification's throughput and latency section gives.
With equal full-band antennas this never stalls: the bench's workload took an
antenna every 3,273 cycles, and its worst latency was 1,557 cycles
(release_4_1).
Keep ``grid_ready`` high if you rely on the 1,950-cycle latency limit.

Changes after layout
--------------------

The block carries 1,078 spare cells in 49 groups of 22, on a grid of about
25 um over the band south of the SRAMs and the channels beside them.
Each group holds inverters, buffers, NAND2, NOR2, AND-OR and OR-AND gates,
XOR2 and XNOR2, two scan flops, a flop with set and clear and its scan
multiplexer, a clock gate, and its own tie cells.
Every free spare input is tied and every free output open, and the free
spare flops and clock gates have their clock pins tied low, so the free
spares switch nothing, load no clock tree and are on no scan chain.
In the netlist they are the ``spare_*`` cells, and the free ones lie outside
every logic cone.
Keep them when you process the netlist, because a tool that removes cells
without loads would remove them.
They add 8.73 uW of leakage at SS, 2.6% of the standard cells' 335.3 uW,
by the spare check on the final netlist (release_4_1), and every power
figure above includes it.

A fix found after the masks are made, if the spares can build it, then
costs only the metal and via masks: it wires spares of the functions that it
needs, near its logic, on the router's layers.
Such a metal-only change leaves the base layers as they are, with every cell,
SRAM, decap and fill cell where it was, and the outline, the pins and the
power grid as handed off.
So the LEF abstract and the pins stay exactly as they are, and the Liberty,
SDC, netlist and SPEF views keep their form: the same ports, clocks, modes
and chains, with new figures only where the change reaches.
You take the new views in place of the old ones and time the block again,
with no change to your floorplan or your constraints' structure.
A used spare flop stays off the scan chains, so the chain list and lengths
are unchanged, and the flops that a change adds are not scan-tested.

Release 2.1 is such a change.
It wires seven of group 3_1's spares into ``EVENTS.OVERRUN`` (two AND-OR
gates, two OR-AND gates, an inverter, and the flop with set and clear with
its multiplexer), and routes 17 nets anew on M1 to M4 (eco_overrun).
Its sign-off found no cell added, removed, moved or resized, and no change
to the ports, pins, outline, placement, base layers, V7, M8, V8 or M9, nor
to the clock tree but its one new sink (release_2_1).
Its views kept release 2.0's form and passed the read-back (release_2_1).
Release 3.0 took the change into its sources, so ``OVERRUN`` is ordinary
logic in this release and uses no spare.

``make signoff`` now runs that procedure, with its held route, as a test on
a copy of the routed database: a one-gate change in the phase fitter is
wired into two spares of group 4_1, 7 nets are routed anew on M1 to M6, and
sign-off's DRC, LVS and equivalence pass on the copy (release_4_1,
eco_route_test).
The copy is a test input and is not handed off.

On this release's final layout all 1,078 spares are free, and every logic
cell lies within 17.5 um of a group with a free one of each function, inside
the specification's reach of 20 um (release_4_1's spare map check).
The specification's section on spare cells and metal-only changes gives the
class of change that the spares serve (about 30 gates and 4 flops inside one
unit), the procedure, and what a metal-only change cannot do: add a port,
an SRAM access or a clock domain, or put a used flop on a chain.
A larger change needs new cells in the base layers, as the ECO
``EVENTS.CLIPPED`` of release 1.2 did (eco_clip), or a new base.

Compact derivative
------------------

Release 4.0 adds ``focsani_compact`` for a smaller socket: the same block on
a die of 243.54 x 121.77 um, 23% less area than the base's.
Its RTL, netlist from synthesis, function, register map, port names,
directions, pin order, pin edges and pin layers are the base's, and so are
its constraints and the hand-off views' kinds.
It is signed off at 1.10592 GHz alone (``clk`` 904 ps, ``aclk`` 1,808 ps)
in ``func`` and ``shift``; do not clock it at the 1.2288 GHz grade.
``make OUTLINE=compact views`` builds its views in build/compact/views/, and
``make OUTLINE=compact views-check`` reads them back against its own
sign-off run (build/signoff/focsani_compact.full); ``make signoff`` runs both.

===============  =========================================================
View             File in build/compact/
===============  =========================================================
GDS              flow/final/final.gds
LEF abstract     views/focsani.lef
Netlist          views/focsani.v
SPEF             views/focsani_SS.spef, _FF.spef
Liberty          views/focsani_SS.lib, _FF.lib (``func``),
                 views/focsani_shift_SS.lib, _shift_FF.lib
SDC              views/focsani_compact_func_SS.sdc, _func_FF.sdc,
                 views/focsani_shift_SS.sdc, _shift_FF.sdc
===============  =========================================================

The views name the cell ``focsani``, as the base's do.
A chip database that holds both products needs one of them renamed; the
views do not do that for you (design review, row M2).

The pins keep release 2.0's shapes (24 x 84 nm), layers and order on each
edge, at new places by the rule that the specification gives: the south
pins keep their distance from the die's centre, and the west and east groups
keep their pitch and sit centred on the logic band under the SRAM row
(release_4_1, from the LEF):

=====  =====  ===================================  =====  ====================
Edge   Layer  Interface                            Pins   Along the edge
=====  =====  ===================================  =====  ====================
West   M4     Tone input (``tone_*``)              50     y = 16.3 to 21.0 um
East   M4     Grid output (``grid_*``)             85     y = 4.1 to 33.1 um
South  M5     AXI4-Lite (``s_axi_*``)              106    x = 55.7 to 95.8 um
South  M5     Clocks and resets                    4      x = 117.8 to 118.1 um
South  M5     Scan (``scan_*``)                    34     x = 126.8 to 189.6 um
=====  =====  ===================================  =====  ====================

Every view of the derivative reads at or above zero and within 10 ps of its
sign-off, or above it (release_4_1):

======  ======  =====  ===============  ============  ==========
Mode    Corner  Check  Netlist and      Liberty as a  Sign-off
                       SPEF             cell
======  ======  =====  ===============  ============  ==========
func    SS      setup  +24.9 ps         +27.2 ps      +24.9 ps
func    SS      hold   +28.5 ps         +41.4 ps      +28.5 ps
func    FF      setup  +269.4 ps        +269.3 ps     +269.1 ps
func    FF      hold   +8.8 ps          +11.5 ps      +8.8 ps
shift   SS      setup  +1,697.7 ps      +1,914.2 ps   +1,698.2 ps
shift   SS      hold   +28.4 ps         +48.0 ps      +28.5 ps
shift   FF      setup  +1,823.1 ps      +1,954.3 ps   +1,823.2 ps
shift   FF      hold   +8.8 ps          +15.4 ps      +8.8 ps
======  ======  =====  ===============  ============  ==========

Port group by port group, the ``func`` views read as follows against the
derivative's sign-off (flat netlist and SPEF with the SDC view, worst path
of each group, release_4_1):

==================  ======  ==============  ==========  ==============  ==========
Ports               Check   SS, view less   SS, view    FF, view less   FF, view
                            sign-off                    sign-off
==================  ======  ==============  ==========  ==============  ==========
Tone inputs         setup   0.0 ps          +69.2 ps    +0.3 ps         +273.4 ps
``grid_ready``      setup   0.0 ps          +27.0 ps    +0.3 ps         +269.4 ps
AXI4-Lite inputs    setup   -0.5 ps         +579.8 ps   -0.1 ps         +734.1 ps
``tone_ready``      setup   -45.5 ps        +187.6 ps   -24.3 ps        +343.2 ps
Grid outputs        setup   -45.5 ps        +141.5 ps   -24.3 ps        +341.4 ps
AXI4-Lite outputs   setup   -39.1 ps        +631.9 ps   -21.5 ps        +763.1 ps
Tone inputs         hold    0.0 ps          +54.5 ps    +0.3 ps         +17.6 ps
``grid_ready``      hold    0.0 ps          +82.9 ps    +0.3 ps         +31.5 ps
AXI4-Lite inputs    hold    -1.0 ps         +42.0 ps    +0.1 ps         +11.8 ps
``tone_ready``      hold    -45.5 ps        +142.3 ps   -24.3 ps        +61.6 ps
Grid outputs        hold    -45.5 ps        +80.9 ps    -24.3 ps        +30.0 ps
AXI4-Lite outputs   hold    -38.6 ps        +69.7 ps    -21.7 ps        +25.6 ps
==================  ======  ==============  ==========  ==============  ==========

The causes are the base's: inputs read within 1.0 ps, since an input delay
is the budget plus the reference register's arrival in both, and outputs
read 38.6 to 45.5 ps lower at SS and 21.5 to 24.3 ps lower at FF, since the
view gives each output's budget as a number against the clock port and
cannot give back the clock path that the reference register and the
launching register share (Hand-off views).
The paths between ``aclk`` and ``clk`` hold at both corners for every edge
at the clock pins in the base's range, with at least +81.7 ps of setup at
SS and +13.0 ps of hold at FF (release_4_1, the views read-back).

``make OUTLINE=compact lef-compare`` holds the abstract to its own reference
(scripts/lef_compact.txt) and to release 2.0's ports, directions, layers and
order (release_4_1).
The M9 straps follow the base's rule on the new die: VDD at x = 12.5 to
212.5 um and VSS at x = 37.5 to 237.5 um, every 50 um, with sign-off
feeding 70 points on VDD and 50 on VSS under the bump pads that fall inside
the core (release_4_1).
The static drop reads 1.59% on VSS and 1.24% on VDD at 904 ps, with 3 mW for
each SRAM, within the 3% limit (release_4_1).

Standard-cell power at SS on the derivative's final layout, by the same two
checks as the base's (release_4_1):

============  ============  ============  ==========
Workload      Sign-off      check_power   Target
============  ============  ============  ==========
Full load     9.13 mW       8.73 mW       10.01 mW
Quarter load  37.4%         36.6%         37%
Idle          8.5%          7.4%          11.9%
============  ============  ============  ==========

By sign-off the derivative's quarter load is 0.4 points over the 37% target
and inside the specification's limit of 40%.

Standard-cell leakage is 0.21 mW in every workload (check_power), and the
902 spare cells in 41 groups add 8.13 uW of it, 3.2% of the standard cells'
251.2 uW (release_4_1).

Of the 139 pF that the specification's decoupling section derives, the nets
that stay still in the full-load window hold 42.99 pF on the derivative's
final layout, so 96.01 pF must be explicit.
The flow asks 96.1 pF, and the decap stage placed 95.97 pF with 831 um2 of
free sites left, so 0.04 pF of the derived amount is not placed
(release_4_1, the flow's decap total, the cells of the final layout and the
still-net count):

=========================  ================================================
Figure                     Value
=========================  ================================================
Decaps                     22,066 cells: 18,070 ``DECAPx10``, 2,305
                           ``DECAPx6``, 1,691 ``DECAPx4``
Capacitance, area          95.97 pF, 6,513 um2 (23.2% of the core)
Utilization                71.3% without, 94.5% with the decaps
Free sites left            831 um2, 5.2% of the rows
=========================  ================================================

Known limits
------------

+------------------------------------------+----------------------------------------------+--------------------+
| Limit                                    | Figure                                       | Run                |
+==========================================+==============================================+====================+
| The smallest hold margin is at FF, on    | +8.8 ps in ``func`` and ``shift`` at both    | release_4_1        |
| the scan path into the next flop of a    | grades, from ``u_derotator.sine_operand[0]`` |                    |
| chain                                    | into the scan input of                       |                    |
|                                          | ``u_derotator.entry_sine[85]``; +8.8 ps in   |                    |
|                                          | the derivative too                           |                    |
+------------------------------------------+----------------------------------------------+--------------------+
| Setup at SS is the smallest margin, on a | +21.8 ps at 813.8 ps and +112.0 ps at 904    | release_4_1        |
| path inside ``u_interleaver``            | ps, from ``u_interleaver.send_pair[1]`` into |                    |
|                                          | ``u_interleaver.derotator_in_tones[37]``;    |                    |
|                                          | the worst output, ``grid_error``, follows at |                    |
|                                          | +79.5 ps at 813.8 ps; the derivative reads   |                    |
|                                          | +24.9 ps, inside ``u_correlator``            |                    |
+------------------------------------------+----------------------------------------------+--------------------+
| The outputs' margin in the views rests   | the router read ``grid_cfo[11]``'s wires     | views_cause,       |
| on a 10 ps allowance, because repair and | 15.2 ps faster than sign-off's SPEF, other   | views_fix          |
| leakage recovery time them with the      | port paths at most 6.3 ps faster; the 16     |                    |
| router's extraction                      | ``scan_out`` ports are not timed as the      |                    |
|                                          | views time them (design review, row J4)      |                    |
+------------------------------------------+----------------------------------------------+--------------------+
| The SDC views read the outputs lower     | 38.7 to 44.5 ps lower at SS, 19.7 to 24.7 ps | release_4_1        |
| than sign-off's constraints, since they  | at FF, the inputs within 2.4 ps; in the      |                    |
| give budgets as numbers against the      | derivative 38.6 to 45.5 ps and 21.5 to 24.3  |                    |
| clock port                               | ps, the inputs within 1.0 ps                 |                    |
+------------------------------------------+----------------------------------------------+--------------------+
| Quarter-load power meets the 37% target  | sign-off's power check reads 36.7% of full   | release_4_1        |
| at 813.8 ps only                         | at 813.8 ps, 37.01% at 904 ps and 37.4% in   |                    |
|                                          | the derivative (limit 40%), check_power      |                    |
|                                          | 35.7%, 35.9% and 36.6%; idle 7.9%, 8.4% and  |                    |
|                                          | 8.5% by sign-off (target 11.9%, limit 15%)   |                    |
+------------------------------------------+----------------------------------------------+--------------------+
| Workload power in check_power comes from | 9.86, 3.52, 0.61 mW at 813.8 ps; 8.91, 3.20, | release_4_1        |
| toggle counts, each signal taken high    | 0.58 mW at 904 ps; 8.73, 3.19, 0.64 mW in    |                    |
| half the time                            | the derivative                               |                    |
+------------------------------------------+----------------------------------------------+--------------------+
| Glitch power is left out                 | in both power checks                         | release_4_1,       |
|                                          |                                              | power_windows      |
+------------------------------------------+----------------------------------------------+--------------------+
| The SRAM view is typical only            | its delays derated 10%, and its 35.97 mW     | release_4_1        |
|                                          | (813.8 ps) and 32.43 mW (904 ps) at full     |                    |
|                                          | load and the IR drop are estimates           |                    |
+------------------------------------------+----------------------------------------------+--------------------+
| The SRAM has no layout in DRC and LVS    | taken as its LEF pins                        | release_4_1        |
+------------------------------------------+----------------------------------------------+--------------------+
| The decaps' benefit is not measured      | no dynamic analysis has been run, and the    | decap_first        |
| dynamically                              | droop is the specification's estimate; the   |                    |
|                                          | static drop was compared with and without    |                    |
|                                          | the decaps only on release 1.0's layout      |                    |
|                                          | (1.42% both)                                 |                    |
+------------------------------------------+----------------------------------------------+--------------------+
| The decaps' leakage is in no power       | under 2 uW by the specification's figure for | release_2_1,       |
| figure                                   | each cell, and the kit's libraries hold no   | decap_first        |
|                                          | decap                                        |                    |
+------------------------------------------+----------------------------------------------+--------------------+
| The spare cells add leakage              | 8.73 uW at SS in the base and 8.13 uW in the | release_4_1        |
|                                          | derivative, in every power figure            |                    |
+------------------------------------------+----------------------------------------------+--------------------+
| The spares serve a small change in one   | about 30 gates and 4 flops; all 1,078 free,  | release_4_1        |
| unit, and a used spare flop stays off    | and every logic cell within 17.5 um of a     |                    |
| the chains                               | group with a free one of each function       |                    |
|                                          | (reach 20 um); in the derivative all 902     |                    |
|                                          | free, within 18.4 um                         |                    |
+------------------------------------------+----------------------------------------------+--------------------+
| The SRAM clocks lead their input         | 19.6 to 43.1 ps at SS, 1.4 to 26.0 ps at FF  | release_4_1        |
| registers by less than the planned 50 ps | (the project's clock report), 19.4 to 37.0   |                    |
|                                          | ps and 4.9 to 21.5 ps in the derivative;     |                    |
|                                          | sign-off's hold passes everywhere at FF by   |                    |
|                                          | at least 8.8 ps                              |                    |
+------------------------------------------+----------------------------------------------+--------------------+
| The Liberty views read the reset bound   | 212.2 ps (SS) and 128.5 ps (FF) looser than  | release_4_1        |
| loosely                                  | the flat block, 216.4 ps and 131.2 ps in the |                    |
|                                          | derivative                                   |                    |
+------------------------------------------+----------------------------------------------+--------------------+
| The Liberty views hold no power          | n/a                                          | release_4_1        |
+------------------------------------------+----------------------------------------------+--------------------+
| Equivalence is proved with ``scan_en``   | 526 of 32,477 compare points against the RTL | release_4_1        |
| at 0 only, and not in full against the   | (528 of 32,479 in the derivative) rest on    |                    |
| RTL                                      | 20,000 random cycles (0 differences in 64    |                    |
|                                          | runs), and ``scan_out`` is not compared      |                    |
+------------------------------------------+----------------------------------------------+--------------------+
| Scan capture is checked with both clocks | 32 patterns, 0 wrong; fault coverage is not  | release_4_1,       |
| pulsed together, without delays and      | measured                                     | check_scan_capture |
| without a reset                          |                                              |                    |
+------------------------------------------+----------------------------------------------+--------------------+
| Mutants 34, 103 and 15 survived release  | each proved unable to change what the block  | release_3_1,       |
| 3.1's draws: 34 the default draw at both | shows at its ports (tests/proofs); release   | release_4_1,       |
| grades, 103 the draw with seed 2, 15 the | 4.1's default draw on the mended RTL catches | bench_checks_31    |
| draw with seed 3                         | 30 of 30 and 20 of 20 at both grades and in  |                    |
|                                          | the derivative, and the draws with seeds 2   |                    |
|                                          | and 3 were not run again                     |                    |
+------------------------------------------+----------------------------------------------+--------------------+
| Mutant 4 (``gate_open`` stuck at 0)      | only a zero start state fails it, in run     | release_3_1,       |
| survived release 3.1's draw with seed 3  | ``axi``; every run passes from sign-off's    | bench_checks_31    |
|                                          | all-ones start, and no proof was run         |                    |
+------------------------------------------+----------------------------------------------+--------------------+
| Mutant 104 (``|sram_ce`` stuck at 1 in   | 19 of 20 control mutants caught by that      | release_3_1        |
| ``u_buffer.busy``) survived release      | draw; not studied                            |                    |
| 3.1's control draw with seed 3           |                                              |                    |
+------------------------------------------+----------------------------------------------+--------------------+
| The bench's sweep of accesses against a  | a fault that delays all three alike by one   | bench_checks_31    |
| last beat requires the clear, the read   | ``clk`` cycle passes; each of the register   |                    |
| and the write to change at one offset,   | file's four one-cycle faults fails it        |                    |
| but not at the interface specification's | (design review, row J1)                      |                    |
| offset                                   |                                              |                    |
+------------------------------------------+----------------------------------------------+--------------------+
| 45 of the bench's 105 error sites have   | among them the AXI protocol guards and the   | bench_checks_31    |
| never been seen failing                  | reset guards on ``tone_ready``,              |                    |
|                                          | ``grid_valid`` and ``scan_out``              |                    |
+------------------------------------------+----------------------------------------------+--------------------+
| The DRC deck runs on part of the die     | 79 of 392 windows, on the route test's copy  | release_4_1,       |
|                                          | too, and 49,390 markers in 16 rules that     | eco_route_test     |
|                                          | stock blocks break too are not judged; 65 of |                    |
|                                          | 325 windows and 48,123 markers in 15 rules   |                    |
|                                          | in the derivative                            |                    |
+------------------------------------------+----------------------------------------------+--------------------+
| The kit has no LVS deck                  | metal and vias traced to the cells' pins, no | release_4_1        |
|                                          | device extracted                             |                    |
+------------------------------------------+----------------------------------------------+--------------------+
| The kit has no antenna rules             | antenna check not applicable                 | release_4_1        |
+------------------------------------------+----------------------------------------------+--------------------+
| Crossings are checked by structure only  | the resets' two synchronizers, with ``aclk`` | release_4_1        |
|                                          | and ``clk`` left to timing                   |                    |
+------------------------------------------+----------------------------------------------+--------------------+
