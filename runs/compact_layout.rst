compact_layout
==============

These runs lay ``focsani_compact`` out at 904 ps on the 243.54 x 121.77 um
outline, from the base's synthesized netlist, with ``OUTLINE=compact``.
Each run changed what the one before it showed to be wrong, and they end at
the settings in the flow: 10.8 um channels with the pairs where the plan put
them (compact_plan), a 0.5 um SRAM halo, a global placement density of 0.90
and 93.1 pF of decaps.
The runs up to compact_layout asked for 71.9 pF, the amount of the still
capacitance count before its time constant was corrected (compact_decap).

Spare room
----------

The first placement (compact_first) had 14 um channels, equal gaps of
16.5 um between the pairs and none at the core edges, a density of 0.76 and
the base's 2 um halo.
Placement passed, and the spare stage stopped:

.. code-block:: text

   FAIL: spares: no free site for spare_4_4_clearflop0 within 8.0 um of (121.733, 105.568)

At 70% the global placement leaves no free run wide enough for a spare flop
within reach of a grid point.
Placement now keeps room for each group, a 5.4 x 1.08 um blockage at its
centre, which the spare stage takes out before it fills it (flow/place.tcl,
``spare_room``).

With the room (compact_room) the layout placed 69.9% with 902 spares in
41 groups.
Global routing left no crowded gcell, with setup at +28.8 ps and hold at
+10.0 ps after its repair.
The router, though, put 3.9% of the die above 100% of what detailed routing
can fill, tightest at (135.7, 111.7) um, near the top of the gap between
pairs 1 and 2.
The run was judged at global routing, and the next one took the channel and
the pair positions from the plan.

Pairs from the plan
-------------------

compact_pairs kept the density of 0.76 and the 2 um halo, with 10.8 um
channels and the pairs at 0, 60.426, 128.952 and 194.940 um from the core's
left edge.
It placed 69.9%, and global routing left no crowded gcell, with 2.2% of the
die above 100%, setup at +26.5 ps and hold at +10.0 ps.
The decap stage then placed 57.9 pF of the 71.9 pF asked, 14.0 pF short,
and left 1,297 um2 of free sites (9.2% of the rows).
Detailed routing ended with no violation.
The routed repair took one round and left setup at +19.2 ps and hold at
+10.8 ps on the router's extraction.
Sign-off ``--only slack,electrical`` passed, with setup at +24.45 ps (SS) and
hold at +10.82 ps (FF).

The 1,176 um2 of free sites after the routed repair do not hold the
14.0 pF.
A count of the fill cells in the final DEF puts 777 um2 of them in runs of
4 sites or more, 489 um2 in runs of 6 or more and none in runs of 10 or
more.
The kit's smaller decaps (``DECAPx1``, ``DECAPx2``) could add at most about
7 to 8 pF there, and would leave no sites for the routed repair.

The first draft of the congestion map (``make congestion-picture``) was
drawn from this run's global route.
It counts each gcell's routed guides against its tracks, in the worse
direction, and put 5.40% of the gcells above 80% and 0.15% above 100%.
The worst gcell, 119% in the vertical direction at (124.5, 38.5) um, lies at
the foot of the correlator's gap, where the band's wires climb into it.
The map in the documents is now the chosen layout's (Congestion map).

Density and halo
----------------

The trials (compact_trials) each ran through the decap stage in a build
folder of their own, with 4 or 7 threads, and kept the plan's channels and
pairs:

=======  =====  ==============  ================  ==============
Density  Halo   Decaps, of      Free sites after  Die above 100%
                71.9 pF asked   the decaps        at global route
=======  =====  ==============  ================  ==============
0.90     2 um   65.7 pF         819 um2, 5.8%     3.4%
0.97     2 um   69.4 pF         567 um2, 4.0%     4.1%
0.97     1 um   71.9 pF         1,804 um2, 11.7%  4.1%
0.90     1 um   71.9 pF         1,813 um2, 11.7%  2.9%
0.76     1 um   71.9 pF         1,755 um2, 11.3%  4.4%
=======  =====  ==============  ================  ==============

The last two went on through routing with 4 threads.
Both routed with no violation, and the routed repair left setup at +19.5 ps
(0.90) and +19.7 ps (0.76) and hold at +8.2 ps and +9.0 ps.

Denser global placement packs the logic and leaves the decaps whole runs of
sites, so more of the amount fits.
The 1 um halo gives back the rows beside the 84 um SRAMs, and with it every
density placed the whole amount.
A density of 0.90 with the 1 um halo was chosen, since it left the router
least crowded.

Layout at 71.9 pF
-----------------

The flow with the settings chosen then (compact_layout), with 8 threads in
build/compact, gave the same figures as the 4-thread trial at 0.90 and 1 um,
line for line:

.. code-block:: text

   spares: 41 groups, 902 cells, 123.8 um2, 1.9% of 48673 placed cells; farthest cell 1.7 um from its grid point
   placed: 49698 cells with 902 spares, utilization 69.8% with the spares
   routed: 0 crowded gcells
   decaps: 16974 cells, 71.9 pF of 71.9 pF asked, 4892 um2; utilization 71.2% before, 88.6% after
   free sites: 1813 um2, 11.7% of the rows, after the decaps
   antennas: 0 nets
   routed: setup WNS 30.7 ps, TNS 0.0 ps; hold WNS 8.4 ps; 0 limit misses
   clock balance: aclk 2.6 ps ahead of clk on the extracted wires
   eco: 0 rounds
   recovered: setup WNS 19.5 ps, TNS 0.0 ps; hold WNS 8.2 ps; 0 limit misses
   decaps: 16974 cells, 71.9 pF of the sized 71.9 pF
   free sites: 1813 um2, 11.7% of the rows, after the routed repair

Global routing put 2.9% of the die above 100%, tightest at the top of
pair 2's channel, beside its east SRAM's pin edge (158.5 to 160.7 um,
107.2 to 109.4 um), and left setup at +25.8 ps and hold at +10.0 ps after
its repair.
Detailed routing ended with no violation.

A full sign-off run of this layout passed 29 of its checks and failed only
``record``, since runs/signoff.csv had no row for ``focsani_compact`` yet.
It read setup at +23.95 ps and hold at +8.05 ps.
The project's own checks beside it were stopped when the layout changed, so
they gave no result.
The layout changed because the corrected still capacitance count raised the
explicit decaps to 93.10 pF (compact_decap).

Decaps of 93.1 pF
-----------------

With the corrected amount in the flow (``decap_target_ff`` 93100), the trials
(compact_refit) each ran through the decap stage in a build folder of their
own, with 4 threads, at the plan's channels and pairs:

=======  ======  ======================  ================
Density  Halo    Decaps, of 93.1 pF      Free sites after
                 asked                   the decaps
=======  ======  ======================  ================
0.90     1 um    86.0 pF, 7.1 pF short   864 um2, 5.6%
0.97     1 um    89.9 pF, 3.2 pF short   589 um2, 3.8%
0.90     0.5 um  93.1 pF                 1,063 um2, 6.6%
=======  ======  ======================  ================

Even at 0.97 the 1 um halo left the decaps 3.2 pF short, so the halo was
narrowed rather than the logic packed further.
The 0.5 um trial went on through routing and through sign-off's
``placement``, ``electrical``, ``slack``, ``routing``, ``drc`` and ``ir``
checks, which all passed, with setup at +24.5 ps and hold at +7.5 ps at
904 ps.
The halo of 0.5 um was kept, at a density of 0.90.

Chosen layout
-------------

The flow with the chosen settings (compact_refit_layout), with 8 threads in
build/compact, wrote the same final DEF as the 4-thread trial at 0.90 and
0.5 um (sha256 a64347d0...), so the trial's sign-off figures hold for it.
The flow printed these figures, with timing on the router's extraction:

===================================  ================================================
Stage                                Figures
===================================  ================================================
Placement                            49,647 cells with 902 spares, 69.7% with the
                                     spares
Spares                               41 groups, 902 cells, 1.9% of 48,626 placed
                                     cells, the farthest 1.8 um from its grid point
Channel regions                      918 cells taken out in detailed placement
Clock trees                          ``clk`` 246.3 to 283.1 ps (36.8 ps skew),
                                     ``aclk`` 181.0 to 189.4 ps
Global routing                       0 crowded gcells, setup +26.1 ps and hold
                                     +9.9 ps after its repair
Decaps                               21,508 cells, 93.1 pF of 93.1 pF, 6,321 um2;
                                     utilization 71.1% before, 93.6% after
Free sites after the decaps          1,063 um2, 6.6% of the rows
Detailed routing                     0 violations
Routed, before the repair            Setup +29.2 ps, hold +7.3 ps
Clock balance                        ``aclk`` 9.0 ps ahead of ``clk``
Routed repair                        0 rounds
After leakage recovery               Setup +19.2 ps, hold +7.2 ps
Free sites after the routed repair   1,063 um2, 6.6% of the rows
===================================  ================================================

The clock balance tried a fifth buffer at the ``aclk`` root, read ``aclk``
118.8 ps behind ``clk`` (-118.8 ps) and took the buffer back, which left
``aclk`` 9.0 ps ahead.
That step is far larger than the about 24 ps that one buffer adds, and its
cause was not studied.

Congestion map
--------------

The map in doc/congestion_compact.png (``make congestion-picture``) is now
drawn from the chosen layout's global route.
It puts 6.16% of the gcells above 80% and 0.06% above 100%.
The worst gcell, 118% in the horizontal direction at (29.93, 108.02) um,
lies at the pin edge of pair 0's east SRAM (29.70 um), near the top of the
SRAM row.
The earlier drafts of the map were drawn on compact_pairs (5.40% above 80%,
0.15% above 100%) and on compact_layout with the 1 um halo (5.34% and 0.04%,
worst 119% horizontal at (144.5, 29.9) um).

Before and after
----------------

Timing is on the router's extraction except in the sign-off row, and the
setup and hold after the routed repair are the flow's last figures.

====================================  ================  ==================  ==================  ====================
Figure                                compact_room      compact_pairs       compact_layout      compact_refit_layout
====================================  ================  ==================  ==================  ====================
Channel, pairs                        14 um, equal      10.8 um, the        10.8 um, the        10.8 um, the
                                      gaps              plan's              plan's              plan's
Halo, density                         2 um, 0.76        2 um, 0.76          1 um, 0.90          0.5 um, 0.90
Placed utilization with the spares    69.9%             69.9%               69.8%               69.7%
Crowded gcells at global routing      0                 0                   0                   0
Die above 100% at global routing      3.9%              2.2%                2.9%                not recorded
Setup, hold at global routing         +28.8, +10.0 ps   +26.5, +10.0 ps     +25.8, +10.0 ps     +26.1, +9.9 ps
Decaps asked                          n/a               71.9 pF             71.9 pF             93.1 pF
Decaps placed                         n/a               57.9 pF             71.9 pF             93.1 pF
Free sites after the decaps           n/a               1,297 um2, 9.2%     1,813 um2, 11.7%    1,063 um2, 6.6%
Router's violations                   n/a               0                   0                   0
Routed repair rounds                  n/a               1                   0                   0
Setup, hold after the routed repair   n/a               +19.2, +10.8 ps     +19.5, +8.2 ps      +19.2, +7.2 ps
Free sites after the routed repair    n/a               1,176 um2           1,813 um2, 11.7%    1,063 um2, 6.6%
Sign-off                              not run           ``slack`` and       Full run: 29        Six checks pass
                                                        ``electrical``      checks pass,        (on the trial's
                                                        pass, +24.45,       ``record`` fails;   same DEF), +24.5,
                                                        +10.82 ps           +23.95, +8.05 ps    +7.5 ps
====================================  ================  ==================  ==================  ====================

What was not run
----------------

- The full sign-off and the project's own checks of the chosen layout are
  in release_4_0, on the same settings with 95.8 pF of decaps; this record
  has only the six checks above, on the trial's identical DEF.
- The project's own checks of the 1 um layout were stopped and gave no
  result.
- At 71.9 pF, the trials other than 0.90 and 0.76 with the 1 um halo were
  not routed. At 93.1 pF, the 1 um trials stopped at the decaps, and the
  0.5 um halo was tried only at a density of 0.90.
- The droop with the placed decaps was not simulated.
- Why the fifth balance buffer put ``aclk`` 118.8 ps behind ``clk`` was not
  studied.
