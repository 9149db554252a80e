Scan shift check
================

``make check-scan`` traces the 16 chains in a netlist (``CHECK_NETLIST``,
the final netlist by default) from each ``scan_out`` back to its
``scan_in``, through port buffers, the output gates, lockup latches and the
scan multiplexers, and counts each chain's flops and inversions.
ASAP7's scan flop has only ``QN``, so every flop inverts.
It then builds the netlist in Verilator with cell models written from the
kit's Liberty functions, holds ``scan_mode`` and ``scan_en`` at 1, clocks
both clock ports with one 5 ns waveform, and shifts a random pattern through
every chain, first with both resets inactive and then with both asserted.
Each ``scan_out`` must show its chain's pattern exactly its chain length
later, inverted where the chain inverts.

First result
------------

The first run, on the placed netlist, failed every chain, and the routed
netlist of the first whole sign-off failed the same way.
The chains traced whole, with the lengths that stitching reported, but the
bits came out at random:

.. code-block:: text

   pass  10331 flops on chains, every scan flop of the netlist
   note  997 of 1020 clock gates have their test enable tied low
   FAIL  resets inactive chain 0: 97 of 200 bits wrong after 646 flops, first at cycle 646
   ...
   FAIL  resets asserted chain 15: 95 of 200 bits wrong after 646 flops, first at cycle 647
   scan shift: FAIL, 32 chain passes wrong

The 997 clock gates that synthesis inferred from register enables had their
test enable tied low, so their registers shifted only while their functional
enable happened to be high.
In the four-state simulator the same netlist let some chains pass, because a
gate whose enable latch starts unknown gives an unknown edge, which loads the
flop. Verilator's random start keeps those gates closed, as silicon would.
A copy of the netlist with those test enables moved to ``scan_en`` passed
all 16 chains, which showed the check itself sound.
The flow now connects them (scan_gates_open).

This run is also the check's run on a bad input: the command exited 1 with
the lines above.

After the fix
-------------

======================  ==================  ==================
Figure                  Placed, first       Final, routed
======================  ==================  ==================
Chains traced           16, 645 to 646      16, 645 to 646
Flops on chains         10,331              10,331
Gates tied low          997 of 1,020        0 of 1,020
Chain passes right      0 of 32             32 of 32
Verdict                 FAIL                PASS
======================  ==================  ==================

Capture followed by shift was not simulated: its expected values need a model
of every register's next state, which this check does not have.
