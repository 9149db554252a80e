SRAM clocks ahead of their registers
====================================

Each SRAM bank has a clock gate of its own (``u_buffer.u_sram_clock_gate_b0``
and ``_b1``), which the tree builder hangs on a leaf of the tone buffer's
branch like any register.
The SRAM clock pins then arrived 23 to 47 ps after the registers that write
them, so that the SRAM inputs' 50 ps of hold time at FF took 566 hold
buffers.

``flow/cts.tcl`` now moves each SRAM clock gate, right after the tree is
built, from its leaf net to the net at the top of its branch, past the
branch's buffers (two on each bank).
It first checks that the gate clocks SRAMs alone.

.. code-block:: text

   sram clock: u_buffer.u_sram_clock_gate_b0.u_cell moved up 2 buffers to _11365_
   sram clock: u_buffer.u_sram_clock_gate_b1.u_cell moved up 2 buffers to _11365_

==================================  ================  ================
Figure, after the tree              Before            After
==================================  ================  ================
SRAM clock arrival, SS              288 to 312 ps     250 to 274 ps
Write data registers' clock, SS     265 ps            265 ps
Hold buffers                        3,185             2,458
Hold buffers on SRAM inputs         566               6
SRAM input hold slack, SS           +85.4 ps          +95.5 ps
SRAM input hold slack, FF           +15.9 ps          +17.3 ps
Setup WNS, SS                       +13.7 ps          +9.3 ps
Hold WNS, SS and FF                 +9.9 ps           +10.0 ps
==================================  ================  ================

The wires from the top of the branch to the two gates cost back part of the
two buffers' 70 ps, so the SRAMs now lead their write registers by up to
15 ps rather than the 50 ps that the design review planned.
That was enough for hold at FF without buffers.
Setup after the tree lost 4 ps, and the routed design still meets it
(route_first).
Moving the gates further up would pass the tone buffer's own clock gate,
which changes the gating, so it was not tried.
