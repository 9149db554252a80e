Cell count by LANES
===================

The first synthesis of the full RTL counted cells at one and two tone lanes,
to choose the lane count nearest the planned 50,000 placed cells.
Both builds left the register file's read path untimed (see
synth_late_path), so that the rest was built for the 904 ps clock; with that
path timed, synthesis relaxes the whole clock and the counts are smaller.

======  ======  =========  ==========  ===========  =====  ======================
LANES   Cells   Registers  Area um2    SLVT share   Met    Cells, clock relaxed
======  ======  =========  ==========  ===========  =====  ======================
1       41,113  10,082     6,299       7.9%         yes    38,810
2       44,055  10,318     6,718       10.4%        yes    41,197
======  ======  =========  ==========  ===========  =====  ======================

The area excludes the eight SRAMs (11,236 um2).
Scan adds a multiplexer for each of the 757 registers with an asynchronous
reset, and placement adds buffers, so two lanes come to about 48,600 placed
cells and one lane to about 45,600.
Two lanes are nearest 50,000, and the flow uses ``LANES`` = 2.
The lane count moves the size little, because the correlator is a small part
of the design: the 10,300 registers of the staging, the buffer channels and
the register file dominate.
