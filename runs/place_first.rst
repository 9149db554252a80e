First placement
===============

The first placement ran global placement, scan stitching, timing-driven
global placement, design repair and detailed placement, with no timing
repair.
It met the floorplan targets (53.1% utilization, 48,633 cells) and missed
setup in the functional mode:

=============  ====  ==========  ===========
Unit           Ends  Worst ps    Total ps
=============  ====  ==========  ===========
u_csr          32    -1,760.4    -30,699.2
u_descrambler  100   -353.0      -14,482.7
u_fitter       39    -245.6      -3,581.1
u_correlator   156   -238.9      -15,646.5
u_ingress      4     -177.9      -405.8
u_derotator    123   -165.6      -7,266.6
u_cordic       40    -123.6      -1,840.2
u_reference    16    -39.5       -240.5
=============  ====  ==========  ===========

The worst paths outside the register file were 16 by 12 products in one
stage, such as the descrambler's ``imag_cosine``, whose operand registers
fan out to 15 partial products through buffers that placement spread
(1,193 ps against 840 ps).
Timing repair by default stopped at once, because it judged the register
file's path out of reach.
Told to repair every end within reach (a setting of the router's own, in
tools/hooks/repair.tcl), it repaired them
for 0.6% of area, and only the 18 ends of ``u_csr.resp_rdata`` were left
(place_chains).
