Placement and clock tree meeting 904 ps
=======================================

After the register file's RTL came to index its weight reads directly, a
synthesis with every path timed met 904 ps by its estimate, and the placed
design met the functional mode.
This run is ``make ci`` and ``make cts`` in a fresh clone, with an empty HOME
(4 minutes 40 seconds in all).

=============================  =========================================
Figure                         Value
=============================  =========================================
Synthesized cells              43,142 (10,335 registers, SLVT 9.8%)
Die                            277.56 x 138.78 um
Core                           273.24 x 134.46 um, 498 rows
Placed cells, utilization      49,231 cells, 53.4%
Cell area with taps            8,189 um2
Scan                           16 chains of 645 or 646, 5 lockup latches
SLVT after repair              15.5% of cells
func setup, placed             WNS +19.1 ps, TNS 0
shift setup, placed            WNS +814.1 ps
Hold, placed, ideal clocks     WNS -3.9 ps, TNS -109.2 ps
clk tree                       latency 265 to 315 ps, skew 50.1 ps
aclk tree                      latency 192 to 194 ps, skew 2.8 ps
Setup after the tree, SS       WNS +13.7 ps
Hold after the tree, SS, FF    WNS +9.9 ps, 3,183 hold buffers
Equivalence with the RTL       equivalent
Early sign-off                 PARTIAL (lock, placement, sdc,
                               constrained, exceptions pass)
Floorplan check                all passed
=============================  =========================================

Worst functional paths after placement:

================================  ====================================================  ========
From                              To                                                    Slack ps
================================  ====================================================  ========
``u_derotator.tone_operand[17]``  ``u_derotator.g_lane[0].u_multiply.imag_cosine[18]``  +19.1
``u_axi.req_addr[2]``             ``u_csr.resp_rdata[1]``                               +21.8
``u_reference.out_cosine[1]``     ``u_descrambler.u_multiply.imag_cosine[19]``          +22.6
================================  ====================================================  ========

Timing repair raised the SLVT share from 9.8% to 15.5%, within the 32% limit
but against the power plan's wish for far fewer; repair without threshold
swaps is still to be tried.
