Sign-magnitude tones in the conjugate product
=============================================

The conjugate product multiplies each 16-bit tone by a 12-bit table entry in
two's complement.
When a tone of small magnitude changes sign, every sign bit above its
magnitude swings, and with it the upper bits of each partial product that
carries the tone.
"Sign Bit Reduction Encoding for Low Power Applications" (Section 3) and
"A Low Power FIR Filter Design Technique Using Dynamic Reduced Signal
Representation" (Section II) remove that switching by keeping the sign apart
from the magnitude.

Change
------

Commit da66c9f gave the conjugate product sign-magnitude tones.
The magnitudes are formed behind the operand registers, in the multiply
cycle, and multiplied by the signed entry.
A registered sign bit per tone follows each product, and the sum applies it
as the inverted product plus a single bit, so the sums, the rounding and the
saturation see the same values as before.
The table entries stay in two's complement, because the entry is the operand
that synthesis Booth-recodes and it starts the worst path.
The change covers the descrambler's multiplier and the derotator's two.

Every tone against every entry (2^28 pairs in each of the four products) gave
the same outputs as the two's complement product in the simulator, the unit
benches and every bench run passed, and the locked bench files were
unchanged.
The unit vectors gained small tones that change sign from one vector to the
next, and tones of 2048 and 32767 in both signs.
A first version that extended a negated sign bit to the sum's width failed
236 of the unit bench's vectors, so the vectors do see such a fault.

Results
-------

Both runs are ``make place`` and ``make timing``, then ``make check-power`` on
the placed netlist and layout with the placer's parasitics (SS, ideal clocks).
The baseline is commit 6a54c21.

=========================  ================  ================
Figure                     Baseline          Sign-magnitude
=========================  ================  ================
Placed cells               49,112            50,026
Cell area with taps        8,272 um2         8,407 um2
func setup WNS, placed     +8.7 ps           +16.5 ps
func setup TNS, placed     0                 0
Hold WNS, ideal clocks     +8.1 ps           +29.0 ps
Full load, cells           7.595 mW          7.861 mW
Quarter load, cells        2.800 mW          2.902 mW
Quarter share of full      36.9%             36.9%
Idle, cells                0.567 mW          0.588 mW
Idle share of full         7.5%              7.5%
Flops behind clock gates   98.4%             98.2%
=========================  ================  ================

Worst functional paths::

  baseline        u_reference.out_cosine[1] -> u_descrambler.u_multiply.imag_cosine[22]  +8.7 ps
  sign-magnitude  u_reference.out_tone[18]  -> u_descrambler.u_multiply.imag_cosine[24]  +16.5 ps

Full-load power rose by 0.27 mW (3.5%), and the block gained 914 cells.
The bench's full-load tones have a median magnitude of 5,505 and none above
17,115, so most tones use 13 or 14 of the 16 bits.
Only the top two or three bits are sign extension, and the negations in front
of the arrays and the sign handling in the sums switch more than those bits
save.
The setup gain is within the variation between synthesis runs, since the
multiply cycle itself became longer.

Verdict
-------

The change was taken back (commit 86a5e56), and the vectors of small tones
changing sign were kept.
The correlator's products were not tried, since the same tones reach them.

Not checked
-----------

Power per unit was not measured, because the placed netlist is flat and
gates carry no unit names.
Part of the difference can come from synthesis alone: the sign-magnitude
netlist left 24 more of the AXI port's flops outside clock gates.
The design was not taken through the clock tree, routing or sign-off, and
no other workload or seed was run.
