Clock balance
=============

The tree builder balances each clock alone: on the layout that
signoff_second signed off, ``aclk``'s 173-register tree arrived 46.5 ps
before ``clk``'s 10,168-register tree at SS with extracted parasitics
(check_clocks).
The flow now delays ``aclk`` at its root with ``BUFx4`` buffers beside its
pin (flow/clock_balance.tcl):

* at global routing, on the router's estimate, until ``aclk``'s mean lies
  15 ps ahead of ``clk``'s, within half a buffer;
* in the routed repair, on the extracted wires, one buffer added or taken
  off a round while the means lie more than 8 ps apart.

The 15 ps is what global routing's estimate overstates ``clk``'s mean
against ``aclk``'s: a first run that balanced the estimate to 8 ps the other
way (three buffers) read ``aclk`` 22.7 ps behind ``clk`` once extracted.

Results
-------

Mean nominal insertion delays at the registers, SRAMs apart, derates left
out (make check-clocks on the routed layout of commit 0a301a0):

=========================  ===================  =====================  =====================
Figure                     Global route, est.   Routed, extracted, SS  Routed, extracted, FF
=========================  ===================  =====================  =====================
Buffers at the aclk root   2                    2                      2
aclk ahead of clk, before  61.6 ps              n/a                    n/a
aclk ahead of clk, after   16.3 ps              2.1 ps                 -3.5 ps
clk insertion              n/a                  228.4 to 277.3 ps      130.3 to 166.8 ps
aclk insertion             n/a                  239.6 to 246.9 ps      142.3 to 145.9 ps
=========================  ===================  =====================  =====================

Each buffer adds 21 to 24 ps at SS.
The routed repair found the means 1.0 ps apart on its own extraction and
changed nothing.

Cost
----

The balance moved setup on the paths from ``aclk`` registers to ``clk``
registers by the delay it added: the worst setup path of the block is now
the register read, ``u_axi.req_addr[2]`` (``aclk``) through the register
file's read multiplexer to ``u_csr.resp_rdata[1]`` (``clk``), at +8.4 ps on
the router's extraction, where the unbalanced layout had +23.7 ps at
sign-off.

The routed repair's add and take-off path was run once with a tolerance of
0.5 ps on the routed database: it added a third buffer (means 23.6 ps the
other way, setup -17.2 ps), took it off (1.0 ps, setup +8.6 ps) and added it
again, routing each change with no marker.

Bad input
---------

The clock report now fails where the means lie more than 10 ps apart at SS.
Given the signoff_second layout it failed:

.. code-block:: text

   FAIL  aclk and clk mean insertion delays 46.5 ps apart, at most 10 ps at SS
   clock report: FAIL, 1 failed
