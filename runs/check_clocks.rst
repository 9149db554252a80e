Clock tree report
=================

``make check-clocks`` reads a layout with its clock tree
(``CHECK_CLOCK_DEF``, the final layout by default), propagates the clocks,
takes the parasitics (extracted for a routed layout, else the flow's
estimate with clock wires on M5) and reports nominal arrivals at SS, the
constraints' derates left out.
For each of ``clk`` and ``aclk`` it gives the insertion delay and skew at the
registers, and for each SRAM its clock arrival against the registers that
drive its inputs and those that capture its read data.
It fails where a clock port drives more than a few pins (no tree), where a
clock pin has no arrival, or where an SRAM is clocked no earlier than its
earliest input register.

Results
-------

=============================  ====================  ====================
Figure, SS, nominal            Clock tree, estimate  Routed, extracted
=============================  ====================  ====================
clk insertion delay            254.0 to 327.5 ps     228.7 to 276.1 ps
clk mean                       275.4 ps              246.5 ps
clk skew, 10,168 registers     73.5 ps               47.4 ps
aclk insertion delay           207.3 to 214.7 ps     195.1 to 202.3 ps
aclk skew, 173 registers       7.4 ps                7.3 ps
aclk mean less clk mean        -62.9 ps              -46.5 ps
SRAM clock pins                238.1 to 267.8 ps     208.6 to 228.6 ps
SRAM lead on input registers   6.1 to 43.7 ps        8.4 to 37.9 ps
=============================  ====================  ====================

.. code-block:: text

   clock report: u_buffer.u_sram_b0_0.u_macro     clk 228.2 ps, 138 input registers 257.7 to 272.3 ps, 128 capture registers 248.6 to 255.2 ps
   pass  u_buffer.u_sram_b0_0.u_macro clocked 29.4 ps before its earliest input register
   clock report: PASS

Every SRAM is clocked ahead of its input registers, but by 8 to 38 ps rather
than the plan's 50 ps; sign-off's hold at FF passes with that lead.
The ``aclk`` tree arrives 46.5 ps before the mean of ``clk``'s, which the
paths between the two clocks see as skew, though the plan asks for the trees
to be balanced.

The first runs of the script set the clocks propagated after reading the
parasitics, and read extracted values without a SPEF file.
Both left the clock wires out, and the estimate and the extraction then gave
the same, wire-free arrivals (clk 154.6 to 199.9 ps).
The script now propagates the clocks first and passes the extraction
through a SPEF file.

Bad input
---------

Given the placed layout, which has no clock tree, the report failed:

.. code-block:: text

   FAIL  clk: the port drives 30 cell pins, the root of a tree
   FAIL  aclk: the port drives 153 cell pins, the root of a tree
   FAIL  u_buffer.u_sram_b0_0.u_macro clocked -624.4 ps before its earliest input register
   clock report: FAIL, 10 failed
