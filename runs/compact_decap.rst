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

The first run took 12 s and printed::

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

Correction of the time constant
-------------------------------

The first run divided each net's time constant by 1000, although the drive
resistance in ps/fF times the capacitance in fF is already in ps.
Every net was then taken to follow the edge fully: an ``INVx1`` net that
follows about 0.755 of the edge counted 0.9998, and the count of 67.07 pF
sat at its ceiling of 67.10 pF (half of the weighted ground and load pin
capacitance of the nets with a drive arc).
The script now takes tau as R x C, and the same command on the same files
printed these lines differently, every other line being the same:

.. code-block:: text

   first run:
   counted share                  38.2% of the weighted capacitance (supply share 0.50, pin share 0.50, coupling 0)
   counted capacitance            67.07 pF (ground 17.22, load pins 49.85)
   explicit decap                 71.93 pF of 139.0 pF, 4795 um2 at 15.0 fF/um2

   corrected:
   counted share                  26.2% of the weighted capacitance (supply share 0.50, pin share 0.50, coupling 0)
   counted capacitance            45.90 pF (ground 10.85, load pins 35.05)
   explicit decap                 93.10 pF of 139.0 pF, 6207 um2 at 15.0 fF/um2

The derivative's explicit decaps rise from 71.93 pF to 93.10 pF, which the
flow now asks for (``decap_target_ff`` 93100).
They did not fit with the 1 um SRAM halo, and the halo is now 0.5 um
(compact_layout, compact_refit).

Results
-------

==============================  ==============  ====================
Figure                          First run       Corrected
==============================  ==============  ====================
Counted share                   38.2%           26.2%
Counted capacitance             67.07 pF        45.90 pF
Explicit decaps                 71.93 pF        93.10 pF
Decap area at 15 fF/um2         4,795 um2       6,207 um2
Free row sites (plan)           4,900 um2       4,900 um2
Placed in the layout            71.9 pF,        93.1 pF,
                                4,892 um2       6,321 um2
Free after the routed repair    1,813 um2       1,063 um2
Layout                          compact_layout  compact_refit_layout
                                (1 um halo)     (0.5 um halo)
==============================  ==============  ====================

The corrected amount needs more than the plan's estimate of free sites.
The layout holds it with the 0.5 um halo, which gives back rows beside the
SRAMs, and still leaves 1,063 um2 of free sites for the routed repair.

On the derivative's layout
--------------------------

Counted again on the derivative's routed layout at 93.1 pF of decaps, from
its own power check at 904 ps in the first release run (the check's SS
extraction and the full-load window's activity, same command, with the
files of build/checks/focsani_compact/power/), the script printed::

   still capacitance: 56105 nets in the SPEF, 56139 in the SAIF, 34 of them missing from the SPEF (0.06%, at most 1.00%)
   wire capacitance               78.87 pF (ground 35.51, coupling 43.37); load pins 111.74 pF
   nets still for the window      15230, wire 15.71 pF, load pins 35.68 pF
   weighted by still share        173.70 pF (ground 32.52, coupling 40.21, load pins 100.97)
   counted share                  24.9% of the weighted capacitance (supply share 0.50, pin share 0.50, coupling 0)
   counted capacitance            43.20 pF (ground 9.53, load pins 33.67)
   explicit decap                 95.80 pF of 139.0 pF, 6387 um2 at 15.0 fF/um2
   still capacitance: PASS

Its shorter wires to ground count 2.70 pF less, so the 93.1 pF placed fell
2.7 pF short, a droop of 45.1 mV against 44.1.
The flow now asks for 95.8 pF; the layout holds them in 6,503 um2 and leaves
881 um2 (5.5% of the rows) free, and its netlist, less the cells without
pins, is the same as at 93.1 pF (release_4_0).

Failing inputs
--------------

The script was seen to fail (exit 1) three times: on a copy of the
extraction with an inserted line ``*CAP_BROKEN 1 2`` (``FAIL, ... line
300001 not parsed``), on the first 300,000 lines of the extraction, which
hold 68 nets (``FAIL, 56323 SAIF nets missing from the SPEF``), and on an
empty activity file (``FAIL, ... gives no DURATION``).

Not done
--------

- The count on the derivative's layout was made at 93.1 pF of decaps and
  not again at 95.8 pF, whose detailed routing runs around 571 more decaps.
- The even split of ground capacitance between VDD and VSS is assumed, not
  extracted.
- Coupling between still nets, internal nodes, junction and well
  capacitance and the SRAMs are not counted.
- The droop was not simulated with the counted capacitance in place.
- The flow's settings were changed only after the correction, to ask for
  93.10 pF with a 0.5 um SRAM halo (compact_layout), and then 95.8 pF.
