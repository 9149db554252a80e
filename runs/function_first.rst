First function sign-off
=======================

You run the bench, coverage and mutants with ``make function-check``, which
calls ``signoff run signoff/focsani.toml --only lock,design,bench,coverage,mutants
--out build/signoff_function`` on 4 cores.
The target passes when each of the five checks passes, or is open with all
that failed on the pending list.
The first run with twelve bench runs passed every check:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 17 s
   PASS  bench        16 of 16 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 119 s
   PASS  mutants      2 of 2 items passed, 310 s
   function-check: PASS

=================  ==========================================  ===============
Check              Result                                      Bar
=================  ==========================================  ===============
Bench              12 runs pass, 0.59 s of simulation in all   12 runs, 40 s
Line coverage      99.02 % (1,010 of 1,020)                    90 %
Branch coverage    98.43 % (438 of 445)                        90 %
Mutants, all       28 of 30 caught (93.3 %)                    26 of 30
Mutants, control   19 of 20 caught (95 %)                      14 of 20
=================  ==========================================  ===============

The whole run took 5 minutes 13 seconds.
The checks overlap, and most of the bench and coverage time is the
Verilator build.
Of the drawn mutants, 5 were proved equivalent and 2 set aside, and each was
redrawn.
No coverage exclusion is used.

Survivors
---------

The three survivors change nothing that a port can show, so no bench check
can catch them.

======  ===========================================  ==================================================
Mutant  Change                                       Why no port sees it
======  ===========================================  ==================================================
17      Test enable of bank 1's SRAM clock gate      The pin is high only during the core reset (or
        stuck at 0                                   with ``scan_en``). Bank 1's SRAMs then get no edge
                                                     where they would get edges with ``ce_in`` low,
                                                     which only make ``rd_out`` unknown. ``rd_out`` is
                                                     captured only in the cycle after a read.
31      Bank 1's FULL bit cleared when bank 0        Bank 0 must start correlation while bank 1 is
        starts correlation                           FULL or fills in that cycle. Bank 0 then holds
                                                     the older antenna, which starts correlation in
                                                     its first FULL cycle, before bank 1 can fill. No
                                                     input reaches it.
111     Output read hit of SRAM b0_0 stuck at 1      The SRAM reads the held output address in every
        (``ce_in`` always high)                      idle cycle and its capture register reloads. The
                                                     correlator and the interleaver take read data
                                                     only ``READ_LATENCY`` cycles after their own
                                                     request, which still holds the right word.
======  ===========================================  ==================================================

An earlier mutant run on older RTL left four survivors.
The scan enable of a clock gate, the sequencer's FULL bit and the output read
hit are drawn again as 17, 31 and 111 above.
The fourth, ``head_valid & ~active`` stuck at 1 in the ingress's
``start_pop`` (mutant 105), now fails 11 of the 12 runs (all but idle).

New run
-------

Run ``early_last`` streams four full-band antennas of the workload case and
ends the third with ``tone_last`` on its 1,400th tone, while the second is
being correlated.
The broken grid waits for the second antenna's whole output pass, and its
latency is 1,789 cycles.
The run also has the block take the next antenna's first tone while both
banks are busy (see below).

The last-tone rule of the specification (Throughput and latency) holds back
only the T-th tone, so an antenna that ends early with ``tone_last`` is not
held.
With ``make bench-run RUN=early_last BENCH_PLUSARGS=+early_tones=N`` the
broken antenna's latency is 3,189 - N cycles, above the limit of 1,950 for
N of 1,238 or fewer:

============  ============  ==========
early_tones   Latency       Limit
============  ============  ==========
1             3,188         1,950
8             3,181         1,950
1,230         1,959         1,950
1,240         1,949         1,950
1,400         1,789         1,950
============  ============  ==========

Every whole antenna stays within the limit (1,670 cycles at most, in the
mixed run), because the rule waits for the other bank to be free or in its
output pass, and a pass is at most 1,632 beats.

Design fault
------------

After an early ``tone_last``, the ingress takes the next tone into its skid
buffer, because ``tone_ready`` for that cycle was decided before the last tone
was examined.
That antenna starts (``start_pop``) only when a bank frees, and only then
reads ``committed_set``, in ``tone_ingress`` (its size, lines 172 to 181 and
229) and in ``sequencer`` (``bank_set``, line 126).
The specification gives the antenna the set committed when its first tone
is taken.
Run ``early_commit`` (``make bench-run RUN=early_commit``) sends the mixed
case's full-band antenna, again cut at 1,400 tones, again whole, then its
4 RB antenna, whose set is committed 887 cycles after the third antenna's
first tone was taken.
The block then takes the third antenna as a 4 RB antenna of 48 tones and
sends a 24-beat grid for it, and the run fails.
The same tone breaks the interface document's rule that ``tone_ready`` stays
low for a start tone while both banks are busy, which the malformed run also
shows (antenna 3 taken at 1,169.3 ns while antennas 1 and 2 hold the banks)
without a check of it.
By reading only, the late read of ``committed_set`` also gives an antenna the
set of a ``COMMIT`` that takes effect at the edge that takes its first tone,
where the interface document gives the set committed before the write.
Both stand in tb/pending.
Once the RTL takes the set with the tone, ``early_commit`` can replace
``early_last`` in design.json, since it covers the same case.

Coverage
--------

==========================  ========================================================
Not reached                 Reason
==========================  ========================================================
cordic.sv 55                The arctangent table's default, for iterations past 17
cordic.sv 98 to 101         A pair sum with a negative real part, a phase advance of
                            over a quarter turn between symbols, which no case holds
correlator.sv 273           The older word, which no lane uses at ``LANES`` = 2
correlator.sv 327           A lane without a tone, which ``LANES`` = 2 never leaves
correlator.sv 377 and 378   Accumulator saturation, which no input reaches
                            (1,632 x 2^28 is below 2^39)
==========================  ========================================================

Only the CORDIC's negative real part can be reached by an input.
It needs a case with a phase advance of over a quarter turn from the case
generator.

This run checked the function on RTL only.
Gate-level simulation and the layout checks were not run.
