Read path timed in synthesis
============================

When the register file's RTL was rewritten to act once per request in the
phase cycle, the read data were timed in synthesis again
(the list in the make include emptied).
A working copy of that RTL met 904 ps after placement (WNS +14.9 ps), but the
committed version's read multiplexer missed by far again, and synthesis
relaxed the whole clock (the clock missed by 935 ps by its estimate).
Every unit then failed after placement:

==============  =====  ==========  ===========
Unit            Ends   Worst ps    Total ps
==============  =====  ==========  ===========
u_cordic        60     -703.6      -20,199.8
u_correlator    199    -429.0      -53,050.0
u_csr           18     -816.3      -10,247.9
u_derotator     128    -554.6      -33,018.9
u_descrambler   76     -464.7      -19,951.5
u_fitter        30     -547.9      -7,866.7
u_reference     38     -302.5      -5,120.3
==============  =====  ==========  ===========

With the read data untimed in synthesis again, only ``u_csr`` fails
(place_read_untimed), so the setting stayed until the read path was mended (place_met).
SLVT fell to 1.9% in the relaxed build, against 10.3% in the build for
904 ps.
