Focsani-SDC specification
=========================

Focsani-SDC is the SRS destaggering combiner of the positioning receiver.
It takes one receive antenna's frequency-domain SRS tones from the FFT,
removes the Zadoff-Chu reference, estimates each symbol's common phase and
the frequency offset from symbol-to-symbol correlation, corrects every tone,
and sends the full-band grid to the delay transform in tone order.
The block is one flat ASAP7 macro named ``focsani``, clocked at 1.10592 GHz.

This document is the plan of the block: its function, arithmetic, storage,
clocking, resets, floorplan, spare cells and the budgets derived from them.
What is seen at the ports and registers is specified in the interface
document (doc/interface.rst), and the internal units in the
microarchitecture document (doc/microarchitecture.rst).
The reference model in model/ implements this document bit for bit.

Operation
---------

An antenna is a sequence of comb symbols.
With comb K (2, 4 or 8) and a bandwidth of N resource blocks
(a multiple of 4, from 4 to 272), each symbol carries
``M = 12 N / K`` tones, and the antenna ``T = 12 N`` tones.
At full band (272 resource blocks) T is 3,264.
Symbol s occupies the full-band tones ``k = K m + offset(s)``,
where m is the tone's position in the symbol (0 to M-1) and
``offset(s)`` is the symbol's comb offset from the configuration.

The FFT sends the symbols in order 0 to K-1, and each symbol's tones in
position order, one tone per cycle at most.
``tone_symbol`` and ``tone_index`` carry s and m, and ``tone_last``
marks the antenna's last tone.

For every antenna the block does the following:

#. Multiplies each tone by the conjugate of the reference (descrambling).
#. Stores the descrambled symbols in one bank of the tone buffer.
#. For each pair of symbols (s-1, s), s = 1 to K-1, sums the products of
   symbol s and the conjugate of symbol s-1 over all positions m.
#. Takes the angle of each pair's sum with a CORDIC.
#. Forms K common phases and the frequency offset as weighted sums of
   the K-1 angles, with weights that firmware loads.
#. Multiplies every tone of symbol s by the conjugate of the unit vector at
   phase(s) (derotation).
#. Sends the T tones in full-band order k = 0 to T-1, two tones a beat,
   with the frequency offset on every beat.

Two banks let one antenna be received while the previous one is processed.
An antenna takes the configuration set that is committed when its first tone
is accepted, and keeps it to its last beat.

Number formats
--------------

========================  =====================================================
Quantity                  Format
========================  =====================================================
Tone I and Q              16-bit two's complement, Q1.15
Reference and table       12-bit two's complement, Q1.11 (2047 stands for 1.0)
Correlator accumulators   40-bit two's complement integers
Phase and angle           16 bits of a full turn (65,536 steps a turn)
Reference phase           40 bits of a full turn
Fit weights               16-bit two's complement, Q3.12
Frequency offset          16-bit two's complement, 1/65,536 turn a symbol
========================  =====================================================

Two narrowing rules are used.
*Round* divides by a power of two and rounds to the nearest integer,
ties away from zero.
*Saturate* then clamps to the target width's range.
*Wrap* keeps the low bits of a result (modulo the target width's range),
and is used only for phases, where it changes no angle.
Amplitudes, products, accumulators and the frequency offset saturate.
Phases and angles wrap.

Sine and cosine table
~~~~~~~~~~~~~~~~~~~~~

The table has 1,024 steps a turn.
For step ``p`` (0 to 1,023) it gives
``cos(p) = min(2047, round(2048 cos(2 pi p / 1024)))`` and
``sin(p) = min(2047, round(2048 sin(2 pi p / 1024)))``, with ties away from
zero, so 1.0 is held as 2047 and -1.0 as -2048.
A 16-bit phase ``a`` addresses step ``((a + 32) >> 6) mod 1024``.
A 40-bit reference phase ``r`` addresses step
``((r + 2^29) >> 30) mod 1024``.
Both treat the phase as an unsigned fraction of a turn.

Conjugate product
~~~~~~~~~~~~~~~~~

The descrambler and the derotator both compute ``y = x conj(c + j s)``
for a tone ``x = a + j b`` and a table entry (c, s):

* ``re = a c + b s`` and ``im = b c - a s``, exact (29 bits).
* Each part is rounded by 11 bits and saturated to 16 bits.

A part of +32,767 or -32,768 is at full scale, so every saturation gives
full scale, and both units flag a product with a part at full scale
(Clipping).

Reference generator
-------------------

Each configuration set holds three 40-bit fractions of a turn:
``ZC_PHASE`` (start phase), ``ZC_STEP`` (start step) and ``ZC_DELTA``
(step increment).
For position m of every symbol the reference phase is

.. code-block:: text

   r(0) = ZC_PHASE                   d(0) = ZC_STEP
   r(m+1) = r(m) + d(m)  mod 2^40     d(m+1) = d(m) + ZC_DELTA  mod 2^40

so the generator restarts at the first tone of each symbol.
The reference tone is the table entry at r(m), and the descrambled tone is
the conjugate product of the received tone and that entry.
A Zadoff-Chu root q of length L with cyclic shift alpha, whose phase is
``-q m (m + 1) / (2 L)`` turns, is loaded as
``ZC_DELTA = -q / L``, ``ZC_STEP = -q / L + alpha / (2 pi)`` and
``ZC_PHASE = 0``, each times 2^40, rounded to the nearest integer and taken
modulo 2^40.

Tone buffer and storage map
---------------------------

The tone buffer has two banks, each of four ``fakeram_256x128`` SRAMs
(256 words of 128 bits).
A bank holds one antenna, 4,096 tones, of which at most 3,264 are used.
Tones are packed four to a word in position order: position m of symbol s
goes to word ``w = m div 4`` of that symbol, at bits
``[32 (m mod 4) + 31 : 32 (m mod 4)]``, with Q in the upper and I in the
lower half.
A symbol whose M is not a multiple of 4 has its last word padded with zeros.
The word count of a symbol is ``W = ceil(M / 4)``.

========  ===================================  ===================
Comb      SRAM of word w of symbol s           Address
========  ===================================  ===================
8         ``s mod 4``                          ``128 (s div 4) + w``
4         ``s``                                ``w``
2         ``2 s + (w mod 2)``                  ``w div 2``
========  ===================================  ===================

In every comb, word w of symbol s and word w of symbol s-1 lie in different
SRAMs, so the correlator reads both in one cycle.
Each SRAM's ``ce_in`` is high only for an access.
An access is one word that the bank writer writes, or that the correlator or
the output pass reads, and the SRAM takes it in the cycle after the request,
at that word's address and with ``we_in`` high only for a write.
The SRAM model leaves read data unknown after a cycle without ``ce_in``, so
read data is used only in the cycle after a read.

Correlation
-----------

For pair s (symbols s-1 and s, s = 1 to K-1) the correlator forms, for each
position m including the padding of the last word,

.. code-block:: text

   p(m) = x(s, m) conj(x(s-1, m))
   P_re(m) = round(Re p(m) / 8)      P_im(m) = round(Im p(m) / 8)
   A = saturate40( sum over m of P(m) )

Each part of p(m) needs 33 bits, and is narrowed by 3 bits before it is
accumulated, so the largest sum (comb 2, full band) is
1,632 x 2^28 = 2^38.7, inside the accumulator's 2^39.
The accumulators saturate as a backstop that a legal input never reaches.
The order of summation does not change the result, so the number of tone
lanes (``LANES``) changes only the time a pass takes.

A pair's sums stay in the correlator's output register until the CORDIC has
taken them, and the correlator waits while that register is full, so short
symbols never overwrite sums that the CORDIC has not read.

CORDIC
------

The angle of each pair's sums is found by 18 vectoring iterations on 42-bit
values (two guard bits over the accumulators) and a 24-bit angle register.
The angle register counts 2^24 steps a turn and wraps.

.. code-block:: text

   x = A_re, y = A_im, z = 0                   (42-bit, sign-extended)
   if x < 0:  x = -x, y = -y, z = 2^23         (half a turn)
   for i = 0 to 17:
     if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + T(i)
     else:       x, y, z = x - (y >>> i), y + (x >>> i), z - T(i)
   angle = wrap16(round(z_signed / 256))

``>>>`` is an arithmetic shift, ``T(i) = round(2^24 atan(2^-i) / (2 pi))``,
and ``z_signed`` is z read as a 24-bit two's complement number.
The magnitude grows by at most 1.647 x 1.414 = 2.33, which the two guard bits
hold.
The angle of pair s is the phase advance from symbol s-1 to symbol s.
The iteration count is a one-hot register, and the next iteration's ``T(i)``
and direction are registered a cycle ahead, so each step's shifts are one
level of AND-OR logic and its angle adder reads a register.

Fit
---

With angles a(1) to a(K-1), as signed 16-bit numbers, the fitter computes

.. code-block:: text

   phase(s) = wrap16( round( sum over j of W(s, j) a(j) / 4096 ) )    s = 0 to K-1
   cfo      = saturate16( round( sum over j of V(j) a(j) / 4096 ) )

with j from 1 to K-1, one multiply-accumulate a cycle into a 40-bit
accumulator.
``W(s, j)`` is weight number ``7 s + (j - 1)`` and ``V(j)`` weight number
``56 + (j - 1)`` of the antenna's set, so comb 8 takes 63 multiply-accumulates.
Phases wrap because a sum of several angles can pass half a turn while the
angle it stands for is small.
The frequency offset saturates.

Derotation and output
---------------------

Every tone of symbol s is replaced by its conjugate product with the table
entry at phase(s).
The output sends full-band tones k = 0 to T-1, where tone k comes from
symbol ``S(k mod K)`` at position ``k div K``, and ``S(r)`` is the
lowest-numbered symbol s < K whose offset is r.
Where no symbol has offset r, the tones of that residue are sent as zero.
Beat b carries tones 2b and 2b+1 as ``{q1, i1, q0, i0}``, so an antenna is
``T / 2`` beats, from 24 (4 resource blocks) to 1,632 (full band).
``grid_first`` marks beat 0, ``grid_last`` beat T/2 - 1, and ``grid_cfo``
holds the antenna's frequency offset on every beat.

Antenna sequence and errors
---------------------------

An antenna starts only on a tone with symbol 0 and index 0, when the block is
enabled, a set is committed and a bank is free.
While the block waits for such a tone, every other tone is accepted and
discarded.
The expected sequence is symbol 0 to K-1, each with index 0 to M-1, and
``tone_last`` on the T-th tone alone.
The antenna ends on whichever comes first: ``tone_last`` or the T-th tone.
The antenna is broken when a tone's symbol or index differs from the expected
one, when ``tone_last`` comes before the T-th tone, or when the T-th tone
lacks ``tone_last``.
Tones are stored by their place in the sequence, whatever their fields say.

A broken antenna is still sent as a full grid of T/2 beats, with
``grid_error`` set on every beat, ``grid_data`` zero and ``grid_cfo`` zero.
The next antenna starts at the next tone with symbol 0 and index 0, so the
block realigns to the FFT after a dropped tone or a reset in mid-antenna.

Clipping
--------

A saturated tone leaves no mark in the grid, so the block reports it in
``EVENTS.CLIPPED``.
An antenna is clipped when any part of its tones is at full scale at the
descrambler's output, or at the derotator's output for a tone that is sent.
Its last beat then sets ``CLIPPED`` in the same cycle as ``DONE``, and the bit
belongs to that antenna as ``ERROR`` does.
A broken antenna's tones count at the descrambler's output.
Only the zeros sent in their place, and an empty residue's, never count.

At full load the descrambler fills one bank while the derotator sends the
other, and when an antenna's ``DONE`` is set, about 97% of the next antenna's
tones have passed the descrambler.
So each bank has its own clip flag, which the two sides set and the fill
clears:

=====================================  ====================================
Event                                  Effect
=====================================  ====================================
Descrambled tone at full scale         Sets the flag of the bank being
                                       filled
Derotated tone at full scale, sent     Sets the flag of the bank being sent
Start of a bank's fill                 Clears that bank's flag
Last beat of the bank being sent       Sets ``CLIPPED`` with ``DONE`` if
                                       that bank's flag is set
``rst_n``                              Clears both flags
=====================================  ====================================

A set wins over a clear of the same flag, though no input brings them
together, because a bank starts its fill only once its output pass is over.

The derotator's flag is taken from a lane only when the lane's zero tag is
clear as well as its valid set.
A broken antenna's beats recompute the operands of the last beat before them
with valid high, and the operands are not reset, so the first antenna after a
reset recomputes what was left before it.
A lane of an empty residue derotates a tone of symbol 0 that is never sent.
Any of these can reach full scale, and the zero tag keeps them out of the flag.

Throughput and latency
----------------------

Receiving an antenna takes T cycles at one tone a cycle.
Processing it takes the correlation pass, the last CORDIC, the fit and the
output pass:

=================================  ===========================================
Step                               Cycles at comb 8, full band, ``LANES`` = 2
=================================  ===========================================
Correlation, 7 pairs of 102 words  7 x 408 / 2 = 1,428
Last CORDIC                        20
Fit, 63 multiply-accumulates       63 plus pipeline
Output pass                        1,632 beats
=================================  ===========================================

Processing, about 3,170 cycles, is shorter than receiving (3,264), so at two
lanes the block takes one antenna every T cycles, within the 3,400-cycle
limit.
The first output beat leaves about 1,540 cycles after the last input tone,
against the limit of 1,950.
With one lane the correlation pass doubles, processing exceeds T and the
input stalls.

The output is one stream in antenna order, so a narrow antenna that follows a
full-band one waits for that antenna's output pass.
To keep every antenna within 1,950 cycles, the block withholds
``tone_ready`` for an antenna's last tone (by the configured count) until the
other bank is free, or is in its output pass with at most 1,800 beats still
to send.
The other bank counts as in its output pass from up to 20 ``clk`` cycles
before its first beat is offered.
With equal full-band antennas this never stalls.
The latency limit holds while ``grid_ready`` stays high, for every antenna
that is not broken.
A broken antenna that ends early on ``tone_last`` is not held back, so its
error grid can leave later than that.

Clocks
------

========  ========  =====================  =====================  =====================
Clock     Port      Period, 1.2288 GHz     Period, 1.10592 GHz    Domain
                    grade                  part
========  ========  =====================  =====================  =====================
``clk``   ``clk``   813.8 ps               904 ps                 Everything but AXI
``aclk``  ``aclk``  1,627.6 ps             1,808 ps               AXI4-Lite front end
========  ========  =====================  =====================  =====================

One layout serves both.
It is built at the grade's periods and signed off at both, with the grade's
limits (``signoff/focsani_10x.toml``) and with the specification's
(``signoff/focsani.toml``).
The constraints take the core period from ``CLK_PERIOD`` (904 ps unless it is
set), and every other figure in them, port delays and uncertainty included,
stays in picoseconds at both.

The two clocks come from one root, and every rising edge of ``aclk`` coincides
with a rising edge of ``clk`` at the ports.
Paths between them are timed as single-cycle paths and need no synchronizer.
The clock trees of the two are balanced against each other: their mean
insertion delays at the registers lie within 10 ps at SS with extracted
parasitics.
The tree builder balances each clock alone, so the flow delays ``aclk``'s
smaller tree by buffers at its root.

Because ``clk`` sees every ``aclk`` signal for two of its cycles, the
register file acts on a request only in the ``clk`` cycle that ends on an
``aclk`` edge (the phase cycle).
A register toggled by every ``aclk`` edge and sampled by ``clk`` marks it:
the phase cycle is the one in which the toggle equals its ``clk`` sample.
A response from the register file changes only at the end of a phase cycle,
so it is stable for a whole ``aclk`` cycle before the front end takes it.

Resets
------

=============  ========  ========================================================
Reset          Domain    Behaviour
=============  ========  ========================================================
``rst_n``      ``clk``   Datapath, banks and register file. Synchronized into
                         ``aclk`` (two stages), which closes the AXI front end,
                         then applied to the core from a ``clk`` register
``aresetn``    ``aclk``  AXI front end only. Closes the port at once through a
                         two-stage reset synchronizer, and clears the front
                         end's other registers synchronously through a
                         two-stage synchronizer
=============  ========  ========================================================

Both resets are active low and need both clocks running.
``rst_n`` must stay low for at least 8 ``aclk`` cycles (16 ``clk`` cycles) and
``aresetn`` for at least 4 ``aclk`` cycles.
At power-up both are asserted.

``rst_n`` is taken into the ``aclk`` domain first, so that the AXI front end
closes its ready outputs before the register file is cleared.
Two ``aclk`` stages synchronize it, and a third delays it by one more
``aclk`` cycle.
The front end closes when the second stage falls.
An access can still be accepted on the ``aclk`` edge after the second stage
falls, and is answered with SLVERR.
The core reset is a ``clk`` register loaded from the third stage, so it is
asserted 2.5 to 3.5 ``aclk`` cycles (5 to 7 ``clk`` cycles) after ``rst_n``
falls, and released as long after ``rst_n`` rises.
The front end opens again once both stages are high and the core reset has
released.
The readies rise one ``aclk`` cycle after both stages are high.
An access that the front end has accepted but not answered when it closes is
answered with SLVERR and has no effect.
This keeps every flip-flop that the live ``aclk`` domain samples free of an
asynchronous edge.

``rst_n`` alone clears the datapath, both banks, every antenna in flight and
the register file, configuration included.
Until the core reset is asserted the datapath runs on, so a tone can still be
taken and a beat sent in the first 7 ``clk`` cycles after ``rst_n`` falls.
From then on, and until ``rst_n`` has been high for 7 ``clk`` cycles, no tone
is accepted and no beat is sent.
``grid_valid`` falls with the core reset, withdrawing a beat on offer.
The AXI front end keeps its state and answers every access with SLVERR until
the core is out of reset.

``aresetn`` alone clears the AXI protocol state.
Its reset synchronizer clears at once the registers that drive the port's
readies and valids, and no other register reads them.
Every other register of the front end, the requests to the register file
among them, clears synchronously on ``aclk``, from the second stage of a
plain two-stage synchronizer of ``aresetn`` until one ``aclk`` cycle after
that stage releases.
So an ``aresetn`` edge reaches no register that the request path reads
between ``aclk`` edges, and can never repeat, mix or half-write a register
write.
The readies rise on the fourth or fifth ``aclk`` edge after ``aresetn``
rises.
An access caught by ``aresetn`` gets no response, and its effect is lost or
complete.
Configuration and traffic are not touched.

In ``scan_mode`` both resets are held inactive inside the block, so that scan
shift is not disturbed.

Modes
-----

=========  =====================  ==============================================
Mode       Constraints            Use
=========  =====================  ==============================================
``func``   constraints/func.sdc   Mission mode, ``scan_mode`` and ``scan_en`` at 0
``shift``  constraints/shift.sdc  Scan shift at 200 MHz on 16 chains,
                                  ``scan_mode`` and ``scan_en`` at 1
=========  =====================  ==============================================

In ``shift`` both clock ports are driven by one 200 MHz waveform.
``scan_out`` is gated by ``scan_mode``, so it is constant in ``func``.

Power
-----

There is one supply, VDD and VSS.
Every power target is judged at SS, 0.63 V, 100 C, where leakage is about
12 times that at TT, so SLVT is used only where a path needs it.
Clock gating is in two levels: a gate at each unit's clock root that closes
whenever the unit has no work, and gates that synthesis infers from register
enables.
Only the sequencer's state, the reset synchronizers, the phase flag and the
AXI front end's handshake flags run ungated.
The front end's address, write data, request and read data registers sit
behind four gates in ``aclk``, each opened by its registers' load enable.
Each multiplier's input registers hold their value while the lane is idle, so
no gate sits in the path from an SRAM to a multiplier.
Each SRAM's ``ce_in`` is high only for an access.

The testbench defines three workloads for standard-cell power (total less
the SRAMs' 3 mW each):

=============  =============================================  ===============
Workload       Traffic                                        Limit
=============  =============================================  ===============
Full load      Six antennas, 272 RB, comb 8, ``grid_ready``   Reference
               high (run ``test=workload``)
Quarter load   68 RB, comb 4, one antenna every 3,400 cycles  40% of full
Idle           Clocks running after configuration, no tones   15% of full
=============  =============================================  ===============

Power recovery
~~~~~~~~~~~~~~

Almost all of the loaded power scales with the tone rate, and the bench's
quarter window has 0.322 of full load's tone rate, so the quarter ratio is
the fixed part plus 0.322 of the rest.
Lower power per tone therefore raises the ratio, and the fixed part (leakage,
the clock trunk and flops clocked while idle) is where the quarter load is
won.
Release 1.1 takes these measures, each judged by sign-off's power check of
the three workloads on its routed layout:

=============================  ============================================  ==========
Measure                        Where and why                                 Kept
=============================  ============================================  ==========
Leakage recovery               Routed cells with slack to spare take a       yes
                               slower threshold flavour; leakage was 0.81
                               of the 1.19 mW at idle
AXI data registers gated       137 flops ran on the free ``aclk`` tree at    yes
                               idle
Sign-magnitude tones in the    Tones of a median magnitude of 5,505 leave    no, +0.27
conjugate product              two or three sign bits to save, less than     mW
                               the negations cost
=============================  ============================================  ==========

The techniques of the reference documents were judged against this design's
figures:

* Multiplies skipped on a trivial operand ("Power Efficient Sequential
  Multiplication Using Pre-computation"; "A Combined Coefficient Segmentation
  and Block Processing Algorithm for Low Power Implementation of FIR Digital
  Filters"). The three workloads have no padding word (M is 408 or 204, both
  multiples of 4) and no unused comb position, so the correlator and
  derotator would skip nothing. The fitter's zero weights would save at most
  its loaded power, 0.007 mW.
* Sign-extension switching in multipliers ("Sign Bit Reduction Encoding for
  Low Power Applications"; "A Low Power FIR Filter Design Technique Using
  Dynamic Reduced Signal Representation"). Sign-magnitude tones in the
  conjugate product gave the same outputs for every tone and entry, because
  the magnitudes are 16 bits unsigned, the products keep 28 bits and the
  29-bit sums add each negation's one; the rounding and saturation are
  unchanged. It raised full load by 0.27 mW at placement, because the
  full-load tones have a median magnitude of 5,505 and reach 17,115, so only
  two or three bits a part are sign copies, and it was not kept.
* A sign-reduced code on the SRAM words and the read buses that cross the
  block. Its decode would sit behind the operand registers of the correlator
  and derotator, whose multipliers hold the worst setup paths, and the same
  two or three sign bits a part are all it could save, so it was not built.
* Reduced operand widths while values are small. The full-load tones need
  15 bits of magnitude at their largest and 13 at their median, so a
  narrower multiplier would rarely serve.
* Per-antenna work. The quarter load spends 0.09 mW less than its tone rate
  gives, so no unit does full-band work for a narrow antenna.

None of the measures kept changes a value: the gates open on exactly the
enables of their registers, and a cell's threshold flavour changes only its
timing, so the reference model and the bit-exact outputs are unchanged.

Decoupling
~~~~~~~~~~

The cells' supply charge at a clock edge comes from capacitance on the die,
since the bumps deliver only the cycle's mean current in that time.
You size that capacitance from the full-load switching charge per cycle
against a droop budget, at SS:

===============================  ===========  ==================================================
Term                             Value        From
===============================  ===========  ==================================================
Full-load cell power             9.50 mW      the power check of the three workloads, routed
Charge per cycle, Q              13.6 pC      9.50 mW / (0.63 V x 1.10592 GHz)
Drawn at the edge                56% of Q,    the clock and sequential share of the cells'
                                 7.66 pC      power in the sign-off power check
Edge window                      100 ps       clk's 49 ps skew and a flop's clock-to-output
Delivered by the bumps           1.51 pC      the mean current, 15.1 mA, over the window
Charge from the die              6.15 pC      what the edge draws less what the bumps deliver
Droop budget                     44.1 mV      7% of 0.63 V: 10% supply noise less the 3% static
                                              IR drop limit
Decoupling capacitance           139 pF       6.15 pC / 44.1 mV
===============================  ===========  ==================================================

The cells' own capacitance that does not switch is not counted, which leaves
margin.
The SRAMs' current is left to their own decoupling: the fakeram macro has
no drawn array, and its power is the stated estimate of 3 mW.
The flow places the decaps after global routing and before detailed routing
(decaps placed after routing can come too close to the wires), in the free
sites nearest the largest drop of the grid under the cells' power, which is
where switching is densest.
The routed repair's rounds take out and put back only fill cells, never
decaps, and the flow prints the final layout's decap count and capacitance
against the 139 pF.
The kit's LVT decaps give, from small-signal runs of their transistor
netlists at SS and 0.63 V, 4.76 fF (``DECAPx10``), 2.89 fF (``DECAPx6``) and
1.95 fF (``DECAPx4``), about 15 fF/um2; their leakage at SS is 43 pA per
``DECAPx10``, under 2 uW in all.
``DECAPx1`` is left out: its 0.5 fF a cell would add many cells for little
capacitance.

The compact derivative (level ``focsani_compact``) keeps the same charge from
the die and the same droop budget, so it also needs 139 pF between the rails.
Its core has too few free sites for that many decaps, so you count the
capacitance that the die already holds there: a net that does not toggle at
a clock edge is held by its driver, and the part of its capacitance that faces
the rail opposite its level then acts as a decap in series with the driver's
on-resistance.
The figures below come from ``scripts/still_capacitance.py`` on release 3.1's
final layout (its SS extraction) and the full-load window of the power check
at 904 ps (20,628 ns, 22,819 cycles):

================================  ==========  =================================================
Term                              Value       From
================================  ==========  =================================================
Nets of the layout                56,357      the extraction; 34 of the activity's 56,391 nets
                                              are not in it (0.06%)
Wire capacitance                  79.25 pF    38.69 pF to ground, 40.56 pF to other signals;
                                              the extraction holds no pin capacitance
Load pin capacitance              113.75 pF   the slow Liberty files
Nets without a toggle             15,463      15.40 pF of wire, 36.54 pF of load pins
Weighted by still share           175.46 pF   each net's capacitance x (1 - toggles / cycles)
Counted share                     26.2%       half of the ground and load pin parts, times
                                              the share that follows the edge window; none of
                                              the coupling to other signals
Counted capacitance               45.90 pF    10.85 pF of wire, 35.05 pF of load pins
Explicit decaps                   93.10 pF    139 pF less the counted capacitance
Decap area                        6,207 um2   at the kit's 15 fF/um2
================================  ==========  =================================================

A net's still share is one less its toggles per cycle, which is the least
share of clock edges at which it cannot have toggled.
The activity file gives every net equal time high and low, so the level of a
still net is unknown, and the count is made so that it does not depend on it.
The extraction lumps the supply nets and the substrate into ground.
Every row carries one VDD and one VSS rail and the straps come in pairs, so
half of a net's ground capacitance is taken to face the opposite rail.
A held load pin couples to the opposite rail through the gate of its
conducting transistor.
Small-signal runs of the kit's transistor netlists at SS and 100 C put 23% to
93% of an input's capacitance on the opposite rail (``INVx1``, ``NAND2xp5``
and the ``DFFHQNx1`` data input, high and low, 69% on average), so half is
counted.
The level of a still net moves with the rail only through its driver's
on-resistance, so the net follows the edge over the window only in part.
The on-resistance R (the slope of the driver's slowest delay arc over ln 2,
in ps/fF) and the net's wire and pin capacitance C (in fF) make a time
constant tau = R x C, which is already in ps.
Only the share 1 - (tau / T)(1 - exp(-T / tau)) of a rail ramp over the
100 ps edge window T is followed.
For example, an ``INVx1`` net with a tau of about 25 ps follows about 0.755
of the edge.
Nets driven by a port, a tie cell or an SRAM output have no usable drive arc
and are not counted (3.90 pF weighted).

The count leaves out, as margin, the coupling between two still nets at
opposite levels, the cells' internal nodes, the diffusion, well and junction
capacitance and the SRAMs.
It rests on the assumed even split of ground capacitance between the rails,
which the extraction cannot show, and on the base's activity and wires.
The compact layout's wires are shorter and its activity is the same, so its
own count can come out lower than this figure.
The coupling to a signal that toggles is already in the switching charge.

Counted again on the derivative's own routed layouts, with their own power
checks' activity at 904 ps, the still nets give 43.20 pF on release 4.0's
layout (share 24.9%) and 42.99 pF on release 4.1's (share 24.5%), since the
wires are shorter, and the explicit decaps rise to 95.80 and 96.01 pF.
Release 4.1's count is the same on its first layout, with 95.8 pF of decaps,
and on its final one, with 95.97 pF: the signal wires' extracted
capacitance is 80.032 pF in both.

==============================  ===================  ===================  ===================
Term                            Release 3.1's        The derivative's,    The derivative's,
                                layout               release 4.0          release 4.1
==============================  ===================  ===================  ===================
Nets                            56,357               56,105               56,096
Wire capacitance                79.25 pF             78.87 pF             80.03 pF
Weighted by still share         175.46 pF            173.70 pF            175.59 pF
Counted capacitance             45.90 pF             43.20 pF             42.99 pF
Explicit decaps                 93.10 pF             95.80 pF             96.01 pF
==============================  ===================  ===================  ===================

The flow takes the largest figure, 96.01 pF, and asks the decap stage for
96.1 pF.
On the derivative's layout the stage placed 95.97 pF in 6,513 um2 of decaps,
with a 0.5 um SRAM halo (Compact derivative), and left 831 um2 of free sites
(5.2% of the rows) for the routed repair, which took none of them
(release_4_1).
With that count, the derivative holds 138.96 pF between the rails, 0.04 pF
under the 139 pF; why the stage stopped short of the amount asked was not
studied.
A reserve of free sites must stay for the routed repair, so the decap stage
never takes every free site.
If the reserve and the derived amount cannot both fit, the droop budget
stays 44.1 mV and the derivative's area goal is missed and listed with its
figure.

Floorplan
---------

The outline is a rectangle twice as wide as tall, sized so that standard
cells (with scan) and SRAMs fill 53% of the core after placement.
It was derived once, at the RTL freeze, and is now fixed in the flow's
settings, so that a later synthesis cannot move it:

=====================================  ==============  ===========================================
Term                                   Value           From
=====================================  ==============  ===========================================
Synthesized standard-cell area         6,909.4 um2     the netlist at the RTL freeze
Scan flops and multiplexers            +797.8 um2      the scan swaps' larger cells
Repair growth to the end of placement  x 1.04          placed runs before the freeze
SRAMs                                  11,235.8 um2    8 x 16.72 x 84 um
Core area at 53%, taps included        36,740 um2      (8,015.6 + 11,235.8) / (0.53 - 0.006 taps)
Core                                   273.24 x        498 rows of 0.27 um, twice as wide as tall
                                       134.46 um       less the margins
Die                                    277.56 x        the core with a 2.16 um margin on each side;
                                       138.78 um       38,520 um2, the specification's outline goal
=====================================  ==============  ===========================================

The floorplan check fails where the die or the core margins differ from
these, or where placed utilization (cells, taps and SRAMs over the core,
spare cells included) is more than a point from 53%.
The eight SRAMs (16.72 x 84 um, pins on one long edge) stand in one row
against the north edge of the core, in four facing pairs.
Pair i holds SRAM i of bank 0, mirrored, and SRAM i of bank 1, with a
channel of about 14 um between their pin edges for the pair's address,
write data and read capture registers and the bank read mux.

Data flows west to east beneath the row: ingress, reference generator,
descrambler and bank writer in the west, the correlator, CORDIC, fitter and
register file in the centre near the AXI pins, and the derotator,
interleaver and output registers in the east.
Tone input pins are on the west edge, grid output pins on the east edge, and
AXI4-Lite, scan, clocks and resets on the south edge, clocks and resets near
its centre.

Signals route on M1 to M7.
Power uses M1 rails, M8 and M9 straps (denser over the SRAM row), and a macro
grid that joins the SRAMs' M4 supply pins.
Static IR drop stays within 3% on each rail, counting 3 mW for each SRAM,
with each rail fed only at the M9 points under its bumps (16 um pads, 50 um
pitch a rail, staggered).
The SRAM clock pins are tapped earlier than their channel registers, so that
hold at the SRAM inputs needs fewer buffers.
On release 2.0's layout the SRAM clocks lead their input registers by 9.1 to
46.5 ps at SS and 2.1 to 28.5 ps at FF (release_2_0, clock tree report).
That is less than the SRAMs' 50 ps input hold time, and it is enough, because
each input's hold check also counts its own path: the register's
clock-to-output delay, the inverters between the register's inverted output
and the SRAM pin, and a hold buffer where the hold repair added one.
Sign-off's hold at the SRAM inputs passes by 22.8 ps at FF (release_2_0).

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative is a second product for a smaller socket in the same
SoC, the level ``focsani_compact``.
It is the same design on a smaller outline: the same RTL, the netlist of the
same synthesis, the same bench, constraints and register map, and the same
port names, pin order, pin edges and pin layers.
Only the floorplan and the flow's settings for the outline differ
(``OUTLINE=compact``, built in build/compact).
You sign it off at 904 ps (``clk``) and 1,808 ps (``aclk``) in ``func`` and
``shift``.
The 1.2288 GHz grade is not claimed for it.
The base keeps the specification's outline at 53% and both grades, and its
final layout equals release 3.1's, which ``make base-compare`` checks against
that layout's digest.

The outline is twice as wide as tall and sized so that release 3.1's placed
area fills the core to about 70%:

==================  ======================  ================================================
Term                Value                   From
==================  ======================  ================================================
Die                 243.54 x 121.77 um      29,656 um2, 23% less than the base's 38,520 um2
Core                239.22 x 117.45 um      4,430 sites of 0.054 um by 435 rows of 0.27 um
                                            inside the base's 2.16 um margin, 28,096 um2
Placed area         about 19,730 um2        release 3.1's cells with scan and spares, repair
                                            growth, the eight SRAMs and the taps
Utilization target  70%, within a point     cells, taps, SRAMs and spares over the core, as
                                            the base counts it
SRAM row            35.568 um and above     84 um SRAMs against the north core edge, from
                                            the die's south edge
Logic band          33.41 um, 32.91 um      from the core's south edge (2.16 um) to the
                    clear of the halo       SRAM row (35.568 um), and the same less the
                                            0.5 um halo
==================  ======================  ================================================

The SRAMs are 84 um tall and the core 117.45 um, so they can neither stand in
two rows nor turn.
They keep the base's single row against the north core edge, in four facing
pairs, with each pair's address, write data and read capture registers in the
channel between its pin edges.
The channel is 10.8 um, 10.82 um once the east SRAM is rounded to the site
grid, against the base's 14 um.
On release 3.1's layout the channel cells fill a fifth of the base's channel
rows, and at most 262 vertical wires leave a channel against about 490 tracks
in 10.8 um (compact_plan).

The pairs take about 177 um of the core's width.
The 62 um left beside them goes to the logic that reads each pair, not to
equal gaps.
No gap is left at the west and east core edges, since release 3.1 placed only
18 um2 of cells there and the tone and grid pins lie in the band.
The left edge of each pair (its west SRAM) is given from the core's left
edge:

======  ============  ========================================================
Pair    Left edge     Gap to its east and what it holds
======  ============  ========================================================
0       0.000 um      16.17 um for the reference generator, the descrambler
                      and the bank writer, which writes every pair
1       60.426 um     24.27 um, the widest, for the correlator and the bank
                      read mux, which take every pair's capture registers and
                      hold the busiest cuts
2       128.952 um    21.73 um for the derotator and the interleaver's grid
                      buffers, on the way to the grid pins
3       194.940 um    None, since the east SRAM ends 0.02 um from the core's
                      east edge
======  ============  ========================================================

The SRAM halo is 0.5 um, against the base's 2 um, and global placement packs
the logic to a density of 0.90.
The halos take rows all along the 84 um sides of the SRAMs, and the decaps
that Decoupling derives fit only with the narrowest.
The trials ran through the decap stage, first with the 71.93 pF of a count
that took every still net to follow the edge fully, then with the corrected
93.10 pF (compact_trials, compact_refit):

=======  ======  ========  ==========  =================
Density  Halo    Asked     Placed      Free sites after
                                       the decaps
=======  ======  ========  ==========  =================
0.90     2 um    71.9 pF   65.7 pF     819 um2, 5.8%
0.97     2 um    71.9 pF   69.4 pF     567 um2, 4.0%
0.90     1 um    71.9 pF   71.9 pF     1,813 um2, 11.7%
0.90     1 um    93.1 pF   86.0 pF     864 um2, 5.6%
0.97     1 um    93.1 pF   89.9 pF     589 um2, 3.8%
0.90     0.5 um  93.1 pF   93.1 pF     1,063 um2, 6.6%
=======  ======  ========  ==========  =================

Denser global placement leaves the decaps whole runs of free sites, but even
at 0.97 the 1 um halo fell 3.2 pF short.
The density stays at 0.90, which left the router least crowded at 1 um.

Pins keep release 2.0's order, layers and sizes on the same edges.
The flow's floorplan places them by a rule on the new edges, which keeps each
edge's span and pitch:

=====  ==========================================  ===========================================
Edge   Ports                                       Rule
=====  ==========================================  ===========================================
South  AXI4-Lite and scan, with the clocks and     Each pin keeps its offset from the die's
       resets in the middle                        centre, rounded to whole 48 nm tracks
West   Tone input                                  The group keeps its pitch and is centred on
                                                   the logic band (18.614 um from the die's
                                                   south edge), rounded to whole tracks
East   Grid output                                 As the west group, on the die's east edge
=====  ==========================================  ===========================================

The power grid is the base's rule drawn on the new outline: rails on M1 and
M2, straps on M5 to M7, M8 straps every 25 um beneath the SRAM row and every
12.5 um over it, and M9 straps under the bumps.
The 33.4 um beneath the row take one VDD and one VSS strap of M8, and six of
each lie over the row.
The bumps follow the base's rule (16 um pads, a 50 um pitch for each rail,
the rails staggered by half a pitch), which gives 70 VDD and 50 VSS feed
points on this die against the base's 90 and 60.
``scripts/bump_sources.py --die 243.54 121.77`` writes them, and
``signoff/focsani_compact.toml`` holds them.
Static IR drop keeps the 3% limit on each rail with 3 mW for each SRAM.

The spare groups stand on the base's grid (Spare cells and metal-only
changes), with two settings of the outline's own:

=========================  =========================  =========================================
Setting                    Base                       Derivative
=========================  =========================  =========================================
Rows of groups in the      As many as the 25 um       Two (``spare_band_rows``), about 16 um
band                       pitch gives, two in its    apart in the 32.91 um band, where the
                           48 um band                 pitch gives one and leaves cells near
                                                      the 20 um reach
Room at each group's       None                       5.4 x 1.08 um (``spare_room``), kept
centre                                                before global placement and taken out
                                                      by the spare stage
=========================  =========================  =========================================

Without the room, global placement at 70% left no free run wide enough for a
spare flop within 8 um of a grid point, and the spare stage stopped
(compact_layout).
The grid gives 41 groups, 20 in the band and 21 beside the SRAMs, with
902 cells.

The decaps are what Decoupling derives for the derivative on its own layout
(96.01 pF on release 4.1's), by the base's placement rule: the flow asks
96.1 pF, and the decap stage places 95.97 pF with 831 um2 of free sites
left (release_4_1).
The decap stage prints the amount asked for, the amount placed and the free
sites left after the decaps, and the routed repair prints the decaps and the
free sites again after its rounds.

The clock trees are built at 904 ps with the root at the centre of the
south edge, as the base's, and their mean insertion delays at the registers
lie within 10 ps of each other at SS (Clocks).

The layout of the chosen settings at 93.1 pF of decaps, built with 8
threads, gave these figures at 904 ps (compact_refit_layout); at 95.8 pF
the decap row and the free sites change as the table's notes say, and
every other figure stays (release_4_0).
Timing in the flow is on the router's extraction.

==================================  =========================================
Figure                              Value
==================================  =========================================
Placed utilization with the spares  69.7%, 49,647 placed cells
Spares                              41 groups, 902 cells, 1.9% of 48,626
                                    placed cells, the farthest cell 1.8 um
                                    from its grid point
Channel regions                     918 cells taken out by detailed
                                    placement
Clock insertion delay               At the clock tree stage, ``clk``
                                    246.3 to 283.1 ps (36.8 ps skew),
                                    ``aclk`` 181.0 to 189.4 ps
Global routing                      No crowded gcell; setup +26.1 ps and
                                    hold +9.9 ps after its repair
Decaps                              21,508 cells, 93.1 pF of 93.10 pF,
                                    6,321 um2; utilization 71.1% before
                                    and 93.6% after; at 95.8 pF 22,079
                                    cells, 6,503 um2, 94.3% after
Free sites after the decaps         1,063 um2, 6.6% of the rows; at
                                    95.8 pF 881 um2, 5.5%
Detailed routing                    No violation
Routed repair                       No round needed; setup +29.2 ps and
                                    hold +7.3 ps routed, +19.2 ps and
                                    +7.2 ps after leakage recovery
Free sites after the routed repair  1,063 um2, 6.6% of the rows; at
                                    95.8 pF 881 um2, 5.5%
Clock balance                       ``aclk`` 9.0 ps ahead of ``clk`` on the
                                    router's extracted wires
Sign-off, six checks                Placement, electrical, slack, routing,
                                    DRC and IR drop pass, setup +24.5 ps
                                    and hold +7.5 ps, on the 4-thread
                                    trial, whose final DEF is the same
==================================  =========================================

The full sign-off of this layout (``make compact-signoff``) has not been
run, so its other checks stand open.

Spare cells and metal-only changes
----------------------------------

A fix found after the masks are made needs a new mask set if it adds cells.
If it can be built from cells that are already on the die, it costs only the
metal and via masks.
So from release 2.0 on the block carries spare cells, small groups of gates
and flops spread over the logic and connected to nothing but their own ties.
A later change wires them into the design on the router's layers alone.

The spare stage runs after the scan chains are stitched and the
timing-driven global placement is done, and before detailed placement, which
it runs itself.
It comes after the chains so that no spare flop is stitched into one, and
after the timing-driven placement so that each group can take the masters of
the placed logic around it.

Grid and groups
~~~~~~~~~~~~~~~

The groups stand on a grid of about 25 um over every area that holds logic,
with the SRAMs and their 2 um halos left out:

==========================  =============  ==============  ======
Area                        Grid squares   Square          Groups
==========================  =============  ==============  ======
Band south of the SRAMs     11 x 2         24.8 x 24.2 um  22
Areas beside the SRAMs      1 x 3 in each  about 28 um     27
                                           high
==========================  =============  ==============  ======

Each area is cut into equal squares as near 25 um as it allows, and a group's
centre is the middle of its square.
An area narrower than 4 um holds no group.
A centre stays at least 7 um inside the core's edges (a 4 um margin and half
a group's width), and no spare is placed within 4 um of the west or east
core edge, so the groups keep off the rows where the pins' nets enter.
A group's cells take the free sites nearest its centre, in rows within 8 um
of it, widest first, so that the flops sit nearest the centre.
In release 2.0 the farthest spare cell that the stage placed was 6.6 um
from its group's centre, and detailed placement then moved no spare more
than 0.6 um (release_2_0).

Every group holds 22 cells in the same functions, those that the netlist uses
most:

======================  =======  =================================  ===========  ===========
Function                A group  Master                             Synthesized  Placed
======================  =======  =================================  ===========  ===========
Inverter                3        most used within 15 um             7,908        10,488
Buffer                  2        most used within 15 um             101          2,053
NAND2                   2        most used within 15 um             951          951
NOR2                    2        most used within 15 um             397          397
AO21                    1        most used within 15 um             1,033        1,033
AO32                    1        most used within 15 um             4,277        4,277
OA21                    1        most used within 15 um             440          440
OA22                    1        most used within 15 um             1,810        1,810
XOR2                    1        most used within 15 um             547          547
XNOR2                   1        most used within 15 um             421          421
Scan flop               2        ``SDFHx1``, LVT, the scan form     9,578        9,574
                                 of ``DFFHQNx1``                    (DFFHQN)     (SDFH)
Set and clear flop      1        ``DFFASRHQNx1``, LVT               762          762
Its scan multiplexer    1        ``AO22x1``, LVT, as the scan       65           825
                                 stage gives it                     (AO22)       (AO22)
Clock gate              1        ``ICGx1``, LVT                     1,022        1,022
Tie high, tie low       1 + 1    ``TIEHIx1``, ``TIELOx1``, LVT      1 and 1      120 and 2
======================  =======  =================================  ===========  ===========

The counts are the cells of each function in release 2.0's synthesized
netlist (43,479 cells and 8 SRAMs) and in its placed netlist, spares left
out, at release 2.0's placement (48,799 cells besides taps and ties).
A spare gate takes the master, drive strength and threshold flavour
included, that the placed logic within 15 um of its group's centre uses most
for that function, among the masters that the repair may use.
Where no such cell is in reach it takes the design's most used one.
The flops, the multiplexer, the clock gate and the ties take the design's own
masters.

Inverters are the commonest cell, and AO32 and OA22 the commonest two-level
gates.
A NAND2 or NOR2 with a spare inverter gives an AND2 or OR2 (1,380 and 1,375
in the netlist), an AO32 with one input tied high gives an AO22, and XOR2 and
XNOR2 give an adder's sum, so that the functions that a group lacks, such as
the full adders (2,361) and the OA331 and OA332 gates (2,004 and 1,894), are
built from two or three spares.
Buffers are few in the synthesized netlist, but the repair adds them, and a
change that reaches 20 um needs them as repeaters.
The netlist has about 12 plain flops for every flop with set and clear, and
one clock gate for every ten flops, so a group has two scan flops, one flop
with set and clear and one clock gate.

The 49 groups hold 1,078 cells and 148.1 um2, 2.2% of the placed cells, and
utilization at placement is 53.5% with them (release_2_0).

Names, ties and protection
~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare is named ``spare_<column>_<row>_<function><n>``, where column and
row number the 25 um square of the die, counted from its south-west corner,
that holds the group's centre, and n counts the group's cells of that
function from 0.
A second centre in the same square would take the next free row number.
The functions are ``inverter``, ``buffer``, ``nand``, ``nor``, ``andor``,
``orand``, ``xor``, ``xnor``, ``flop``, ``clearflop``, ``mux``,
``clockgate``, ``tiehigh`` and ``tielow`` (for example
``spare_4_1_nand1`` or ``spare_0_2_clearflop0``).
Each group has its own tie nets, ``spare_<column>_<row>_high`` and
``spare_<column>_<row>_low``, so that no tie net leaves its group:

==========================  ============================================
Pin                         Connection
==========================  ============================================
``SETN``, ``RESETN``        The group's tie high net
Clock pins                  The group's tie low net, on the flops and
                            the clock gate alike
Every other input           The group's tie low net
The multiplexer's output    The clear flop's ``D``, on net
                            ``spare_<column>_<row>_mux``
Every other output          Open
==========================  ============================================

With their clock pins low, the spare flops and clock gates are no sinks of a
clock tree and toggle nothing, and with every input constant no spare
switches.
The spare flops are on no scan chain.
The floorplan check and the chain trace count them apart from the scan flops
on the chains, and fail if any of them is on a chain.
The flow's timing step fails on any unconstrained endpoint or unclocked
register, except the pins of spare cells on their group's tie nets.
It prints how many it left out (147 in both modes in release 2.0, the clock
pins of the three flops of each group).

Spare gates, with the multiplexers, clock gates and ties, are dont_touch in
the database, so no repair, sizing or buffering reaches them.
Spare flops stay free in the database, because the clock tree builder stops
on a dont_touch flop.
Every later stage that changes cells (the repair after the clock tree and
after global routing, the routed repair and leakage recovery) sets dont_touch
on every ``spare_*`` cell and net while it works and frees the flops and
nets again afterwards, and leakage recovery skips ``spare_*`` cells by name.
So the spares in the final netlist have the masters that the spare stage
gave them.

The cell, utilization, gated-flop, SLVT and power figures of release 2.0 on
count the spares.
The 147 spare flops count among the flops that are not behind a clock gate,
since their clock pins are on a tie.
In release 2.0, 11 of the 1,078 spares are SLVT, 642 RVT and 425 LVT
(release_2_0).
The spares add leakage and no switching power: 7.49 uW at SS on the final
layout, 2.5% of the standard cells' leakage and 0.1% of their full-load
power, the same on release 2.0's and release 2.1's netlists (the spare
check, release_2_1).
Release 2.0's record printed 8.40 uW, the last row's total power, since the
check's sum of the leakage column took the row's total into its own
variable; the check now sums the column.
From release 2.1 on, the flop that holds ``OVERRUN`` is behind the register
file's root gate, and the other 146 spare flops count as ungated.

Changes the spares serve
~~~~~~~~~~~~~~~~~~~~~~~~

The spares serve a change of about 30 gates and 4 flops inside one unit,
each gate within 20 um of a group that holds its function.
Two neighbouring groups hold 30 gates and 6 flops.
A gate farther from its logic than that adds a wire whose delay and load
the logic's timing was not built for.
The spare map check measures, on the final layout, the farthest logic cell
from a group that holds each function, and the groups within reach of each
unit.
On release 2.0's final layout every group holds the whole mix, and the
farthest logic cell lies 17.36 um from the nearest group for every function,
inside the 20 um reach; every unit with logic has a group within 20 um of
its cells (release_2_0, check_spares).

Layers
~~~~~~

A metal-only change alters only the signal wiring:

==============  ==============================================  =================
Layers          What they hold                                  Metal-only change
==============  ==============================================  =================
Base layers     Wells, fins, gates, implants (the threshold     Unchanged
                flavours), local interconnect and the cells'
                own M1, so every cell, tap, fill cell, decap
                and SRAM with its master, place and
                orientation
M1 to M7        The router's signal wires and the vias          May change
                between them (on M1 only its pin access)
Power grid      M1 and M2 rails, M5 to M9 straps and their      Unchanged
                vias
==============  ==============================================  =================

You can confirm this from the start and final DEF: their components
(instances, masters, places and orientations) are equal, and only the
routing of the changed nets differs.

Procedure
~~~~~~~~~

A metal-only change is an ECO on release 2.0's routed database (RTL freeze).
Its RTL, model, bench and case changes are a patch that make applies to a
copy, and the copy's synthesized netlist is the change's reference.
The script of the change maps each new gate of the reference onto a spare of
its function near its logic, or onto two or three spares, and each new flop
onto a spare flop (the clear flop for a register with an asynchronous set or
clear).
It then runs the metal-only procedure (eco/metal_only.tcl) on the routed
database:

#. It starts incremental global routing before any edit, so that the router
   sees every edit.
#. It takes the spares by name and clears dont_touch on exactly those.
   The database refuses to connect or disconnect a pin of a dont_touch
   instance.
   Only spare gates and flops can be taken, never the ties, and a clear
   flop only with its group's multiplexer, which drives its ``D``.
#. It frees each input that the function uses from its group's tie and
   connects it to its new net.
   An input that is not on its group's tie net is refused, so an input that
   an earlier change used is never taken again.
   An input that the function needs at 1, such as the third input of an
   AO32 used as an AO22, moves to the group's tie high net, and an input
   that the function does not use stays tied.
   A used clear flop's ``RESETN`` or ``SETN`` moves the same way from the
   tie high net to its reset, and its group's multiplexer is taken with it,
   ``B2`` on the data and ``B1`` on the tie high net, so that it passes the
   data while ``A1`` and ``A2`` stay tied low.
#. It connects each spare's open output to its net, and refuses a net that
   already has a driver.
   A net that gets a new driver is first taken off its old driver, and
   logic left without a load stays placed with its inputs connected, so
   that no input floats.
#. It puts each used spare flop or clock gate on its clock leaf.
   The spare's clock pin leaves the tie for the clock net of the flop that
   the change names, or else of the nearest flop, whose tree starts at the
   same clock port and passes exactly the clock gates that the change names,
   none or some, in order from the port.
   A gate is named, never found, because a gated leaf clocks the spare only
   while that gate is enabled, and a leaf behind a further gate (an inferred
   gate that opens only for its own register) is refused.
   A used spare clock gate takes its enable from the new logic and its test
   enable from ``scan_en``, as the design's gates do, and drives the clock
   pins of the flops that it gates.
#. It leaves each used spare flop off the scan chains, with ``SE`` and
   ``SI`` on their tie, and prints the reason that the change gives.
   Joining a chain would change the chain order, the chain lengths and the
   chain list that the scan checks read, and the procedure does not offer
   it.
#. It gives the spares back.
   Dont_touch is set again on exactly the gates it took, and the flops stay
   free as before.
   It stops if a used flop or clock gate drives a net while its clock pin
   is still tied, or if a used flop has no scan reason.
#. It takes the wires off the new nets and off every net that lost a pin
   (the tie nets among them), keeps the wires of a net that only gained a
   pin (a clock leaf, a reset net, a data net that gains a load), and routes
   what changed: globally with the new wires' routes on M2 to M4, and in
   detail on M2 to M7 with pin access on M1, every other wire kept.
   Cells, fill and decaps stay in place.
   An antenna is mended with metal jumpers only, since a diode would be a
   new cell.
   It prints the router's violation count and the antenna nets left, and
   stops if a changed net with two or more pins is left without wires or
   the router's report cannot be read.

The detailed router may still take a new branch above M4, and a lower top
layer would route anew every net that has wires above it.
So a change can instead write itself before routing and have its nets
routed with every other wire held (eco/hold_route.py and hold_route.tcl):

#. In a scratch copy of the DEF every other net becomes special, with its
   shapes as special wires of the same rectangles, so that the router can
   neither move nor reroute it.
#. A net that gained a pin keeps its old wiring held as well; its nearest
   M2 to M4 wire to the new pin stands as a pin of a branch net, which the
   router joins to the new pin.
#. The router routes the new nets, the nets that lost a pin and the
   branches on M2 to M4, and mends antennas with metal jumpers only.
#. The routed wiring is spliced into the change: new nets and nets routed
   anew whole, each branch added to its net's old wiring, and every other
   line of the DEF as it was.
#. The spliced DEF is read back in the router, whose rule check and wiring
   check must find no violation and no open, and written as the final
   database.

The change is then extracted and timed in both modes at SS and FF, and has
its own sign-off configuration with the locked limits.
Its ``[frozen]`` table starts from release 2.0's routed database, with no
cell added, removed, moved or resized, keeps the ports, pins, pin order,
outline, placement, base layers and clock tree, with the used flops as the
tree's new sinks under ``except`` with their reasons, and holds the layers
that carry no signal (V7, M8, V8 and M9).
eco/layers.py lists, from the start and final DEF, every layer whose shapes
differ and the nets that changed each, and fails if a special net or a held
layer changed.
Its netlist is proven equal to the patched copy's RTL, so that the RTL stays
equal to the netlist.
The spares that stay unused are outside every logic cone, since their
outputs are open.

A metal-only change cannot do the following:

* Use more flops near its logic than the groups there hold, three a group
  and one of them with set and clear, so a 16-bit register takes the flops
  of six groups spread over 50 um or more.
* Reach logic that no group holding the function covers within 20 um.
* Add an SRAM access, word or width, since the eight SRAMs and their ports
  are fixed and every port is used.
* Add a clock domain, since a spare clock gate gates a leaf of ``clk`` or
  ``aclk`` and a new clock would need its own tree, balance and crossing
  analysis.
* Add or move a port, since the pins are part of the hand-off LEF.
* Meet timing that the spares' drives cannot meet.
  No cell is resized, given another threshold flavour or buffered except by
  spare buffers, and an antenna is mended only by metal jumpers.
* Put a used flop on a scan chain, which the procedure does not offer.
  The chains hold 645 and 646 registers (release 2.0), and
  a change that rewired one would also have to rewrite the chain list and
  keep every length within two of the others.

Such a change is made as an ECO with new cells in the base layers, as
release 1.2 was, or on a new base.

Release 2.1 in the spares
~~~~~~~~~~~~~~~~~~~~~~~~~

This subsection describes release 2.1's layout (commit 6c63f18), whose
script and patch left the build with release 3.0.
Release 2.1 (RTL freeze) makes ``EVENTS.OVERRUN`` in group 3_1, the group
nearest ``u_csr``'s ``EVENTS`` registers and the bit-5 read term (8.9 um
from ``u_csr.events[0]``, 11.9 um from the read term).
Its next state is written on release 2.0's nets, each named in
eco/overrun.tcl and checked there by its structure:

=============================  ==========================================  ==========================  ============
Net                            Function                                    Spare                       Farthest
                                                                                                       load
=============================  ==========================================  ==========================  ============
``eco_overrun_keep_n``         write of 1 to bit 5, or ``OVERRUN`` clear   ``andor1``, AO21            4.1 um
``eco_overrun_armed_n``        write of 1 to bit 0, or ``DONE`` clear      ``andor0``, AO32 with A3    1.2 um
                                                                           and B2 high
``eco_overrun_next_n``         (no last beat, or not armed) and keep       ``orand0``, OA22 with B2    2.5 um
                                                                           low
``eco_overrun_next``           next state                                  ``inverter0``, INV          2.5 um
``spare_3_1_mux``              the register's ``D``                        ``mux0``, AO22, B2 data,    1.2 um
                                                                           B1 high
``eco_overrun_n``              ``OVERRUN`` inverted                        ``clearflop0``,             4.5 um
                                                                           DFFASRHQNx1
``eco_overrun_read_n``         bit-5 read term: not (the qualified         ``orand1``, OA21            12.2 um
                               ``EVENTS`` read decode and ``OVERRUN``),
                               and release 2.0's term
=============================  ==========================================  ==========================  ============

The register resets with ``EVENTS`` bits 1, 2 and 4 (their ``RESETN`` net,
``rst_n`` through the core reset synchronizer), keeps ``SETN`` high, and
takes the clock net of ``u_csr.events[0]``, which passes only the register
file's root clock gate, whose enable already takes ``event_done`` and every
access.
The read term joins the main-window branch of bit 5 ahead of its last gate,
at the input where release 2.0's sign-off timing gave the largest slack
(eco_overrun gives the candidates and the path).

The register is on no scan chain.
In shift mode the root gate's test enable clocks it every cycle, and it
takes its next state from scan flops that change as the chains shift, so
it holds no value that a pattern sets.
Its hold term keeps its value from before the load unless the shifted data
sets or clears it, so without ``rst_n`` low before the load its value in
capture is unknown to a pattern generator.
It reaches a scan flop only through the bit-5 read term into
``u_csr.resp_rdata[5]``, so a capture that reads ``EVENTS`` can capture that
unknown; ``rst_n`` low before the load clears it.
Its gates and register are therefore untested by scan, and the bench and
sign-off's gate simulation and equivalence test them instead.

Release 2.1 used 7 of group 3_1's 22 spares and left 1,071 of the 1,078
free.
Group 3_1 has no free AO21, AO32, OA21, OA22, clear flop or multiplexer
left, so the farthest logic cell from a group with a free one of those
functions now lies 25.70 um away, beyond the 20 um reach; every other
function keeps its 17.36 um (release_2_1, spare map).

RTL freeze
----------

The RTL is frozen at commit 76093bf.
Up to release 1.0, rtl/ changed only by the assertions beside the tone
buffer's SRAM enables (commit 8817aa3), which synthesis drops: its
elaborated design is the same as at the freeze.
Release 1.0 was signed off on that RTL.
Release 1.1 changes the RTL again, for two reasons: the quarter load stood
0.6 points inside its 40% limit by sign-off's power check, too thin a margin
while the SRAM views are typical only, and the reference documents'
techniques had not been judged against this design.
Its one RTL change gates the AXI front end's data registers (Power
recovery); the layout is built anew from it, not patched, and the outline
stays as frozen.

Release 1.2 adds ``EVENTS.CLIPPED`` as an ECO on release 1.1's routed
database.
Firmware could not see that a narrowing saturated, and a clipped tone biases
the symbol phases and the first-path search downstream.
The change adds ``EVENTS`` bit 4, the full-scale flag of the conjugate
products and a clip flag for each bank (Clipping), and every output tone,
every other register bit and every port stay as in release 1.1.
It was a script on the routed database, with the RTL and test change as a
patch that make applied to a copy, and its own sign-off configuration.
Its record is the ECO's run (eco_clip) and release 1.2's commit (643b5ec).

Release 2.0 is a new base.
The change of release 1.2 is now in the sources proper (the RTL, the model,
the bench and the cases), so the RTL equals the netlist again, and the ECO's
patch and script are no longer part of the build.
The block is laid out anew from these sources with the same outline, pins,
SRAMs, halos, channels and power grid, and with spare cells (Spare cells and
metal-only changes).
Its function is release 1.2's, bit for bit.

After release 2.0 a change to the design is made as an ECO on its routed
database: a script on that database, with any RTL or test change as a patch
that make applies to a copy, and its own sign-off configuration with the
locked limits.
A change that fits the spares is made in metal only (Spare cells and
metal-only changes), and any other one with new cells in the base layers, as
release 1.2 was.

Release 2.1 adds ``EVENTS.OVERRUN`` as a metal-only ECO on release 2.0's
routed database, and release 2.0 stays the base.
Firmware that polls the block could not tell from one read of ``EVENTS``
whether ``ERROR`` and ``CLIPPED`` belong to one antenna or to several, and
took a broken antenna's zero ``LAST_CFO`` as a measured offset.
The change adds ``EVENTS`` bit 5, set by an antenna's last beat while
``DONE`` is set (the interface gives the rule and firmware's read sequence);
every port, every output tone and every other register bit stay as in
release 2.0, and ``LAST_CFO`` stays as it is.
Its RTL, model, bench and case changes were a patch (eco/overrun.patch, now
in the sources) that make applied to a copy of release 2.0's sources, which stay as the lock holds
them; its netlist change is written by hand in seven spare cells (Spare cells
and metal-only changes), and no cell is added, removed, moved or resized.
Its record is the ECO's run (eco_overrun).

Release 3.0 is a new base, the 1.2288 GHz grade.
Release 2.1's change is in the sources proper, so ``OVERRUN`` is an ordinary
register on a scan chain, and the bench and cases are release 2.1's.
Two RTL changes take logic depth off the paths that held cells at SLVT at
813.8 ps, and neither moves a port or register by a cycle: the register
file registers its request decode in the free first ``clk`` cycle of each
access (Clocks), and the CORDIC prepares its shift selects, angle step and
direction a cycle ahead (CORDIC).
The block is laid out anew at 813.8 ps with release 2.0's outline, pins,
pin order, SRAMs, channels and power grid, and with spare cells as release
2.0 placed them, and the one layout is signed off at both grades.
Release 2.1 stays buildable from its commit (6c63f18).

Release 3.1 is release 3.0's RTL, unchanged, laid out again so that every
hand-off view reads at or above zero and within the read-back tolerance of
sign-off.
The routed repair and leakage recovery time each output also as its SDC
view does, from the reference register's early arrival, with a margin for
the router's extraction, so output paths keep the recovery's floor in the
views' terms (views_fix).
No register moved and none was added.
The system bench gains checks and loses none, and is no longer held equal
to an earlier release's.
