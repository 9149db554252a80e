Second function sign-off
========================

The mutants report of the whole sign-off on commit 1bd4b02 left survivor 111,
SRAM b0_0's chip enable stuck high (``output_hit[0]`` stuck at 1 in the
``access`` term of the tone buffer).
Nothing checked the storage map rule that an SRAM is enabled only for an
access, so the fault showed nowhere.
The specification's storage map now says what an access is, and the tone
buffer has two assertions per SRAM beside the enables:

* ``ce_in`` is high exactly in the cycle after a request names the SRAM.
* While it is high, ``we_in``, the address and the write data are those of
  the one word that was requested.

Both take the expected pins from the tone buffer's request ports (write,
pair read, output read), not from its hit and access terms.
They are the only RTL change since the freeze.
Synthesis drops them, and the design that it elaborates from the new RTL is
byte for byte the one from the frozen RTL (checked by elaboration alone,
with no synthesis run).

The run
-------

You repeat it with ``taskset -c 12-14 make function-check FUNCTION_THREADS=4
FUNCTION_OUT=build/signoff_function_unit``, which is the function check of
``make ci`` with its own output folder.
It ran on commit 8817aa3 and took 7 minutes 23 seconds on 3 cores:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 38 s
   PASS  bench        16 of 16 items passed, 182 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  mutants      2 of 2 items passed, 440 s
   function-check: PASS

=================  ==========================  ==========================  ==========
Check              First run                   This run                    Bar
=================  ==========================  ==========================  ==========
Bench              12 runs pass, 0.59 s        12 runs pass, 0.83 s        12 runs,
                   of simulation               of simulation               40 s
Line coverage      99.02 % (1,010 of 1,020)    99.02 % (1,010 of 1,020)    90 %
Branch coverage    98.43 % (438 of 445)        98.43 % (438 of 445)        90 %
Mutants, all       28 of 30 caught (93.3 %)    28 of 30 caught (93.3 %)    26 of 30
Mutants, control   19 of 20 caught (95 %)      19 of 20 caught (95 %)      14 of 20
=================  ==========================  ==========================  ==========

The simulation time varies with the machine's load.
Timed three times each on one core, the workload run takes 0.16 s with the
assertions and 0.15 to 0.17 s in a bench built without them (from the RTL
before the freeze).
The draw did not move, and 5 mutants were again proved equivalent and 2 set
aside by rule.

Survivors
---------

The same three mutants survive.

======  ===========================================  ==================================================
Mutant  Change                                       Why it survives
======  ===========================================  ==================================================
17      Test enable of bank 1's SRAM clock gate      No port shows it. The pin is high only during the
        stuck at 0                                   core reset (or with ``scan_en``). Bank 1's SRAMs
                                                     then miss edges that come with ``ce_in`` low,
                                                     which only make ``rd_out`` unknown.
31      Bank 1's FULL bit cleared when bank 0        No input reaches it. Bank 0 would have to start
        starts correlation                           correlation while bank 1 is FULL or fills in that
                                                     cycle, but bank 0 then holds the older antenna,
                                                     which starts correlation in its first FULL cycle.
111     Output read hit of SRAM b0_0 stuck at 1      No port shows it, and the sign-off's mutant runs
        (``ce_in`` always high)                      leave out the assertion that does. The SRAM reads
                                                     in every idle cycle, which costs power alone.
======  ===========================================  ==================================================

The sign-off draws and simulates mutants in the RTL as Yosys reads it,
without assertions (the function section of ``signoff help``), and
``mutants/mutated.v`` of this run holds no assertion.
So the new check cannot catch 111 there, and the run's 111 log ends in
``BENCH PASS``.
It does catch it in the project's own simulations of the RTL, as follows.
No bench can catch it at the ports, since an SRAM read that nothing uses
changes no output.
Release 2.0's mutants folders give the right reason for 111: no port shows
it, and sign-off's proof and its rule for a RAM's idle pins reach no verdict
on it (release_2_0).

The assertion on a bad input
----------------------------

Survivor 111 was applied by hand to a copy of the RTL in
``build/unit_mutant/rtl``, with the ``access`` term of SRAM b0_0 ORed with
1, and the bench was built as ``make bench`` builds it.
The first assertion fired in 11 of the 12 runs:

.. code-block:: text

   [845000] %Error: tone_buffer.sv:147: Assertion failed in focsani_tb.dut.u_buffer.g_sram_check[0].g_index[0]:
            SRAM b0_0: ce_in 1, against the requests of the cycle before

=============  ==============================================  ===========
Run            First failure                                   Exit code
=============  ==============================================  ===========
workload       845 ns                                          1
quarter        845 ns                                          1
idle           none (no access, so the clock gate stays shut)  0
mixed          845 ns                                          1
fullscale      845 ns                                          1
narrow         845 ns                                          1
axi            4,911 ns                                        1
resets         2,635 ns                                        1
backpressure   845 ns                                          1
malformed      851 ns                                          1
phase_wrap     845 ns                                          1
early_commit   845 ns                                          1
=============  ==============================================  ===========

With the same copy, ``make unit-smoke`` failed on 10 of its 11 cases (all but
idle).
In a second copy, one address bit was inverted on the pair read path
(``pair_read_address[0] ^ 1``), and the storage unit bench stopped on the
second assertion at 47,605 ns:
``SRAM b0_0: address 1, write enable 0, not the one word requested the cycle
before``.
The unchanged RTL passes all 12 bench runs (``make bench`` in a folder of its
own) and every unit bench, and the four-state reset check of the RTL
(``scripts/reset_x_tb.sv`` in the simulator) still passes with the
assertions in.

Unit benches
------------

``make unit`` builds and runs every bench in ``tests/unit`` under
``build/unit``, with Verilator at ``-j 4``, and prints one line a bench.
``make ci`` runs it after the tool check.
From an empty ``build/unit`` it took 63 seconds:

.. code-block:: text

   tb_conjugate_multiply  PASS  conjugate_multiply: 23316 checked, 0 errors
   tb_zc_descrambler      PASS  zc_generator and descrambler: 7294 and 7294 checked, 0 errors
   tb_cordic              PASS  cordic: 2621 checked, 0 errors, 20 cycles from take to angle_valid
   tb_phase_fitter        PASS  phase_fitter: 60 fits checked, 0 errors, fit_done 67 cycles after the last angle at comb 8
   tb_derotator           PASS  derotator: 2048 beats checked, 0 errors, latency 3, load_done 9 cycles after load
   tb_control             PASS  6 runs, 40403 register file accesses checked
   tb_storage             PASS  33 cases: 5468 stored words and 147 pair sums checked
   tb_tone_ingress        PASS  113883 tones, 395 antennas (192 broken), 15168 discards
   focsani_smoke_tb       PASS  11 cases, 27864 beats equal to the model
   unit: PASS, every bench passed

The control bench applies each reset alone in every cycle of an access, and
both resets together at their minimum lengths from a random start state, for
seeds 1 to 3 at both clock alignments.
The storage bench takes its cases from ``make_correlator_cases.py`` (seed 1),
and the smoke bench runs every folder of ``tests/cases``.
A bench that fails, or does not build or run, prints FAIL and fails the
target. This was seen with ``verilator`` replaced by a command that fails,
where all nine lines read FAIL and the target exited with an error.
No bench is a listed miss.

The tone ingress bench had failed since the freeze.
Its port model sized an antenna by the set committed at ``antenna_start``,
while the specification, and the RTL since the freeze, give an antenna the
set committed when its first tone is taken.
A start tone that waited in the input buffer across a commit was then
expected with the other set's size, and the bench stopped at tone 6,959 with
seed 1 (80,970 in an unseeded run, the figure that its commit message
gives).
The model now takes the set with the tone and checks ``start_set``.
It passes on seeds 1 to 5, and with seed 1 one antenna starts after such a
commit.

Not run
-------

This run checked the function on RTL only.
Gate-level simulation, synthesis and the layout checks were not run, and the
flow was not rebuilt.
The mutants that the assertions cover are still judged by the sign-off
without them.
