Setup margin at global routing
==============================

With both clock trees balanced (route_clock_balance), the paths from
``aclk`` registers into ``clk`` registers lost the 47 ps that ``aclk`` had
been early by, and the routed layout read +8.4 ps of setup on the router's
extraction: ``u_axi.req_addr[2]`` through the register file's read
multiplexer to ``u_csr.resp_rdata[1]``.
Global routing's repair had stopped at +10.8 ps on its own estimate, which
reads such paths faster than the extraction.

The repair at global routing now keeps 15 ps of setup in hand
(``setup_margin`` in flow/settings.tcl).

==========================  ====================  ====================
Figure                      No margin (83453b9)   15 ps (0f4e7f2)
==========================  ====================  ====================
Global route, after repair  +10.8 ps              +25.9 ps
Routed, extracted, setup    +8.4 ps               +24.9 ps
Routed, extracted, hold FF  +6.3 ps               +8.0 ps
Cells, without taps, fill   52,534                52,531
and decaps
Router markers              0                     0
==========================  ====================  ====================

The repair sized 439 cells and added 772 buffers in its last pass, with area
up 0.3%, and the placed-cell count stayed the same to three cells, since
that pass replaced buffers that earlier passes had added.
