Spares, first layout
====================

The first layout of release 2.0: release 1.2's sources, the flow of release
1.1 on its floorplan, and the spare stage after the timing-driven global
placement (``make gds``, eight threads on cores 0-7). It was built in the
working tree from the sources of bdee755, with the spare stage then counting
each gate's neighbours in tiles of the 8 um search (0 to 16 um on a side)
instead of the whole 15 um reach; 737091b mended that, and the second layout
(release_2_0) differs from this one in the masters of some spare gates and
what follows from them.

============================================  =================================
Figure                                        First layout
============================================  =================================
Spare groups, cells, area                     49, 1,078, 148.4 um2
Spare share of the placed cells               2.2% of 48,799
Farthest spare from its grid point            6.6 um
Placed cells, utilization with the spares     49,999 (taps left out), 53.5%
Timing step at placement, func                setup +26.4 ps, hold +24.6 ps;
                                              147 tied pins of spares left out
Timing step at placement, shift               setup +707.9 ps; 147 left out
Global routing                                1 crowded gcell edge
Decaps                                        34,359 cells, 139.0 pF of 139.0
Routed repair                                 0 rounds; router's extraction
                                              setup +20.0 ps, hold +8.8 ps
Sign-off ``--only slack,electrical``          setup +25.1 ps at SS, hold
                                              +8.6 ps at FF; 0 limit misses
Sign-off ``--only power``, full load          41.35 mW; cells 8.92 mW,
                                              SRAMs 32.43 mW
============================================  =================================

Sign-off's electrical check notes that neither Liberty nor the SDC limits
fanout, so the 48 pins on each group's tie-low net meet no limit (row P6).

Detailed placement first moved the 12 groups inside the SRAM channels out
by up to 27 um: the channel registers' placement region kept other cells
out. Each spare group in a channel now joins the region's group; the
spares then moved at most 0.6 um in detailed placement.

The gap check of the timing step, on a copy of the placed database with one
flop planted that is not a spare, its clock and data on the tie-low net of
group 0_0:

.. code-block:: text

   gaps: 147 tied pins of spare cells left out
     planted_flop/CLK
   FAIL: func: constraints leave gaps
