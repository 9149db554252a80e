Reset check from an unknown start
=================================

``make check-reset-x`` runs ``scripts/reset_x_tb.sv`` in the four-state
simulator, once on the RTL and once on a netlist (``CHECK_NETLIST``, the
final netlist by default) with cell models written from the kit's Liberty
functions.
Every register, memory word and input starts unknown.
After four ``clk`` cycles both resets fall together with the other inputs
idle, ``aresetn`` rises after 8 ``clk`` cycles (4 of ``aclk``) and ``rst_n``
after 16 (8 of ``aclk``), the specification's minimum lengths, with both
clocks running.
The ten control outputs and the 16 ``scan_out`` bits are sampled at every
``clk`` cycle from the 8th cycle of the reset, past the 7-cycle bound on the
core reset, to 300 cycles after ``rst_n`` rises.
None may be unknown.

First result
------------

Both designs passed on the placed netlist and again on the final netlist:

.. code-block:: text

   reset X check: rtl
     reset X check: 10 of 26 control outputs unknown before the resets
     reset X check: PASS
   reset X check: netlist
     reset X check: 26 of 26 control outputs unknown before the resets
     reset X check: PASS

The RTL ties ``scan_out`` to 0, so only its ten other outputs start unknown.

Bad input
---------

In a copy of the placed netlist, the register behind ``tone_ready``
(``u_ingress.tone_ready``) had its clear pin tied inactive and its data pin
fed from its own output, so that it holds its start value.
The check failed on it and passed the RTL:

.. code-block:: text

   FAIL  tone_ready unknown in 309 of 309 samples, first 8 cycles after the resets fell
   reset X check: FAIL, 1 of 26 outputs unknown
   reset X check: FAIL on netlist, logs in build/checks/reset

Cutting the clear pin alone was not enough: the register loads a known value
at the first edge of its open clock gate, which the check rightly accepts.
