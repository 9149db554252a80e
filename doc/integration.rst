Integration notes
=================

These notes are for you if you place ``focsani`` in the baseband SoC.
The block is a flat ASAP7 macro of 277.56 x 138.78 um (signoff_second) with
one supply, two clocks from one root and three interfaces.
Its function and registers are in the specification and the interface
document.

Every figure names the run that made it, and runs/ holds each run's record.
The layout behind them is the one signed off in signoff_second (final DEF
SHA-256 5a4155f1), which views_first rebuilt from the sources at commit
3450f28.
When the layout changes, ``make views-check`` prints the views' figures
again, and each table below holds one topic, so that its figures can be
replaced together.

Hand-off views
--------------

``make views`` builds every view from the final database, and ``make
views-check`` reads each one back (views_first).
None is committed.

===============  ===========  ======================================  ===================  ==============================
View             Target       File                                    Corners              Read back against
===============  ===========  ======================================  ===================  ==============================
GDS              make gds     build/flow/final/final.gds              n/a                  sign-off's DRC and LVS
LEF abstract     make lef     build/views/focsani.lef                 n/a                  the final DEF, a routed top
Liberty          make         build/views/focsani_SS.lib,             SS (0.63 V, 100 C),  the flat block, port by port
                 liberty      focsani_FF.lib                          FF (0.77 V, 0 C)
Netlist          make         build/views/focsani.v                   n/a                  sign-off's slack, with the
                 netlist                                                                   SPEF
SPEF             make spef    build/views/focsani.spef                both                 sign-off's slack
SDC              make sdc     build/views/focsani_func_SS.sdc,        one file a mode and  the project's constraints
                              _func_FF, _shift_SS, _shift_FF          corner
===============  ===========  ======================================  ===================  ==============================

Each view was written in a session with one corner's libraries, so no view
mixes two corners' delays.
The kit has one set of RC rules, so one SPEF serves both corners.
The netlist is the final one, with scan.
Fillers and taps appear in it as cells without pins.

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
port slacks within 2.0 ps (views_first).

Pins
----

Every signal pin is a 24 x 84 nm shape at the die edge (views_first, from
the LEF), and every port but the clocks has a buffer inside the block
(route_first):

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
no DRC violation (views_first).

Clocks
------

Drive ``clk`` (904 ps) and ``aclk`` (1,808 ps) from one root, so that every
rising edge of ``aclk`` falls on a rising edge of ``clk`` at the block's
pins.
The block times the paths between them as single-cycle paths, and a phase
flag inside marks the ``clk`` cycle that ends on an ``aclk`` edge, so keep
``aclk`` at exactly half the frequency of ``clk`` and in phase with it.
The skew between the two pins counts against those paths.

The insertion delay from each clock pin to its sinks, with a sharp edge at
the pin, comes from the netlist and SPEF views (views_first).
The Liberty views' clock tree paths give the same figures within 0.2 ps.

=====  ======  ===================  ==========  ========================
Clock  Corner  Min, nominal         Max,        Min to max, with the 5%
                                    nominal     derates
=====  ======  ===================  ==========  ========================
clk    SS      188.5 ps (SRAMs),    268.1 ps    179.0 to 281.5 ps
               203.8 ps (flops)
clk    FF      110.8 ps (SRAMs),    165.7 ps    105.2 to 174.0 ps
               120.9 ps (flops)
aclk   SS      177.0 ps (lockup     193.1 ps    168.2 to 202.8 ps
               latches), 180.5 ps
               (flops)
aclk   FF      109.5 ps (lockup     117.8 ps    104.1 to 123.7 ps
               latches), 111.6 ps
               (flops)
=====  ======  ===================  ==========  ========================

The ``aclk`` tree is shorter than the ``clk`` tree.
The mean arrival at ``aclk``'s registers is 45.6 ps ahead of ``clk``'s at SS and 23.1 ps at FF
(signoff_second, with a BUFx2 driving each clock pin).
Sign-off passes with it, but balance your tree to the two pins, not to the
registers inside.

Port budgets
------------

Each budget counts from the mean clock arrival at the block's registers,
in both directions.
The SDC views give them against the clock edge at the pin (views_first):

=========================  ========  ======  ================  ================
Ports                      Budget    Clock   SS, max and min   FF, max and min
=========================  ========  ======  ================  ================
Tone inputs                400 ps    clk     650.2, 208.8 ps   546.4, 125.3 ps
``grid_ready``             360 ps    clk     610.2, 208.8 ps   506.4, 125.3 ps
AXI4-Lite inputs           900 ps    aclk    1,100.7, 172.6    1,022.7, 106.6
                                             ps                ps
``tone_ready`` (output)    400 ps    clk     191.2, -250.2 ps  274.7, -146.4 ps
Grid outputs               360 ps    clk     151.2, -250.2 ps  234.7, -146.4 ps
AXI4-Lite outputs          900 ps    aclk    727.4, -200.7 ps  793.4, -122.7 ps
=========================  ========  ======  ================  ================

Inputs are given as input delays and outputs as output delays.
An output's slack in the view is up to 27.8 ps (SS) and 11.2 ps (FF) worse
than with the block's own constraints, which give back the clock path that
the output's register shares with the budget's reference register
(views_first).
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

Power
-----

The block has one supply, VDD and VSS, on M9 straps that run north to south
over the whole core (views_first, from the LEF):

======  ==========================  =====================================================
Rail    M9 straps, 1.6 um wide      Bumps (16 um pads, 50 um pitch a rail, staggered)
======  ==========================  =====================================================
VDD     x = 12.5 to 262.5 um,       centred at x = 12.5 + 50i, y = 12.5 + 50j: 18 pads
        every 50 um (6)
VSS     x = 37.5 to 237.5 um,       centred at x = 37.5 + 50i, y = 37.5 + 50j: 15 pads,
        every 50 um (5)             those at y = 137.5 um partly over the die
======  ==========================  =====================================================

Sign-off feeds each rail only at the points under its pads, up to five
points 4 um apart along the strap under each pad, 150 points in all, as the
sign-off configuration sets them.
Put your bumps there, or expect a different drop.
The worst rail drops 1.36% (8.6 mV) against the 3% limit (signoff_second).
The limit is shared between the levels, since the drops add, so your grid's
drop to the bumps comes on top of the block's.

Power at SS (0.63 V, 100 C) for the bench's three workloads:

===================  ================  ==============  ============================
Workload             Standard cells    Share of full   SRAMs
                     (check_power)     load
===================  ================  ==============  ============================
Full load            9.50 mW           100%            32.1 mW, estimate
                                                       (signoff_second)
Quarter load         3.60 mW           37.8%           not measured
Idle                 0.88 mW           9.3%            not measured
===================  ================  ==============  ============================

The whole block takes 41.6 mW at full load: SRAMs 32.1 mW, clock tree
2.4 mW, leakage 1.7 mW (signoff_second).
The SRAM figures are estimates, because the SRAM has a typical view only, and
the IR analysis counts 3 mW for each SRAM as the specification gives.
Standard-cell leakage is 0.52 mW in every workload (check_power).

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

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.
The 16 chains hold 10,331 flops (check_scan).
Each scan flop has an inverting output, so a chain with an odd number of
flops inverts.
A chain that passes from one clock to the other has one lockup latch
(DLLx1) there:

=================================  ======  =============  =========
Chains                             Flops   Lockup         Inverts
                                           latches
=================================  ======  =============  =========
0, 2, 3, 5, 6, 8, 9, 11, 12        646     0              no
4, 7, 10                           645     0              yes
1, 13                              645     1              yes
14, 15                             646     1              no
=================================  ======  =============  =========

Chains 1, 13, 14 and 15 hold the AXI front end's ``aclk`` registers as well
as ``clk`` registers, and the others hold ``clk`` registers only.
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
(signoff_second).
Keep ``grid_ready`` high if you rely on the 1,950-cycle latency limit.

Known limits
------------

=============================================  =====================================  ================
Limit                                          Figure                                 Run
=============================================  =====================================  ================
Hold at FF is the smallest margin              +8.6 ps                                signoff_second
Setup at SS                                    +23.7 ps, and +17.4 ps on the SPEF     signoff_second,
                                               view with sign-off's constraints       views_first
``aclk`` arrives ahead of ``clk``              45.6 ps at SS, 23.1 ps at FF (mean)    signoff_second
SRAM clocks lead their input registers by      8.4 to 37.9 ps                         check_clocks
less than the planned 50 ps
SRAM view is typical only                      its delays derated 10%, its 32.1 mW    signoff_second
                                               and the IR drop are estimates
Workload power from toggle counts, each        9.50, 3.60, 0.88 mW                    check_power
signal taken high half the time
Liberty views model ``func`` only              scan ports carry no arcs, so time      views_first
                                               shift flat from the netlist, SPEF
                                               and ``shift`` SDC views
Liberty views read the reset bound loosely     173 ps (SS), 107 ps (FF) looser than   views_first
                                               the flat block
Liberty views hold no power                    n/a                                    views_first
SDC views' outputs more pessimistic            up to 27.8 ps (SS), 11.2 ps (FF)       views_first
Scan capture not simulated                     shift passes on all 16 chains          check_scan
Equivalence proved with ``scan_en`` at 0       the scan path is covered by the shift  signoff_second,
only                                           simulation                             check_scan
=============================================  =====================================  ================
