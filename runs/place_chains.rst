Scan chains broken by timing repair
===================================

After timing repair was added to placement, the floorplan check failed on the
chains:

.. code-block:: text

   FAIL  chain 1: 123 registers, ends in scan_out[1] gated by scan_mode
   FAIL  chain 6: 17 registers, ends in scan_out[6] gated by scan_mode
   FAIL  every link a scan input, latches at clock changes {chain 1 after u_cordic.x[24]: 0 successors} ...
   FAIL  6756 registers on chains, 9556 scan flops

The same check on the design saved after stitching, after timing-driven
global placement and after design repair found all 10,312 registers on
their chains, so timing repair had cut them: its rebuilding of logic cones
(reported as 188 cones rebuilt, with pins swapped on 28 cells) took the
links from ``QN`` to the next ``SI`` for logic that it could rewire.
Repair now keeps logic and pin order (``repair_timing -skip_pin_swap``), and
all 16 chains trace from ``scan_in`` to their gated ``scan_out`` again
(place_skip_swap).
The worst slack moved from -1,673.5 ps to -1,759.5 ps, all of it in the
register file's read path, and the other units stayed met.

The check first traced chains forward from each output and lost them where
repair had put buffers or inverters on a link; it now traces each scan input
back through buffers and inverters to the register that feeds it.
