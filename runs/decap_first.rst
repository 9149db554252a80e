Decoupling capacitors
=====================

The flow's decap stage (flow/decap.tcl, between global and detailed
routing) places the 139 pF that the specification derives (Power,
Decoupling): the grid's drop under the cells' power at an input activity of
0.2 guides ``insert_decap``, which fills the free sites nearest the largest
drop with ``DECAPx10``, ``DECAPx6`` and ``DECAPx4``.
The first try also took ``DECAPx1`` and placed 49,405 cells, 16,933 of them
``DECAPx1`` for 8.5 pF; without it the same capacitance took 34,312 cells.

=========================  ================================================
Figure                     Value (commit cba7495, signoff_fourth's layout)
=========================  ================================================
Decaps                     34,292 cells: 23,646 DECAPx10, 6,048 DECAPx6,
                           4,598 DECAPx4
Capacitance, area          139.0 pF, 9,490 um2 (25.8% of the core)
Utilization                54.1% without, 79.9% with the decaps
=========================  ================================================

Before and after
----------------

The same commit was built twice, once with the amount set to 0, and the
sign-off command's slack, routing, IR and DRC checks ran on each (the
layout without decaps in a clone of its own, ``--only
slack,ir,routing,drc``; the layout with them in signoff_fourth):

=============================  ==============  ==============
Figure                         Without decaps  With decaps
=============================  ==============  ==============
Setup at SS, sign-off          +35.9 ps        +35.9 ps
Hold at FF, sign-off           +8.9 ps         +8.9 ps
Setup, hold, router's          +25.0, +7.9 ps  +24.9, +8.0 ps
extraction
Static IR drop, worst rail     1.42% (8.96     1.42% (8.95
                               mV)             mV)
DRC markers judged, router     0, 0            0, 0
markers
DRC markers in stock rules,    49,451          49,451
not judged
Wire, vias                     508,446 um,     508,446 um,
                               577,691         577,691
=============================  ==============  ==============

The decaps changed no wire: the router took the same routes, and sign-off's
extraction, which reads the wires, gave the same slack.
The static IR check cannot show what decaps are for, since it takes the mean
current; no dynamic drop analysis was run, so the droop that the 139 pF
holds is the specification's estimate, not a measured figure.
The decaps have no Liberty view, so no power check counts their leakage;
their transistor netlist gives 43 pA for each ``DECAPx10`` at SS, under
2 uW in all.

Where they went
---------------

``scripts/decap_density.py`` set the decaps against the cells' power of the
sign-off power check (its instance table, SRAMs left out), in 25 um tiles
ranked by power:

=================  ===========  ===========  ===============  ======================
Tiles by power     Power share  Decap share  Decap pF per mW  Free sites with decaps
=================  ===========  ===========  ===============  ======================
First quarter      75.0%        37.0%        6.8              77.1%
Second quarter     18.7%        36.7%        27.3             82.4%
Third quarter      5.6%         22.2%        54.8             74.1%
Fourth quarter     0.7%         4.1%         86.6             17.9%
=================  ===========  ===========  ===============  ======================

In the tiles that switch most, decaps fill 77% of the free sites; the rest
are gaps narrower than a ``DECAPx4``.
Those tiles are also the fullest of logic, so they hold only 37% of the
capacitance for 75% of the power: the amount asked for is more than their
free sites hold, and the rest went to the next tiles out.
The tiles under the SRAMs, with little logic, got few.

Run on the layout without decaps, with the power table of the layout with
them, the report failed: 215,230 of 249,542 power rows placed in the DEF.
