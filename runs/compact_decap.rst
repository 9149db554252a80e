compact_decap
=============

The compact derivative needs the base's 139 pF between the rails, and its
core has about 4,900 um2 of free row sites, which hold only 60 to 75 pF of
decaps.
This run counts the capacitance of the nets that stay still in the full-load
window on release 3.1's final layout, to set the explicit decap amount of
``focsani_compact``.
The derivation and its rules are in the specification, section Decoupling.

Command
-------

On release 3.1's power check files at 904 ps (the SS extraction of the final
layout, the workload window's activity and the window), with the 15 slow
Liberty files of the flow and the SRAM's::

   python3 scripts/still_capacitance.py \
     --spef power/extracted.spef --saif power/workload.saif \
     --window power/workload.window --liberty $SLOW_LIBS

It took 12 s and printed::

   still capacitance: 56357 nets in the SPEF, 56391 in the SAIF, 34 of them missing from the SPEF (0.06%, at most 1.00%)
   still capacitance: window 20628.4 ns, 22819 cycles of 904 ps; levels not given (T0 equals T1 on every net)
   nets read                      56357 (0 without activity, not counted)
   wire capacitance               79.25 pF (ground 38.69, coupling 40.56); load pins 113.75 pF
   nets still for the window      15463, wire 15.40 pF, load pins 36.54 pF
   weighted by still share        175.46 pF (ground 35.36, coupling 37.36, load pins 102.73)
   nets without a drive arc       TIEHIx1_ASAP7_75t_L 167, TIELOx1_ASAP7_75t_L 51, fakeram_256x128 1024, port or none 137, 3.90 pF weighted, not counted
   counted share                  38.2% of the weighted capacitance (supply share 0.50, pin share 0.50, coupling 0)
   counted capacitance            67.07 pF (ground 17.22, load pins 49.85)
   explicit decap                 71.93 pF of 139.0 pF, 4795 um2 at 15.0 fF/um2
   still capacitance: PASS

Pin share
---------

The pin share of one half comes from small-signal runs (1 GHz, SS models,
100 C, 0.63 V) of the kit's LVT transistor netlists with the input held at
each level.
The capacitance to the rail opposite the input's level, as a share of the
input's capacitance:

=========================================  ==========  ==========
Input                                      Held high   Held low
=========================================  ==========  ==========
``INVx1`` A                                93%         63%
``NAND2xp5`` A, B high                     91%         45%
``NAND2xp5`` A, B low                      78%         not run
``NAND2xp5`` B, A high                     91%         65%
``NAND2xp5`` B, A low (stack open)         23%         70%
``DFFHQNx1`` D, clock low                  91%         51%
=========================================  ==========  ==========

Results
-------

==============================  ==========
Figure                          Value
==============================  ==========
Counted capacitance             67.07 pF
Explicit decaps                 71.93 pF
Decap area at 15 fF/um2         4,795 um2
Free row sites (plan)           4,900 um2
Left for the routed repair      about 105 um2
==============================  ==========

The explicit amount nearly fills the plan's free sites and leaves almost no
reserve for the routed repair, so the compact layout's own free-site count
decides whether the area goal holds.

Failing inputs
--------------

The script was seen to fail (exit 1) three times: on a copy of the
extraction with an inserted line ``*CAP_BROKEN 1 2`` (``FAIL, ... line
300001 not parsed``), on the first 300,000 lines of the extraction, which
hold 68 nets (``FAIL, 56323 SAIF nets missing from the SPEF``), and on an
empty activity file (``FAIL, ... gives no DURATION``).

Not done
--------

- The count was not made on the compact layout, which does not exist yet.
  It must be rerun on the compact layout's own extraction and activity once
  they exist, since its shorter wires can lower the counted capacitance.
- The even split of ground capacitance between VDD and VSS is assumed, not
  extracted.
- Coupling between still nets, internal nodes, junction and well
  capacitance and the SRAMs are not counted.
- The droop was not simulated with the counted capacitance in place.
- The flow's settings were not changed.
