Floorplan check on a bad input
==============================

scripts/check_floorplan.tcl reads a placed DEF and holds it to the
floorplan and scan targets: outline, utilization, SLVT share, the SRAM row
(names, orientation, north edge, channels, order), the halo around each SRAM,
pin edges, routing layers and the 16 chains.

To see it fail, SRAM ``u_sram_b1_2`` was turned from N to FN in a copy of the
placed DEF of an earlier placement, so that its pins face away from the channel:

.. code-block:: text

   FAIL  u_sram_b1_2 placed and fixed in MY, pins facing the channel (R0)
   floorplan check: 1 failed

The script exited 1, and every other item passed.
The check also failed on a real fault, the chains that timing repair had
cut (place_chains).
