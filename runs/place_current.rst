Placement on the present RTL
============================

This run is the flow of ``make ci`` on the RTL with the tone ingress's
shortened input paths.
Synthesis gave 43,880 cells (10,335 registers, 1,013 clock gates, SLVT 9.1%),
and placement 48,695 cells at 53.0% utilization.

=============================  =========================================
Figure                         Value
=============================  =========================================
Die                            277.56 x 138.78 um
Core                           273.24 x 134.46 um, 498 rows
SRAM row                       4 pairs, 14.0 um channels, against the
                               north core edge
Scan                           9,572 flops swapped, 757 behind a
                               multiplexer, 16 chains of 645 or 646,
                               4 lockup latches
SLVT after repair              11.6% of cells
func setup                     WNS -2,180.6 ps, TNS -27,189.4 ps
shift setup                    WNS +827.9 ps
Hold, ideal clocks             WNS -10.7 ps, TNS -28.6 ps
Equivalence with the RTL       equivalent, 23 s
Early sign-off                 PARTIAL (lock, placement, sdc,
                               constrained, exceptions pass)
=============================  =========================================

Every failing end is in ``u_csr``: 18 bits of ``resp_rdata`` fed by the
read multiplexer from ``u_axi.req_addr`` through the weight registers
(the worst path needs a clock of 2.9 ns).
Without it the functional mode meets 904 ps after placement.
Hold is checked here with ideal clocks only; it is repaired after the clock
tree.
