Integration notes
=================

These notes are for you if you place ``focsani`` in the baseband SoC.
The block is a flat ASAP7 macro of 277.56 x 138.78 um (signoff_fourth) with
one supply, two clocks from one root and three interfaces.
Its function and registers are in the specification and the interface
document.

Every figure names the run that made it, and runs/ holds each run's record.
The hand-off views, the port budgets and the section on changes after layout
come from release 1.2's layout, the ECO ``EVENTS.CLIPPED`` on release 1.1's
routed database, which release_1_2 signed off in a fresh clone (SIGNOFF PASS
of both configurations) with the views read back there.
Power, timing, IR, clocks and scan below come from release 1.1's layout
(release_1_1); on release 1.2's the ECO moved them as release_1_2 gives:
setup at SS +18.0 ps (+24.0), hold at FF +8.9 ps (+8.8), standard cells at
full load 9.27 mW (9.22), quarter load 36.7% (36.6%), idle 7.7% (7.6%), IR
drop 1.47% (1.47%), chains of 645 to 647 flops (645 to 646).
Tables that name signoff_fourth, views_second or check_clocks come from
release 1.0's layout (commit cba7495): the pins and supplies, which the
floorplan script fixes, and some of the views' limits.
When the layout changes, ``make views-check`` prints the views' figures
again, and each table below holds one topic, so that its figures can be
replaced together.

Hand-off views
--------------

``make views`` builds every view from release 1.2's database, the ECO
``EVENTS.CLIPPED`` on release 1.1's routed layout, and ``make views-check``
reads each one back.
None is committed.

===============  ===========  ======================================  ===================  ==============================
View             Target       File                                    Corners              Read back against
===============  ===========  ======================================  ===================  ==============================
GDS              make eco     build/eco/final/eco.gds                 n/a                  sign-off's DRC and LVS
LEF abstract     make lef     build/views/focsani.lef                 n/a                  the ECO's DEF, a routed top
Liberty          make         build/views/focsani_SS.lib,             SS (0.63 V, 100 C),  the flat block, port by port
                 liberty      focsani_FF.lib (func),                  FF (0.77 V, 0 C)
                              focsani_shift_SS.lib,
                              focsani_shift_FF.lib (shift)
Netlist          make         build/views/focsani.v                   n/a                  sign-off's slack, with the
                 netlist                                                                   SPEF
SPEF             make spef    build/views/focsani_SS.spef,            one file a corner    sign-off's slack
                              focsani_FF.spef
SDC              make sdc     build/views/focsani_func_SS.sdc,        one file a mode and  the project's constraints
                              _func_FF, _shift_SS, _shift_FF          corner
===============  ===========  ======================================  ===================  ==============================

Every view built, and the read-back passed all 111 items in release 1.1's
``make signoff`` (release_1_1).
The netlist and SPEF views read setup at SS +23.4 ps against sign-off's
+24.0 ps, and every other item within its tolerance.
The SPEF views are extracted as sign-off extracts, in OpenROAD from the
layout's DEF with the kit's rules and the via resistances of its RC settings
(views_third); the router's own extraction, which the views used before,
read the worst path 11.0 ps slower.
The Liberty views of ``shift`` carry the scan ports' arcs, and read back
within 0.5 ps of the flat block in ``shift`` at SS and FF.

Each view was written in a session with one corner's libraries, so no view
mixes two corners' delays.
The kit has one set of RC rules, so the SPEF views of SS and FF are the same
parasitics, one file for each corner.
The netlist is the ECO's, with scan.
Fillers, taps and decaps appear in it as cells without pins.

The SDC views are the constraints that sign-off reads, with every port budget
written as a number against the clock edge at the clock's port, and every
exception under its reason.
They are in ps and fF, so read a library in those units first.
They have no driving cells, because a driver on a clock port would count into
every arc of the Liberty views, and they keep the 5 fF loads.
A budget counts from one register's clock arrival, and that arrival differs
by corner, so each corner has its own file.

The Liberty views model ``func``.
Their clock-to-output arcs and clock tree paths are nominal, so apply your
on-chip variation to the cell as to any other.
Their setup and hold arcs at the inputs already hold the block's 5% derates.
As a cell with the SDC view of ``func``, each view gives the flat block's
port slacks within 4.5 ps, the largest difference on the tone inputs' setup
at SS (+59.1 ps as a cell, +63.6 ps flat) (views_second).

Pins
----

Every signal pin is a 24 x 84 nm shape at the die edge (views_second, from
the LEF).
Every signal port meets a buffer before any logic (signoff_fourth), and each
clock port drives one cell, the root of its tree (check_clocks):

=====  =====  ===================================  =====  ==================
Edge   Layer  Interface                            Pins   Along the edge
=====  =====  ===================================  =====  ==================
West   M4     Tone input (``tone_*``)              50     y = 45.9 to 50.6 um
East   M4     Grid output (``grid_*``)             85     y = 15.2 to 42.6 um
South  M5     AXI4-Lite (``s_axi_*``)              106    x = 71.3 to 113.7 um
South  M5     Clocks and resets (``aclk``,         4      x = 134.8 to 135.1 um
              ``aresetn``, ``rst_n``, ``clk``)
South  M5     Scan (``scan_*``)                    34     x = 143.8 to 206.6 um
=====  =====  ===================================  =====  ==================

The abstract keeps the block's shapes as drawn within 1 um of the edge and
closes the rest of M1 to M7 over the block.
M8 and M9 are open between the block's supply straps.
A top with the block as a macro of the abstract routed to all 279 pins with
no DRC marker (views_second).

Clocks
------

Drive ``clk`` (904 ps) and ``aclk`` (1,808 ps) from one root, so that every
rising edge of ``aclk`` falls on a rising edge of ``clk`` at the block's
pins.
The block times the paths between them as single-cycle paths, and a phase
flag inside marks the ``clk`` cycle that ends on an ``aclk`` edge, so keep
``aclk`` at exactly half the frequency of ``clk`` and in phase with it.
The skew between the two pins counts against those paths.
The worst of them, the register read from ``aclk`` request registers into
``clk``, has +37.5 ps of setup at SS (signoff_fourth).
Balance your tree to the two pins, since the block's own trees are balanced
against each other from there.

The insertion delay from each clock pin to its sinks, nominal and with a
sharp edge at the pin, comes from the flat block (release_1_1).
The Liberty views' clock tree paths give the same figures within 0.1 ps.

=====  ======  ==========  ==========
Clock  Corner  Min         Max
=====  ======  ==========  ==========
clk    SS      188.7 ps    314.1 ps
clk    FF      110.3 ps    189.3 ps
aclk   SS      244.6 ps    267.8 ps
aclk   FF      145.8 ps    159.3 ps
=====  ======  ==========  ==========

With the block's 5% derates the early figure is 0.95 times the minimum and
the late one 1.05 times the maximum.
The minimum of ``clk`` is an SRAM clock pin, which the flow taps early, and
``aclk`` drives no SRAM, so its minimum lies 55.9 ps above that of ``clk``
at SS.

The specification's clock section asks for the two trees' mean insertion
delays at the registers to lie within 10 ps at SS.
The tree builder balances each clock alone, so the flow delays ``aclk``'s
174-register tree with ``BUFx4`` buffers at its root, beside its pin.
In release 1.1, whose ``aclk`` tree is shallower since most of the AXI front
end's registers sit behind gates, global routing placed four
(``clock_balance_0`` to ``clock_balance_3``), adding 21.0 to 24.4 ps each on
the router's estimate at SS, and the routed repair read ``aclk`` 4.8 ps
ahead on the extracted wires and changed nothing (release_1_1, the flow's
logs).

+--------------------------------------+------------------+------------------+----------------+
| Figure, nominal at the registers     | SS               | FF               | Run            |
+======================================+==================+==================+================+
| Mean insertion, ``clk`` (10,168      | 267.9 ps         | 155.3 ps         | release_1_1    |
| registers)                           |                  |                  |                |
+--------------------------------------+------------------+------------------+----------------+
| Mean insertion, ``aclk`` (174        | 264.8 ps         | 154.5 ps         | release_1_1    |
| registers)                           |                  |                  |                |
+--------------------------------------+------------------+------------------+----------------+
| ``aclk`` mean against that of        | 3.1 ps ahead     | 0.8 ps ahead     | release_1_1    |
| ``clk``                              |                  |                  |                |
+--------------------------------------+------------------+------------------+----------------+
| Means of ``clk`` and ``aclk`` with a | 244.0, 244.2 ps  | 143.7, 147.2 ps  | signoff_fourth |
| ``BUFx2`` driving each pin           |                  |                  |                |
+--------------------------------------+------------------+------------------+----------------+
| Skew at the port registers, ``clk``  | 10.8 ps          | 6.1 ps           | release_1_1    |
| (193 registers, limit 45.2 ps)       |                  |                  |                |
+--------------------------------------+------------------+------------------+----------------+
| Skew at the port registers, ``aclk`` | 4.2 ps           | 2.3 ps           | release_1_1    |
| (107 registers, limit 90.4 ps)       |                  |                  |                |
+--------------------------------------+------------------+------------------+----------------+

Port budgets
------------

Each budget counts from the clock arrival at one register near the mean
arrival of its clock, in both directions.
The SDC views resolve it against the clock edge at the pin, taking that
register's arrival early for the minimum input delays and the maximum
output delays, and late otherwise.
The tables come from release 1.2's SDC views (release_1_2), whose clock
arrivals are extracted with the kit's via resistances; release 1.0's, which
this table gave before, read them 14 to 26 ps earlier.

======  ====================================  ====================================
Corner  ``clk`` reference, early and late     ``aclk`` reference, early and late
======  ====================================  ====================================
SS      ``u_derotator.g_lane[0].u_multiply``  ``u_axi.req_wdata[17]``, 240.2 and
        ``.imag_out[11]``, 232.5 and          276.4 ps
        275.2 ps
FF      ``u_interleaver.staging[986]``,       ``u_axi.req_addr[1]``, 143.2 and
        139.7 and 165.3 ps                    163.5 ps
======  ====================================  ====================================

In ``func`` the port delays are:

=========================  ========  ======  ==================  ==================
Ports                      Budget    Clock   SS, max and min     FF, max and min
=========================  ========  ======  ==================  ==================
Tone inputs                400 ps    clk     675.2, 232.5 ps     565.3, 139.7 ps
``grid_ready``             360 ps    clk     635.2, 232.5 ps     525.3, 139.7 ps
AXI4-Lite inputs           900 ps    aclk    1,176.4, 240.2 ps   1,063.5, 143.2 ps
``tone_ready`` (output)    400 ps    clk     167.5, -275.2 ps    260.3, -165.3 ps
Grid outputs               360 ps    clk     127.5, -275.2 ps    220.3, -165.3 ps
AXI4-Lite outputs          900 ps    aclk    659.8, -276.4 ps    756.8, -163.5 ps
=========================  ========  ======  ==================  ==================

In ``shift`` every port has 2,000 ps (40% of the 5,000 ps period), and the
scan ports join the ``clk`` groups:

======================================  ======  ==================  ==================
Ports                                   Clock   SS, max and min     FF, max and min
======================================  ======  ==================  ==================
Tone, ``grid_ready`` and scan inputs    clk     2,275.2, 232.5 ps   2,165.3, 139.7 ps
AXI4-Lite inputs                        aclk    2,276.4, 240.2 ps   2,163.5, 143.2 ps
Tone, grid and scan outputs             clk     1,767.5, -275.2 ps  1,860.3, -165.3 ps
AXI4-Lite outputs                       aclk    1,759.8, -276.4 ps  1,856.8, -163.5 ps
======================================  ======  ==================  ==================

Inputs are given as input delays and outputs as output delays.
An output's slack in the view is up to 22.6 ps (SS) and 12.7 ps (FF) worse
in ``func``, and 28.4 ps (SS) and 12.7 ps (FF) in ``shift``, than with the
block's own constraints, which give back the clock path that the output's
register shares with the budget's reference register (release_1_2).
The resets are bounded at 904 ps (2,000 ps in ``shift``) from the ``aclk``
arrival, with no hold check.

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
                                    lost or complete. Configuration and traffic are
                                    not touched.
=============  ===================  ===================================================

In ``scan_mode`` both resets are held inactive inside the block.
No control output is unknown after reset, in the RTL and in the final
netlist (check_reset_x).

Power
-----

The block has one supply, VDD and VSS, on M9 straps that run north to south
over the whole core (views_second, from the LEF):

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
configuration sets them: 90 points on VDD and 60 on VSS (signoff_fourth).
Put your bumps there, or expect a different drop.
The static drop, with ideal supplies at those points, is within the 3% limit
on both rails (release_1_1):

======  ================  ==============================
Rail    Drop              Worst point
======  ================  ==============================
VDD     1.06% (6.69 mV)   (62.9, 79.7) um
VSS     1.47% (9.26 mV)   (9.9, 133.4) um
======  ================  ==============================

The limit is shared between the levels, since the drops add, so your grid's
drop to the bumps comes on top of the block's.

Standard-cell power at SS (0.63 V, 100 C) for the bench's three workloads
comes from two runs on release 1.1's layout (release_1_1).
Sign-off's power check takes each workload's own window (first tone offered
to last grid beat, or the idle span) and each pin's time at each level from
the run.
The project's check_power counts every net's toggles in the same windows,
with every signal taken as high half the time.

============  ===============  =============  ===========  =============  ===========  ==========
Workload      Window, ns       Sign-off,      Share of     check_power,   Share of     Limit
                               cells          full         cells          full
============  ===============  =============  ===========  =============  ===========  ==========
Full load     833 to 21,461    9.22 mW        100%         8.79 mW        100%         reference
Quarter load  833 to 11,509    3.37 mW        36.6%        3.11 mW        35.4%        40%
Idle          878 to 8,110     0.70 mW        7.6%         0.50 mW        5.6%         15%
============  ===============  =============  ===========  =============  ===========  ==========

The whole block, from sign-off's power check in the same windows
(release_1_1):

==============================  ========  ========  ========
Figure, mW                      Full      Quarter   Idle
==============================  ========  ========  ========
Whole block                     41.65     30.68     25.73
SRAMs (estimate)                32.43     27.31     25.03
Clock                           2.50      1.05      0.28
Sequential                      2.66      0.91      0.10
Combinational                   4.07      1.41      0.32
Leakage, block, within these    1.36      1.39      1.47
==============================  ========  ========  ========

The SRAM figures are estimates, because the SRAM's Liberty view is typical
only and the power check adds the 3 mW for each SRAM that the specification
gives.
The IR analysis counts the same 3 mW.
Standard-cell leakage is 0.24 mW in every workload (check_power), since
the routed cells with slack to spare take a less leaky threshold flavour
(route_leakage).
Glitch power is left out of both runs.

The block holds 139 pF of decoupling in its rows, the amount that the
specification's decoupling section derives from the full-load edge charge
against a 44.1 mV droop budget at SS (decap_first, on signoff_fourth's
layout):

=========================  ================================================
Figure                     Value
=========================  ================================================
Decaps                     34,292 cells: 23,646 ``DECAPx10``, 6,048
                           ``DECAPx6``, 4,598 ``DECAPx4``
Capacitance, area          139.0 pF, 9,490 um2 (25.8% of the core)
Utilization                54.1% without, 79.9% with the decaps
Leakage at SS              under 2 uW, in no power figure above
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
func     0, 0 (``scan_in`` 0)    ``clk`` 904 ps, ``aclk``    as above
                                 1,808 ps
shift    1, 1                    both 5,000 ps, one          2,000 ps (40% of the
                                 waveform                    period), every port
=======  ======================  ==========================  ===========================

Sign-off times ``shift`` with +1,694.2 ps of setup at SS and +8.9 ps of hold
at FF (signoff_fourth).
Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.
The 16 chains hold 10,331 flops, and a random pattern shifts through every
chain with both resets inactive and with both asserted (release_1_1).
Each scan flop has an inverting output, so a chain with an odd number of
flops inverts.
A chain that passes from one clock to the other has one lockup latch
(DLLx1) there:

=================================  ======  =============  =========
Chains                             Flops   Lockup         Inverts
                                           latches
=================================  ======  =============  =========
0, 3, 5, 6, 8, 9, 11, 12           646     0              no
4, 7, 10                           645     0              yes
1, 13                              645     1              yes
2, 14, 15                          646     1              no
=================================  ======  =============  =========

Chains 1, 2, 13, 14 and 15 hold the AXI front end's ``aclk`` registers as
well as ``clk`` registers, and the others hold ``clk`` registers only
(release_1_1's scan check).
The reset synchronizers' flops are on no chain.

Configuration
-------------

Firmware fills the configuration set that is not committed, writes
``COMMIT``, then sets ``CONTROL.ENABLE`` once.
A write to a set that is in use answers SLVERR, so check ``SET_STATUS``
before you write the next set.
The weights are Q3.12, and the reference parameters are 40-bit fractions of a
turn, as the specification's reference generator section gives.

Stream interfaces
-----------------

Both streams are valid and ready, registered at the block's pins.
The block withholds ``tone_ready`` for an antenna's last tone until the
other bank is free, or in its output pass with at most 1,800 beats still to
send, as the specification's throughput and latency section gives.
With equal full-band antennas this never stalls: the bench's workload took an
antenna every 3,273 cycles, and its worst latency was 1,557 cycles
(signoff_fourth).
Keep ``grid_ready`` high if you rely on the 1,950-cycle latency limit.

Changes after layout
--------------------

The block has no spare cells: every cell serves the function, and free sites
hold fill and decaps.
So a change of function needs new cells in the base layers, as the ECO
``EVENTS.CLIPPED`` of release 1.2 did: it added 351 cells in free sites,
took out 139 decaps (0.5 pF of 139.0 pF) where new cells needed their sites,
and moved no cell of release 1.1 (eco_clip).
A metal-only change would need spare gates and flops placed before routing,
with their inputs tied and on the chains' clocks, and then only their
connections are rerouted; the block would have to be laid out again with
them, and the cells would add leakage, area and decaps' sites that the
specification does not budget for.

Known limits
------------

+------------------------------------------+----------------------------------------------+-----------------+
| Limit                                    | Figure                                       | Run             |
+==========================================+==============================================+=================+
| Hold at FF is the smallest margin, on    | +8.8 ps                                      | release_1_1     |
| scan input links between neighbouring    |                                              |                 |
| flops                                    |                                              |                 |
+------------------------------------------+----------------------------------------------+-----------------+
| Setup at SS                              | +24.0 ps, on the derotator's multiplier      | release_1_1     |
+------------------------------------------+----------------------------------------------+-----------------+
| The SDC views alone, without driving     | setup at SS +20.5 ps, hold in ``shift`` at   | views_second    |
| cells, give less margin on the netlist   | FF +3.9 ps                                   |                 |
| and SPEF views than sign-off's           |                                              |                 |
| constraints                              |                                              |                 |
+------------------------------------------+----------------------------------------------+-----------------+
| Quarter-load power is 0.4 points inside  | 36.6% of full in sign-off's power check,     | release_1_1     |
| release 1.1's 37% target                 | 35.4% in check_power (limit 40%)             |                 |
+------------------------------------------+----------------------------------------------+-----------------+
| Workload power in check_power comes from | 8.79, 3.11, 0.50 mW                          | release_1_1     |
| toggle counts, each signal taken high    |                                              |                 |
| half the time                            |                                              |                 |
+------------------------------------------+----------------------------------------------+-----------------+
| Glitch power is left out                 | in both power runs                           | power_windows   |
+------------------------------------------+----------------------------------------------+-----------------+
| The SRAM view is typical only            | its delays derated 10%, its 32.43 mW and the | signoff_fourth  |
|                                          | IR drop are estimates                        |                 |
+------------------------------------------+----------------------------------------------+-----------------+
| The SRAM has no layout in DRC and LVS    | taken as its LEF pins                        | signoff_fourth  |
+------------------------------------------+----------------------------------------------+-----------------+
| The decaps' benefit is not measured      | static IR drop 1.42% with and without them,  | decap_first     |
| dynamically                              | and the droop is the specification's         |                 |
|                                          | estimate                                     |                 |
+------------------------------------------+----------------------------------------------+-----------------+
| The decaps' leakage is in no power       | under 2 uW                                   | decap_first     |
| figure                                   |                                              |                 |
+------------------------------------------+----------------------------------------------+-----------------+
| The SRAM clocks lead their input         | 53.9 to 80.9 ps at SS, 27.9 to 50.3 ps at FF | release_1_1     |
| registers by less than the planned 50 ps |                                              |                 |
| at FF                                    |                                              |                 |
+------------------------------------------+----------------------------------------------+-----------------+
| The Liberty views read the reset bound   | 221.6 ps (SS) and 135.2 ps (FF) looser than  | views_second    |
| loosely                                  | the flat block                               |                 |
+------------------------------------------+----------------------------------------------+-----------------+
| The Liberty views hold no power          | n/a                                          | views_second    |
+------------------------------------------+----------------------------------------------+-----------------+
| The SDC views' outputs are more          | up to 28.4 ps (SS), 12.7 ps (FF)             | release_1_2     |
| pessimistic than the block's own         |                                              |                 |
| constraints                              |                                              |                 |
+------------------------------------------+----------------------------------------------+-----------------+
| Equivalence is proved with ``scan_en``   | 517 of 32,252 compare points against the RTL | signoff_fourth  |
| at 0 only, and not in full against the   | rest on 20,000 random cycles (0 differences  |                 |
| RTL                                      | in 64 runs), and ``scan_out`` is not         |                 |
|                                          | compared                                     |                 |
+------------------------------------------+----------------------------------------------+-----------------+
| Scan capture is not simulated            | shift passes on all 16 chains                | check_scan      |
+------------------------------------------+----------------------------------------------+-----------------+
| Mutant 111 (SRAM b0_0 enabled off its    | caught by the RTL assertions beside the SRAM | signoff_fourth, |
| accesses) escapes sign-off's mutant      | enables and by sign-off's fault check        | function_second |
| draw, which leaves assertions out        |                                              |                 |
+------------------------------------------+----------------------------------------------+-----------------+
| Mutants 31 and 111 survive the default   | 29 of 30 and 19 of 20 caught; no input       | release_1_1     |
| draw                                     | reaches 31                                   |                 |
+------------------------------------------+----------------------------------------------+-----------------+
| The DRC deck runs on part of the die     | 79 of 392 windows, and 49,451 markers in 15  | signoff_fourth  |
|                                          | rules that stock blocks break too are not    |                 |
|                                          | judged                                       |                 |
+------------------------------------------+----------------------------------------------+-----------------+
| The kit has no LVS deck                  | metal and vias traced to the cells' pins, no | signoff_fourth  |
|                                          | device extracted                             |                 |
+------------------------------------------+----------------------------------------------+-----------------+
| The kit has no antenna rules             | antenna check not applicable                 | signoff_fourth  |
+------------------------------------------+----------------------------------------------+-----------------+
| Crossings are checked by structure only  | the resets' two synchronizers, with ``aclk`` | signoff_fourth  |
|                                          | and ``clk`` left to timing                   |                 |
+------------------------------------------+----------------------------------------------+-----------------+
