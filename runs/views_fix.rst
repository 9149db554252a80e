views_fix
=========

The change that views_cause called for, and what it gave.
The routed repair now times every output a second way, as the SDC views
do: the budget as a number against the clock port, counted from the
reference register's early arrival at SS, and 10 ps over it
(``view_output_margin``) for the wires that the router's extraction reads
faster than sign-off's.
Repair and leakage recovery then see an output path as the view sees it.
The flow ran from the floorplan with eight threads on cores 0-7 (6.7
minutes); sign-off ran ``--only slack,electrical`` with both
configurations, and ``make views-check`` read every view back against
those runs.

.. code-block:: text

   routed: setup WNS 19.5 ps, TNS 0.0 ps; hold WNS 8.5 ps; 0 limit misses
   outputs as the views time them, 10 ps over: 126 budgets; setup WNS 19.5 ps
   leakage: floors setup 18.5 ps, hold 7.5 ps; LVT 20202, RVT 26811, SLVT 6942
   recovered: setup WNS 18.9 ps, TNS 0.0 ps; hold WNS 9.1 ps; 0 limit misses

The outputs timed the views' way were never the worst paths before
recovery, so the floors stayed where they were, and recovery kept 7 more
cells in LVT than in release 3.0 (11,092 against 11,085).
On ``grid_cfo[11]``'s path the first inverter stayed LVT, where release
3.0 had taken it to RVT; the register, the second inverter and the output
buffer are RVT as before, and the path still gains 23 ps in sign-off.

=================================  ===============  ===============
Figure                             Release 3.0      This change
=================================  ===============  ===============
``grid_cfo[11]``, sign-off, SS,    +40.6 ps         +63.6 ps
813.8 ps
Sign-off setup, SS, 813.8 ps       +15.8 ps         +15.8 ps
Sign-off setup, SS, 904 ps         +106.0 ps        +106.0 ps
Sign-off hold, FF                  +9.1 ps          +9.1 ps
Netlist and SPEF view, setup,      -0.9 ps          +15.8 ps
SS, 813.8 ps
Liberty view as a cell, setup,     -2.0 ps          +21.1 ps
SS, 813.8 ps
Netlist and SPEF view, setup,      +89.3 ps         +106.0 ps
SS, 904 ps
Liberty view as a cell, setup,     +88.2 ps         +111.3 ps
SS, 904 ps
Grid outputs in the view, SS,      -0.9 ps          +22.2 ps
813.8 ps
Views check                        FAIL, 4 items    PASS
LVT, RVT, SLVT cells               11,085, 40,801,  11,092, 40,794,
                                   2,069            2,069
=================================  ===============  ===============

.. code-block:: text

   pass  netlist and SPEF func SS of focsani_10x, setup: +15.8 ps, sign-off +15.8 ps (focsani_10x)
   pass  Liberty func SS of focsani_10x as a cell, setup: +21.1 ps, sign-off +15.8 ps (focsani_10x)
   pass  netlist and SPEF func SS of focsani, setup: +106.0 ps, sign-off +106.0 ps (focsani)
   pass  Liberty func SS of focsani as a cell, setup: +111.3 ps, sign-off +106.0 ps (focsani)
   views check: clock edges PASS
   views check: views PASS
   views check: LEF PASS

No register moved, and none was added to the RTL: the distant port
registers (``antenna_cfo``, 161 to 166 um from their pins, and
``antenna_error``, 130 um) also feed logic inside, and the recovery change
alone gave their outputs the margin.
The worst clock-gate enable stays ``u_buffer``'s root gate at +15.8 ps at
SS and 813.8 ps, the design's worst path, as in release 3.0.
The inputs' hold at FF is unchanged: tone +24.5 ps, ``grid_ready``
+19.6 ps, AXI4-Lite +11.4 ps in sign-off's session.

Not checked here: the full sign-off, power and IR drop of this layout, which
release_3_1 gives. With 7 cells changed in flavour, leakage and power move
by a fraction of a microwatt.
