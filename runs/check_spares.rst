Spare cell map and the scan checks with spares
==============================================

``make check-spares`` runs scripts/spare_map.py on ``CHECK_DEF``. It reads
the DEF's components and nets, takes cell sizes and pin directions from the
kit's LEF files and the group's mix from the flow settings, and finds the
group of each spare cell from its name (``spare_<column>_<row>_<function><n>``).
A group's centre is the mean of its cells' centres. Logic cells are all
cells but spares, fill, decaps, taps, ties and SRAMs. A cell's unit is the
first component of its name (``u_*``). Synthesis names registers by unit
but most gates by number (``_49421_``), so those take a unit from their
nets, as below. Buffers and inverters reached from
a port, and clock-tree buffers behind the clock gates, count as ``other``.
Every other cell takes the unit that most of its neighbours have on nets of
up to 16 logic cells, nearest named cells first. A group counts for the unit
with the most logic cells within 12.5 um of its centre.

The check fails when a logic cell lies more than 20 um from every group that
holds some function (the specification's reach, in Spare cells and
metal-only changes, Changes the spares serve), when a group
holds less of a function than the mix, when a unit has no group within
20 um of any of its cells, and when a file cannot be read. Distances are
Euclidean, from cell centre to group centre.

Result
------

The run was made with ``make check-spares CHECK_DEF=...`` on two layouts.
The placed layout is build/flow/spare/placed.def (sha256 d6b30b17...). The
final layout is build/flow/final/final.def (sha256 09fd151d...). Both were
built from the same flow run.

=================================  ======================  ============================
Figure                             placed.def              final.def
=================================  ======================  ============================
Groups, spare cells                49, 1,078               49, 1,078
Logic cells                        48,799                  52,332
Groups holding each function       49                      49
Farthest cell, all 14 functions    17.42 um (``_49421_``,  17.35 um
                                   u_csr)                  (``u_csr.weight_loaded[9]``)
Cells that reached no unit         288                     291
Verdict                            PASS                    PASS
=================================  ======================  ============================

Every group holds the whole mix, so the farthest cell is the same for all 14
functions. These are the units, with the groups that count for each and the
distance from the unit's nearest cell to a group:

==============  ======  ======  ==========  ======  ======  ==========
Unit            Placed                      Final
--------------  --------------------------  --------------------------
\               Cells   Groups  Nearest um  Cells   Groups  Nearest um
==============  ======  ======  ==========  ======  ======  ==========
u_axi           917     0       0.62        1,105   0       0.82
u_buffer        6,002   20      0.15        6,483   18      0.20
u_cordic        1,529   1       0.53        1,572   1       0.33
u_correlator    8,411   4       0.13        8,669   5       0.07
u_csr           11,812  8       0.02        11,897  8       0.02
u_derotator     5,656   3       0.09        5,908   3       0.08
u_descrambler   1,319   1       0.60        1,358   1       0.43
u_fitter        1,834   1       0.05        1,976   1       0.14
u_ingress       603     0       3.17        692     0       5.26
u_interleaver   6,491   8       0.24        7,680   8       0.22
u_reference     2,325   1       0.17        2,387   1       0.34
u_reset         23      0       7.50        31      0       7.76
u_sequencer     87      0       0.47        101     0       0.54
u_writer        379     1       1.17        492     1       1.09
other           1,411   1       1.19        1,981   2       0.68
==============  ======  ======  ==========  ======  ======  ==========

The channel groups count for u_buffer, whose SRAM-side registers and
buffers fill the channels. The small units (u_axi, u_ingress, u_reset,
u_sequencer) win no group, but each has a group within 8 um of one of its
cells.

Planted faults
--------------

In a copy of the placed DEF, the 66 cells of the three groups in the channel
at x = 138.8 um (5_2, 5_3 and 5_4) were moved 50 um south. The check then
exited 1:

.. code-block:: text

   function    groups  farthest_um  cell
   andor           49        35.72  _67190_ (u_buffer)
   ...
   FAIL  andor: _67190_ lies 35.72 um from the nearest group holding it
   ...
   FAIL  xor: _67190_ lies 35.72 um from the nearest group holding it
   spare map: FAIL, 14 faults in plant_groups_moved.def

A second copy without ``spare_0_0_xor0`` failed with
``group 0_0 holds 0 of 1 xor`` and an XOR reach of 26.10 um. A missing DEF
failed with ``spare map: FAIL, [Errno 2] No such file or directory``.
No planted layout was made in which a whole unit lies beyond 20 um of every
group, so that fault has been checked only by reading the code.

Scan checks
-----------

The floorplan check (scripts/check_floorplan.tcl) and the chain trace
(scripts/scan_chains.py) now compare names, not counts. A spare flop is a
``spare_*`` cell with a flop master. Spare flops are counted apart, and
either check fails on a spare flop on a chain or on another scan flop off
the chains. Before the change, the chain trace failed on the placed netlist
(``FAIL  10334 flops on chains, 10432 scan flops in the netlist``, the 98
spare scan flops counted as off the chains). The floorplan check passed,
because it compared only whether the count on chains was at least the count
of scan flops (``pass  10334 registers on chains, 9672 scan flops``). It also
passed a layout with a scan flop taken off its chain.

The floorplan check now reads a routed DEF from a copy without its signal
wires, and counts the wire paths by layer from the DEF's text. Before, it
stopped at ``getShapes`` on a routed layout. A layout with fill, decaps or
wires gets its utilization reported but not judged, because the target
holds at placement. Fill and decaps are also left out of the SLVT share.

==================================  ==========================  ==========================
Line                                placed.def                  final.def
==================================  ==========================  ==========================
Utilization, spares counted         53.5%, pass                 54.5%, reported (34,359
                                                                decaps, 150,383 fill left
                                                                out)
SLVT share                          6.8% of 49,999 cells        4.7% of 53,532 cells
Wire paths above M7                 no wires, not judged        0 of 1,165,749
Registers on chains, scan flops     10,334, 10,334, 0 off       10,334, 10,334, 0 off
Spare flops set apart               147 (98 scan, 49 with       147 (98 scan, 49 with
                                    clear), 0 on a chain        clear), 0 on a chain
Verdict                             all passed                  all passed
==================================  ==========================  ==========================

Planted copies made the floorplan check exit 1. In the first, one flop was
taken off chain 15 of the placed DEF, with its successor fed from its
predecessor and its scan input tied low:

.. code-block:: text

   FAIL  10333 registers on chains, 10334 scan flops, 1 of them off the chains {u_axi.w_strb\[3\]$_DFFE_PP_}

In the second, ``spare_0_0_flop0`` was put on chain 15 between two of its
flops:

.. code-block:: text

   FAIL  every link a scan input, latches at clock changes {chain 15: aclk to unknown without a lockup latch at spare_0_0_flop0} ...
   FAIL  147 spare flops set apart (98 scan, 49 with clear), 1 of them on a chain spare_0_0_flop0

In the third, one ``NEW M8`` path was added to a net of the routed DEF
(build/flow/route/route.def):

.. code-block:: text

   FAIL  1 of 1165750 signal wire paths above M7 (M1 M2 M3 M4 M5 M6 M7 M8)

``make check-scan`` on the placed netlist (build/flow/spare/placed.v)
traced all 16 chains and set the spare flops apart. Its shift simulation
passed all 32 chain runs:

.. code-block:: text

   pass  10334 flops on chains, every scan flop of the netlist
   pass  147 spare flops set apart (98 scan, 49 with clear), 0 of them on a chain
   note  0 of 1022 clock gates have their test enable tied low, 49 spare clock gates set apart
   scan shift: PASS

The chain trace alone gave the same three lines on build/flow/final/final.v.
The shift simulation of the final netlist was not run.
The same spare flop put on chain 15 of a copy of the placed netlist made the
trace fail with ``chain 15: 647 flops ... stitching reported 646`` and
``1 of them on a chain spare_0_0_flop0``.

Spare masters kept to the end
-----------------------------

The spare map also compares each spare's master in the layout with the one
that the spare stage placed (build/flow/spare/placed.def), for review row S1.
On the final layout of the second flow run (spare masters counted over the
whole 15 um reach):

.. code-block:: text

   spare map: 1078 of 1078 spare masters as the spare stage placed them
   spare map: PASS, every logic cell within 20.0 um of a group holding each function, in build/flow/final/final.def

On a copy of that DEF with ``spare_0_0_inverter0`` given the SLVT master:

.. code-block:: text

   spare map: 1077 of 1078 spare masters as the spare stage placed them
   FAIL  spare_0_0_inverter0 is INVx1_ASAP7_75t_SL in the layout, INVx1_ASAP7_75t_R in build/flow/spare/placed.def
   spare map: FAIL, 1 faults in /var/cache/focsani/plant/swapped.def

The first-run figures above came from the layout before the reach fix; the
release record gives the final layout's.
