Integration notes
=================

These notes are for you if you place ``focsani`` in the baseband SoC.
The block is a flat ASAP7 macro with one supply, two clocks and three
interfaces.
Its function and registers are in the specification and the interface
document.

Hand-off views
--------------

============================  ================================================  =======================================
View                          Made by                                           File
============================  ================================================  =======================================
GDS                           ``make gds``                                      build/flow/final/final.gds
LEF abstract                  ``make lef``                                      build/views/focsani.lef
Liberty at SS and FF          ``make liberty``, one session a corner            build/views/focsani_SS.lib, _FF.lib
Netlist                       ``make netlist`` (final, with scan)               build/views/focsani.v
SPEF                          ``make spef``                                     build/views/focsani.spef
SDC for ``func`` and          constraints/func.sdc, constraints/shift.sdc
``shift``
============================  ================================================  =======================================

Every view is built from the repository by ``make``, and ``make views``
builds them all.
None is committed.
The kit has one set of RC rules, so one SPEF serves both corners.
The Liberty views are timed from the functional constraints without their
driving cells, which would otherwise count into every arc.

Clocks
------

Drive ``clk`` and ``aclk`` from one root, so that every rising edge of
``aclk`` falls on a rising edge of ``clk`` at the block's pins.
The block times paths between them as single-cycle paths, so the skew between
the two pins counts against them.
Balance your tree to the two pins within the clock latencies that the Liberty
views give, and keep ``aclk`` at exactly half the frequency of ``clk``.

Resets
------

Assert ``rst_n`` and ``aresetn`` together at power-up, with both clocks
running.
Hold ``rst_n`` low for at least 8 ``aclk`` cycles and ``aresetn`` for at
least 4.
Either may be pulsed alone later: ``rst_n`` clears the datapath and the
registers, and ``aresetn`` only the AXI protocol state.
The block synchronizes both, so you may drive them from any clock.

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
The input budget is 400 ps of the 904 ps cycle for the tone port and 360 ps
for the grid port, in both directions, counted from the mean clock arrival
at the block's registers.
``tone_ready`` can stay low for up to about 1,600 cycles before an antenna's
last tone, while the previous antenna's output drains.
Keep ``grid_ready`` high if you rely on the 1,950-cycle latency.

Test
----

Hold ``scan_mode`` and ``scan_en`` at 0 in mission mode.
For scan shift, drive both clock ports with one 200 MHz waveform and hold
``scan_mode`` at 1.
The 16 chains run from ``scan_in[n]`` to ``scan_out[n]``.
``scan_out`` is 0 while ``scan_mode`` is 0.

Power and floorplan
-------------------

Feed VDD and VSS through the bump array on the block's M9 straps, each rail's
bumps on a 50 um pitch.
The block routes signals on M1 to M7 and uses M8 and M9 for power.
Tone pins are on the west edge, grid pins on the east, AXI, scan, clocks
and resets on the south.
