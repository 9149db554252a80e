Release 1.2
===========

Release 1.2 is commit 643b5ec, the ECO ``EVENTS.CLIPPED`` on release 1.1's
routed database (eco_clip).
In a fresh clone of a2acea3, on eight threads:

#. ``make signoff SIGNOFF_ARGS=--record`` rebuilt release 1.1's final DEF
   from the frozen sources, the same file byte for byte (SHA-256 91c7ec3d),
   and signed it off, then ran the ECO, whose DEF equals the working tree's
   (43c51701), and signed that off:

   .. code-block:: text

      SIGNOFF PASS focsani: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
      PASS  frozen       7 of 7 items passed, 208 s
      PASS  equiv        6 of 6 items passed, 359 s
      PASS  goals        7 of 7 items passed, 0 s
      SIGNOFF PASS focsani_clip: 30 passed; not applicable: antenna, rebuilt, levels, record

   The project's checks passed on the ECO's layout (scan shift through the
   16 chains of 645 to 647 flops with the ECO's chain list, reset X on the
   patched RTL and the ECO's netlist, power of the three workloads, clocks).
   The views' read-back then failed on its first sign-off item: it paired
   the sign-off report with the layout by a file name ending in
   ``final.def``, which in the ECO's report is the start layout.
   The whole run took 76.5 minutes.
#. The read-back now pairs the report with the layout by that layout's own
   name (0780cf8).
   The clone moved to 643b5ec, whose runs/signoff.csv is the one that the run
   recorded, and ``make views-check
   VIEWS_SIGNOFF=build/signoff/focsani_clip.full/report.json`` read every view
   back: 111 items passed and none failed, the netlist and SPEF views reading
   setup at SS +17.7 ps against sign-off's +18.0 ps.
#. ``signoff run --release`` of both configurations on that build, side by
   side:

   .. code-block:: text

      PASS  record       23 of 23 items passed, 0 s
      SIGNOFF PASS focsani: 30 passed; not applicable: frozen, antenna, rebuilt, levels
      PASS  record       23 of 23 items passed, 0 s
      SIGNOFF PASS focsani_clip: 31 passed; not applicable: antenna, rebuilt, levels

#. ``--only drc,mutants`` with ``--seed 2`` and ``--seed 3`` on the ECO's
   configuration, and its ``--only power -D power_run=quarter`` and
   ``idle``, side by side after the release runs.

Power
-----

Standard cells at SS by sign-off's power check of each workload's window,
and by the project's toggle-count check on the ECO's layout:

=============  ================  ================  ================  ================  ==========
Workload       Sign-off, 1.1     Sign-off, 1.2     Own check, 1.1    Own check, 1.2    Target
=============  ================  ================  ================  ================  ==========
Full load      9.22 mW           9.27 mW           8.79 mW           8.83 mW           10.01 mW
Quarter load   3.37 mW, 36.6%    3.40 mW, 36.7%    3.11 mW, 35.4%    3.13 mW, 35.5%    37%
Idle           0.70 mW, 7.6%     0.71 mW, 7.7%     0.50 mW, 5.6%     0.51 mW, 5.7%     11.9%
=============  ================  ================  ================  ================  ==========

The ECO adds 0.05 mW at full load: the compares toggle whenever their output
registers load, and the buffers that keep the new gates off start nets
switch with those nets.

Seeds
-----

============  ============  ================  ===========  ================
Draw          Mutants, all  Mutants, control  DRC, judged  Survivors
============  ============  ================  ===========  ================
default       29 of 30      19 of 20          0            31, 111
``--seed 2``  30 of 30      19 of 20          0            102
``--seed 3``  28 of 30      18 of 20          0            5, 15, 103, 112
============  ============  ================  ===========  ================

Survivor 103 is new to the third draw, whose picks moved with the patched
copy's files: it holds ``|sram_ce`` at 1 in the tone buffer's clock-gate
enable, so the gate stays open, which changes no register value and no port,
only power; no bench can see it.
The ECO's own lines were drawn by no draw; run ``clipped`` was seen to fail
on eleven faults planted by hand in those lines (a shared flag, a clear of
both banks, no clear, each zero tag or valid ignored, clear over event, a
reset value of 1).
The other survivors are release 1.1's, with their reasons in release_1_0.

Not run
-------

Gate-level simulation of scan capture, a dynamic droop analysis, and the
floorplan check on the routed layout were not run (eco_clip).
