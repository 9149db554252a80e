Power of the three workloads
============================

``make check-power`` simulated the routed netlist of the second whole
sign-off (layout of commit 1bd4b02) on the bench runs ``workload``,
``quarter`` and ``idle``, each over the activity window that the run prints,
and read the activity into the timer at SS (0.63 V, 100 C) with parasitics
extracted from the routed layout and clocks propagated.
Every pin of the design was annotated (225,793 of 225,793 in the workload).
Standard-cell power is total power less the SRAMs.

.. code-block:: text

   power: workload cells 7.923 mW (internal 4.798, switching 2.602, leakage 0.523), SRAMs 8.403 mW left out
   pass  quarter 38.6% of full load, at most 40%
   pass  10173 of 10337 flops behind clock gates (98.4%), at least 90%
   pass  SLVT 7.8% of 52808 cells, at most 32%
   power check: PASS

==================  ==========  ===============  ============
Workload            Cells mW    Share of full    Limit
==================  ==========  ===============  ============
Full load           7.92        100%             reference
Quarter load        3.06        38.6%            40%
Idle                0.83        10.4%            15%
==================  ==========  ===============  ============

Leakage is 0.52 mW in each workload, so it is 63% of the idle figure.
The ungated flops are those of the AXI front end (137), the reset logic (10)
and the sequencer (17).
The SRAM view is typical only, so the SRAMs' share, which is left out here, is
an estimate; the standard-cell figures do not rest on it.
