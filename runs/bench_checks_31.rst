bench_checks_31
===============

Release 3.0 left the system bench blind to three things: a weight write
that marks another weight as loaded (mutant 26), a register access moved by
one ``clk`` cycle (the four faults of csr_decode, planted in
``rtl/csr.sv``), and five firmware-sequence and internal guards that no
fault had tripped.
Sign-off's mutant check runs only the bench runs of design.json, and its
design check takes at most 12 of them, so the new checks are part of run
``axi``: after its traffic, the run resets the core, checks the weights,
and sweeps three accesses against a held last beat.
No existing check was changed or removed, and the RTL was not touched.

New checks
----------

Both sit at the end of run ``axi`` (tb/focsani_tb.sv,
``check_registers_after_reset``), which now takes 50,478 cycles in
place of 10,885 (0.29 s in make bench at 904 ps).

=====================================  ==============================================
Check                                  Rule (interface, section)
=====================================  ==============================================
Every weight of both sets reads 0      Configuration set, ``WEIGHT[i]`` reset 0 and
after ``rst_n``, although each held    reads sign-extended; specification, Resets
a value before                         (``rst_n`` clears the register file)
Each weight written alone after        Configuration set: a write changes its own
``rst_n`` is read back with every      register only
weight whose number differs in one
bit (126 writes, 870 reads)
A write of 1 to ``DONE``, a read of    AXI4-Lite (an access takes effect in one
``EVENTS`` and a write to the set      ``clk`` cycle), ``EVENTS`` (an event in the
that the antenna frees, each with the  cycle of the clearing write leaves the bit
held last beat released 1 cycle        set), ``SET_STATUS`` (a set is in use until
before to 6 cycles after it, at both   its antenna's last beat is sent), Requests
``clk`` phases: the three must change  that meet (read of a changing register, write
at the same offset                     to a set as it becomes free)
A write to the freed set answered      Register map, ``EVENTS.REJECTED``; AXI4-Lite
SLVERR leaves the weight and sets      (SLVERR, no effect)
``REJECTED``; one answered OKAY
writes it
=====================================  ==============================================

Each point offers the first antenna of case ``axi`` again under a set that
no other antenna holds, so 48 antennas run, each compared with its grid.
The clean run changes at offset 3 at phase 0 and offset 2 at phase 1:

.. code-block:: text

   accesses against a last beat (1: the beat came in or after the access's cycle): clear '{0, 0, 0, 0, 1, 1, 1, 1},
   read '{0, 0, 0, 0, 1, 1, 1, 1}, write '{0, 0, 0, 0, 1, 1, 1, 1} at offsets -1 to 6 (phase 0), each taken 8 cycles
   after the drive point

Planted faults
--------------

Each fault was planted in a scratch copy of the RTL, selected at run time,
and run with the bench as make bench builds it, at 904 and 813.8 ps, both
from a zero start state and from the all-ones state that sign-off's mutant
runs use.
Before is the 12 runs with the bench before this change; after is the same
12 runs with the new checks.

=========================================  ==========  ===========
Fault                                      Before      After
=========================================  ==========  ===========
``EVENTS`` read one ``clk`` cycle early    12 pass     ``axi`` fails
Register read one cycle late               12 pass     ``axi`` fails
``EVENTS`` write acting one cycle late     12 pass     ``axi`` fails
Busy check in the first ``clk`` cycle      12 pass     ``axi`` fails
Mutant 26 at weight 1, 5, 7 or 30          12 pass     ``axi`` fails
Mutant 26 at weight 0, 61 or 62            ``axi``     ``axi`` fails
=========================================  ==========  ===========

.. code-block:: text

   read early:  ... clear '{0, 0, 0, 0, 1, 1, 1, 1}, read '{0, 0, 0, 1, 1, 1, 1, 1}, write '{0, 0, 0, 0, 1, 1, 1, 1} ... (phase 0)
   read late:   write of 00002704 to set 0 WEIGHT[62] at offset 3 (phase 0) answered OKAY, then the weight reads
                ffffd8fb (ffffd8fb before) and EVENTS 00000009
   write late:  ... clear '{0, 0, 0, 0, 0, 1, 1, 1}, read '{0, 0, 0, 0, 1, 1, 1, 1}, write '{0, 0, 0, 0, 1, 1, 1, 1} ... (phase 0)
   busy early:  ... clear '{0, 0, 0, 0, 1, 1, 1, 1}, read '{0, 0, 0, 0, 1, 1, 1, 1}, write '{0, 0, 0, 1, 1, 1, 1, 1} ... (phase 0)
   mutant 26:   read set 0 WEIGHT[7] after a write of WEIGHT[5] alone (51c): expected 00000000, got ffff9c38

Guards seen failing
-------------------

The bench had 105 error sites.
Against the error lines of every bench log kept from earlier planted faults
and mutant draws, 62 had never matched.
The 17 below, the firmware-sequence and internal guards among them, were
each seen failing once:

================================  ==================================  ======================================================
Guard (run)                       Planted fault                       Failing line
================================  ==================================  ======================================================
Second read after firmware's      ``EVENTS.ERROR`` not cleared by a   EVENTS reads 00000002 after firmware cleared every bit
clear (``clipped``)               write of 1 (RTL)                    read
Firmware's last read              the same                            firmware's last read: LAST_CFO 00000000, expected
(``clipped``)                                                         fffffe4d, EVENTS again 00000002
Good antenna read at ``DONE``     the same                            good antenna 32 (phase 0): EVENTS 00000003 then
(``clipped``)                                                         00000002, LAST_CFO 00000000, expected ffffff38
``CLIPPED`` against ``DONE`` in   ``CLIPPED`` set a cycle after       CLIPPED 1 but DONE 0 with the last beat released at
the sweep (``clipped``)           ``DONE`` (RTL)                      offset 2 (phase 0)
Overrun sweep straddles the       sweep centred 3 cycles off the      write that leaves DONE (phase 0): CLIPPED '{1, 1, 1} at
write's cycle (``clipped``)       write's cycle (bench)               offsets 5 to 7 does not mark the write's cycle
First clip sweep changes once     sweep moved 6 cycles late (bench)   CLIPPED after a clear with a clipped DONE at offsets -2
(``clipped``)                                                         to 5 (phase 0): '{1, 1, 1, 1, 1, 1, 1, 1}
Next antenna under way at         a start only once the other bank    antenna 0: DONE came with 0 tones of the next antenna
``DONE`` (``clipped``)            is free (RTL)                       taken
``CLIPPED`` read alone after the  watcher waits 4,000 cycles after    CLIPPED read alone at 12 DONEs, 13 expected
reset (``clipped``)               each read (bench)
Stimulus before ``OVERRUN``       the same                            stimulus ran out before OVERRUN was set for rst_n
(``resets``)
Sweep antenna clips               model's clip flag cleared on the    sweep antenna 11: the model does not clip it
(``clipped``)                     sweep's antennas (case copy)
Antenna count of the case         case ``clipped`` without its last   cases fullscale and clipped hold 66 antennas
(``clipped``)                     antenna (case copy)
Case files and run name           missing file, configuration 5 of    missing case file ...; antennas.hex line 2 names
                                  2, count off by one, no first       configuration 5 of 2; antennas.hex counts 385 tones,
                                  beat, one antenna for               tones.hex holds 384; grid.hex line 1 comes before any
                                  ``early_commit``, unknown run       first beat; case mixed has 1 antennas, the run needs
                                  (case copies)                       2; unknown test bogus
================================  ==================================  ======================================================

The new checks were seen failing too: the four faults and mutant 26
above, ``REJECTED`` never set, a write (not its response) judged busy in
the first cycle, and a sweep write offered 2 cycles late:

.. code-block:: text

   write of 0000d8fb to set 1 WEIGHT[62] at offset 2 (phase 0) answered OKAY, then the weight reads 00002704 (00002704 before) and EVENTS 00000001
   a write to the freed set at offset -1 (phase 0) was taken 10 cycles after the drive point, the sweep's first access 8

Still never seen failing, 45 sites: the AXI protocol guards (responses
held until taken, responses with nothing outstanding, a response while
``aresetn`` is active, read data that never comes, a read and write taken
apart or answered out of order), the reset guards on ``tone_ready``,
``grid_valid`` and ``scan_out``, the judgement of accesses caught by either
reset and of those in the first cycle after it, accesses that get no
response, the configuration
writes refused, the withdrawn beat, error-beat data, a ``grid_cfo`` change
within an antenna, a beat the model lacks, ``tone_ready`` high while not
enabled, ``ANTENNA_COUNT`` in traffic, the ``DISCARD`` sweep, ``EVENTS``
after the axi run's clears, the idle run's antenna, the clip of a clean
run, the ``OVERRUN`` certainty of run ``axi``, three stimulus guards of run
``resets``, ``CLIPPED`` read alone in the stream, and the run watchdog.

Survivors
---------

=========  ====================================  =============================================
Mutant     Change                                Result
=========  ====================================  =============================================
26         A write of weight N^2 marks weight    Killed by the weight check of run ``axi``
           N loaded (bit 1 of the compare)       (every N tried: 0, 1, 5, 7, 30, 61, 62)
34         Bank 1's state bit 1 cleared as a     Proved unable to change the sequencer's
           correlation starts                    outputs; all 12 runs pass with it
103        ``cfo[1]`` bit 0 loaded at every      Proved unable to change ``cfo`` where the
           offset store                          interleaver takes it; all 12 runs pass
15         ``u_writer.fill_done`` not reset      Proved equal outside the core reset, the
                                                 only time its one reader is out of reset
4          ``gate_open`` stuck at 0              Not proved; run ``axi`` fails from a zero
                                                 start, all 12 runs pass from sign-off's
=========  ====================================  =============================================

Mutant 34 needs bank 0 to start correlation while bank 1 is full or fills
in that cycle; bank 0 correlates in its first full cycle, and one bank
fills at a time, so no input reaches it.
The proof is a miter of the sequencer and its mutant at every output, with
the inputs free but for what the rest of the block guarantees: an antenna
starts only with ``start_allowed`` and ends once, at least a cycle after
its start.
Without the second assumption it fails at step 3, and a cover of a second
antenna's output start is reached at step 8.

Mutant 103 changes ``cfo[1]`` bit 0 at bank 0's offset store, but bank 1's
output start, where the interleaver takes ``cfo``, always follows bank 1's
own store with no bank 0 store between.
The miter holds the sequencer and one fitter that keeps both the RTL's and
the mutant's ``cfo`` (nothing in the fitter reads ``cfo``), with the stored
value left free, and asserts equal values at each output start of an
antenna that is not broken.
Asserting equality in every cycle fails at step 27.

Mutant 15 differs only while the core reset is asserted, before the
writer's first gated edge, and ``fill_done`` goes only to the sequencer,
which that reset holds.
The miter compares the writer's outputs outside the core reset, which comes
from a ``clk`` register as reset_control makes it; compared during the
reset too, it fails at step 1.

.. code-block:: text

   sby -f m34.sby prove     engine_0 (abc pdr) returned PASS       DONE (PASS, rc=0), 3 s
   sby -f m103.sby prove    engine_0 (abc pdr) returned PASS       DONE (PASS, rc=0), 108 s
   sby -f m15.sby prove     engine_0 (abc pdr) returned PASS       DONE (PASS, rc=0), 0.4 s

The flow's equivalence tool, run on each mutant's synthesized netlist
against the RTL's reference with the job that tools/tools.mk writes,
reached no verdict (exit 2: m34 and m15 after about 1,390 s each in the
reset mode, m34 after 191 s in the replace mode), so it proves nothing
here, and SymbiYosys stands in.
The proofs are in tests/proofs; tests/proofs/prove.sh makes each mutated
unit from rtl/ by its patch and runs the proof.

Mutant 4 keeps every clock gate shut during the core reset.
A register with an asynchronous reset still resets on the reset's edge,
and the runs pass from an all-ones or a random start; from a zero start
the simulator sees no reset edge at time zero, so registers behind a shut
gate keep their start value, and run ``axi`` fails (``read set 0 COMB
(400): expected 00000002, got 00000000``).
No proof was run for it, and no check kills it from sign-off's start state.

Runs
----

=====================================  ======================  ======================
Run (cores 8 to 10)                    904 ps                  813.8 ps
=====================================  ======================  ======================
make bench, 12 runs                    all pass                all pass
Run ``axi``                            0.29 s, 50,478 cycles   0.16 s, 50,478 cycles
Longest run                            0.29 s (``axi``)        0.16 s (``axi``)
make unit-control                      PASS, 6 runs, 53,429    not run
                                       accesses
=====================================  ======================  ======================

The bench's build in make bench took 31.6 minutes.
``signoff run signoff/focsani.toml --only lock,design,bench`` (2.1 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 21 s
   PASS  bench        16 of 16 items passed, 123 s
   SIGNOFF PARTIAL focsani (not signed off): 3 passed; not run: coverage, mutants, ...

A thirteenth run, the first form of these checks, failed the design check
(``fail bench/runs: 13 runs (at most 12)``), which is why they joined run
``axi``.

No fault was kept as a patch under tests/faults: each was planted in a
scratch copy of the RTL or the bench and selected at run time.
Not run: coverage and sign-off's mutant draws on the new bench, so the
draws' survivors are not recounted here.
