Power of the three workloads
============================

``make check-power`` builds a netlist (``CHECK_NETLIST``) with the bench in
Verilator and runs ``test=workload``, ``test=quarter`` and ``test=idle``
twice each: once for the activity window that the run prints
(``workload_start_ns`` to ``workload_end_ns`` and so on), and once counting
every net's toggles in that window.
Verilator cannot build a waveform trace of this bench (an internal error at
the bench's ``fork``), so its toggle counters stand in for one and
``scripts/toggle_saif.py`` writes them as SAIF, each cell pin taking its
net's count.
The timer then reads each file at SS (0.63 V, 100 C) with the layout
(``CHECK_DEF``) and its parasitics, and standard-cell power is total power
less the SRAMs.

The figures are estimates in two ways. The toggle counters give no time at
each level, so every signal is taken as high half the time, which moves the
state-dependent leakage and internal power a little. The SRAM Liberty is
typical only, which touches the SRAMs' pin loads but not the cells' own
figures.

Results
-------

=======================  ==============  ==============  ==============
Figure                   Placed          Routed, first   Routed
=======================  ==============  ==============  ==============
Parasitics               estimate        none on wires   extracted
Clocks                   ideal           propagated      propagated
Full load, cells         7.595 mW        7.923 mW        9.503 mW
Quarter load, cells      2.800 mW        3.057 mW        3.596 mW
Idle, cells              0.567 mW        0.826 mW        0.883 mW
Leakage, each workload   0.470 mW        0.523 mW        0.523 mW
Quarter, share of full   36.9%           38.6%           37.8% (limit 40%)
Idle, share of full      7.5%            10.4%           9.3% (limit 15%)
Flops behind gates       98.4%           98.4%           98.4% (limit 90%)
SLVT share of cells      6.1%            7.8%            7.8% (limit 32%)
Utilization              53.1%           54.1%           54.1%
Pins with activity       100%            100%            100%
=======================  ==============  ==============  ==============

The placed run had no clock tree, so the clock nets are driven from the ports
and their switching is not counted there.
The first routed run read no wire parasitics at all: the extractor's values
reach the timer only through a SPEF file, and wires of clocks that are still
ideal are left out of any estimate.
The check now propagates the clocks before it reads parasitics, and writes
and reads a SPEF file after extraction.
With the wires counted, full load rose by 1.58 mW, most of it switching, and
the routed figure is close to the 9.44 mW of cells (its clock, sequential and
combinational groups) that the sign-off command's power check gave for the
workload run on the first signed-off layout.

The ungated flops are those of the AXI front end (137), the reset logic (10)
and the sequencer (17).
Quarter load is 2.2 points inside its limit, the closest of the three
targets.

Bad input
---------

The report was run on the placed layout with the workloads' activity files
swapped (idle's as full load and full load's as idle), and failed:

.. code-block:: text

   FAIL  idle 1339.0% of full load, at most 15%
   FAIL  quarter 493.5% of full load, at most 40%
   power check: FAIL, 2 failed
