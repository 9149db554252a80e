Register file read path
=======================

The first synthesis of the full RTL reported the clock missed by 905 ps and
built every adder as a ripple chain: under a clock out of reach, synthesis
aims at what it can reach, and all paths may miss by as much as the worst.
A build for speed alone reached a period of 1,123 ps, limited by the path from
``u_csr.weight_loaded[63]`` to ``u_csr.resp_rdata[0]``.

With that endpoint cut, the same build reached 734 ps, so this one path in
``u_csr`` (the read multiplexer from the 63 weight registers and the other
registers to ``resp_rdata``) is the only one out of reach.
The synthesis script now leaves the endpoints ``u_csr.resp_rdata*`` untimed
(a list in the make include, tools/tools.mk), and the rest meets 904 ps by the
synthesis estimate.
Placement and sign-off still time the path in full, where it misses by about
2 ns (place_read_untimed).

A second cause of the same message was the input delay of 362 ps that the
functional constraints first gave ``scan_mode``, which reaches the reset
gates and the AXI request clears through a large fan-out.
The test inputs now count from the clock edge in the functional mode.

========================================  ==========  ==========
Build                                     Cells       Estimate
========================================  ==========  ==========
Read path timed                           41,197      -905 ps
Read path untimed                         43,646      +1 ps
========================================  ==========  ==========

The register file's RTL later came to index its weight reads directly; the
path then met the clock, and the list was emptied (place_met).
