Compact outline plan by numbers
===============================

The compact derivative keeps the SRAM row against the north core edge, so its
logic band shrinks from 48.45 um to 31.41 um while every west-to-east bus still
crosses the block.
Before the first placement you size the channels and place the four pairs from
release 3.1's routed layout (build/flow/final/final.def, sha256 a72a6fb6...),
read by scripts/plan_cuts.py:

.. code-block:: text

   PLAN_DEF=build/flow/final/final.def PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 \
   PLAN_SETTINGS=flow/settings.tcl PLAN_PDN=flow/pdn.tcl PLAN_CORE="239.22 117.45" \
     python3 scripts/plan_cuts.py

The script counts logic cells, spares and ties (taps, fill and decaps left
out), gives each cell a unit by the spare map's rule (name, ports, then
neighbours on small nets), and counts crossings from the routed wires of the
DEF, not from net boxes.
It exits 1 on an unreadable input: it was seen to fail on a DEF cut off before
its components and with ``PLAN_CORE`` unset.

Cell area by region
-------------------

On release 3.1 the base's 14 um channels are a fifth full, the gaps between
pairs hold the west units, the correlator and the interleaver, and the gaps at
the core edges are empty.
Rows are the site area clear of the 2 um halos.

============  =======  ========  ========  ===================================
Column        Width    Rows      Cells     Units, um2
============  =======  ========  ========  ===================================
West edge     10.42    707 um2   18 um2    spares 9, u_buffer 7
Channel 0     14.01    840 um2   168 um2   u_buffer 159, spares 9
Pair 0 to 1   20.86    1,417     541       u_reference 233, u_descrambler
                                           182, u_writer 69, u_buffer 31
Channel 1     14.01    840       176       u_buffer 167, spares 9
Pair 1 to 2   20.86    1,417     552       u_correlator 468, u_buffer 64
Channel 2     14.01    840       164       u_buffer 154, spares 9
Pair 2 to 3   20.86    1,417     519       u_interleaver 458, u_buffer 37
Channel 3     14.01    840       162       u_buffer 153, spares 9
East edge     10.44    709       18        spares 9, u_buffer 8
Band          273.24   13,238    6,391     u_csr 1,912, u_interleaver
                                           1,220, u_correlator 883,
                                           u_derotator 845, u_fitter 349
============  =======  ========  ========  ===================================

Every pair has 256 read capture registers and 153 to 157 address and write
registers.
The capture registers of every pair feed 256 correlator registers (x 153 um)
and, through the derotator's logic, 2,048 interleaver registers (x 199 um).
The write registers of every pair are fed from 140 writer registers at x 72 um.
At each pin edge 265 to 457 wires leave on M4 and M6, and 121 to 262 vertical
wires (M3, M5, M7) leave each channel through the row's bottom edge.

Crossings and tracks
--------------------

Tracks come from the platform's track pitches, less the M2 followpin rails and
the M6 straps of flow/pdn.tcl, and less the global router's reserve of
flow/settings.tcl.
Over an SRAM only M6 crosses; in a gap or channel M2 and M4 cross too.

===============================  ==============  ==============
Supply across a vertical cut     Base            Compact
===============================  ==============  ==============
Band height                      48.45 um        31.41 um
Band, M2 / M4 / M6               808 / 808 /     524 / 524 /
                                 584             377
Band, all                        2,200           1,425
Over an SRAM, M6                 1,020           1,015
Gap or channel, all              3,819           3,815
===============================  ==============  ==============

=====================  ==========  =======  ==========  =============
Busiest cuts           x, base     Wires    Base        Compact
=====================  ==========  =======  ==========  =============
Band                   160 um      1,013    46%         71%
Band                   165 um      1,019    46%         72%
Band                   60 um       822      37%         58%
Over an SRAM           110 um      616      60%         61%
Gap or channel         135 um      1,009    26%         26%
=====================  ==========  =======  ==========  =============

The busiest band cuts sit under pair 2's west SRAM, where 388 nets of the bank
read mux and 265 of the correlator cross; at x 60 um the register file's
weights (``u_csr.weights``) and its decode make up 440 of 716 nets.
The base's crossings fit the compact band at 72% of its supply after the
reserve, and M6 over the SRAMs keeps about 400 free tracks for what the band
cannot take.

Proposal
--------

The channels shrink to 10.8 um, since their cells fill a fifth of the base's
rows and their vertical escape needs about half of a 10.8 um channel's tracks.
The SRAMs stand on both core edges, and the width saved goes to the gaps that
hold the logic reading the pairs.
Positions are pair-left x from the core's left edge, on the 0.054 um grid.

==========  ===============  ==================================================
Item        Position         What it holds and why
==========  ===============  ==================================================
Channel     10.8 um (10.82   Capture, address and write registers: 168 um2 in
            after rounding)  6.8 um of rows (29%); 262 vertical wires at most
                             against about 490 tracks
Pair 0      0.000            West SRAM on the core edge: the edge gap held
                             18 um2, and the tone pins are in the band
Gap 0 to 1  16.17 um         Reference generator, descrambler, bank writer
                             (610 um2); the writer feeds every pair
Pair 1      60.426
Gap 1 to 2  24.27 um         Correlator and bank read mux, the widest gap: the
                             correlator takes every pair's reads, and the
                             busiest cuts are its and the mux's
Pair 2      128.952
Gap 2 to 3  21.73 um         Derotator and interleaver grid buffers (2,523 um2
                             east logic), on the way to the east pins
Pair 3      194.940          East SRAM ends at 239.20 um, 0.02 um from the edge
==========  ===============  ==================================================

What was not measured
---------------------

The crossings are the base's: a compact placement changes them, and nets that
move into the gaps leave the band for M6 over the SRAMs.
Wire patches (``RECT``) and vias are left out of the crossings.
M2's supply counts every track clear of the rails, though the cells' pin access
takes part of it.
The vertical escape supply of the channel is worked out from the pitches and
straps by hand, not by the script.
No placement or global route of the compact outline was run.
