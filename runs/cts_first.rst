First clock tree
================

``make cts`` builds both trees from LVT buffers (BUFx4, BUFx8, BUFx12f) with
the clock wires estimated on M5, sources the constraints again so that the
port budgets count from the tree's mean arrival, repairs setup, and repairs
hold at SS and FF with a 10 ps margin.

========================  ======================================
Figure                    Value
========================  ======================================
clk                       latency 248 to 287 ps, skew 38.6 ps,
                          slew at a register 61.8 ps
aclk                      latency 211 to 227 ps, skew 16.5 ps
Setup, SS                 WNS -2,053 ps (``u_csr`` only)
Hold, SS and FF           WNS +7.6 ps
Hold buffers              3,204
========================  ======================================

The tree builder delayed one tree by up to 117 ps so that paths into the
later tree meet hold.
Most hold buffers sit on shift paths into scan inputs at FF, which the flow
repairs because its constraints leave ``scan_en`` free.

Not done yet: the SRAM clock pins are balanced with their channel registers;
tapping them about 50 ps earlier, as the floorplan plans, would spare the
hold buffers at the SRAM inputs (265 in an earlier run).
The clock slew at registers is 61.8 ps against sign-off's 60 ps at the
typical corner, which this run does not measure.
