Placement with the read path untimed
====================================

This run is ``make ci`` and ``make cts`` in a fresh clone of the repository,
with an empty HOME, as CI runs it (4 minutes 58 seconds in all).
Synthesis gave 43,924 cells (10,335 registers, 1,013 clock gates, SLVT
10.3%), with the register file's read data left untimed (synth_late_path).

=============================  =========================================
Figure                         Value
=============================  =========================================
Die                            277.56 x 138.78 um
Core                           273.24 x 134.46 um, 498 rows
Placed cells, utilization      49,928 cells, 53.3%
SRAM row                       4 pairs, 14.0 um channels, 404 registers
                               in each channel, against the north edge
Scan                           9,572 flops swapped, 757 behind a
                               multiplexer, 16 chains of 645 or 646,
                               3 lockup latches
SLVT after repair              10.4% of cells
func setup                     WNS -2,134.1 ps, TNS -29,424.8 ps
func setup outside u_csr       worst +7.9 ps
shift setup                    WNS +793.7 ps
Hold, ideal clocks             WNS -0.0 ps
Equivalence with the RTL       equivalent
Early sign-off                 PARTIAL (lock, placement, sdc,
                               constrained, exceptions pass)
Floorplan check                all passed
=============================  =========================================

Every failing end is one of the 18 bits of ``u_csr.resp_rdata``, fed from
``u_axi.req_addr`` through the register file's read multiplexer, a chain of
about 50 cells (the worst path needs a clock of 3.0 ns).
The worst end elsewhere is the derotator's lane 0 product
(``u_derotator.g_lane[0].u_multiply.real_cosine[25]``) at +7.9 ps.
