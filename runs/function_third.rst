Third function sign-off
=======================

The release's second mutant draw (``--seed 2``) passed its bars but left
three survivors that the default draw does not have, beside 17, which is the
default draw's 17 (a clock gate's test enable, seen only in scan).

======  ==================================================================
Mutant  Change
======  ==================================================================
26      ``u_correlator.pair_im[1]`` stuck at 0 on the hold input of the
        output register (Yosys's ``$mux``, pin A, bit 1 of 40)
31      Bit 1 of ``x + y_shifted`` stuck at 1 in the CORDIC's clockwise
        step (``$add``, pin Y, bit 1 of 42)
102     The write condition of ``cfo[bank] <= saturated`` stuck at 1 for
        bit 16 of 32, so bank 1's offset bit 0 takes ``saturated[0]`` at
        every edge of the fitter's clock
======  ==================================================================

The RTL was not changed.
Every answer is stimulus in the existing ``narrow`` run, written by the case
generator, so the bench keeps its 12 runs.

What each survivor needed
-------------------------

Every pair sum in the cases was at least a few million, so bit 1 of the sum
or of the CORDIC's x moves the angle by far less than the 16-bit angle's
step, and no offset or phase changed.
The generator now adds antennas of small tones with a reference of 1
(``ZC_PHASE``, ``ZC_STEP`` and ``ZC_DELTA`` zero), so the descrambler passes
them unchanged.
Every even symbol is (8, 0) at each position, which makes each product's
eighth exact, so a pair's sums are the sums of its odd symbol (or their
conjugate) and are chosen directly.
With sums of tens, bit 1 decides the angle's low bits.
At comb 2 the offset is the angle itself (weight 4,096), so it shows on
every beat of ``grid_cfo``.

Mutant 31 needed only that.
Four comb 2 antennas with the sums (23, 54), (-82, 34), (67, -38) and
(-44, -50) each change their offset under it.
The two with a negative real sum also take the CORDIC's half-turn start,
which no case had reached before (the coverage figures below).

Mutant 26 needed more.
Pin A is the register's hold input, so the fault clears bit 1 only in the
cycles after the load in which the sums wait.
A comb 2 antenna has one pair, which the idle CORDIC takes in the first cycle
that it is valid, so the first seed 2 run still listed 26 as a survivor.
A 4 RB comb 8 antenna correlates a pair in a few cycles, against the
CORDIC's 20, so pairs 2 to 7 wait in the output register.
Two such antennas were added.
Their odd-symbol sums have imaginary parts of 2 modulo 4, so bit 1 is set in
both a pair's sum and the next pair's conjugate.
In the model each antenna's offset changes whether the fault clears pairs 1
to 7 or only 2 to 7.

Mutant 102 cannot be seen at the ports.
The interleaver reads ``cfo[1]`` only at the output start of an antenna in
bank 1, and ``saturated`` changes only when the fitter's sum register takes
a product.
The last product of bank 1's fit is its offset, so the stray writes then
rewrite the bit that the offset write left.
The sum takes no other product until the next fit, which starts with the
last angle of the next correlation pass.
The sequencer gives that pass to bank 0 only after bank 1's fit is done,
and bank 0 holds a new antenna only after its own output pass.
So bank 1's output start, which needs only that no output pass runs, comes
in the same cycle as bank 0's correlation start or before it, and always
before bank 0's first product.
Bank 1's next antenna gets its own fit before its output start.
A broken antenna in bank 1 sends zero and reads no offset, and a core reset
empties both banks.
The stray write therefore never changes a value that is read.

The narrow case
---------------

==========================  ========================  ========================
Figure                      Before                    Now
==========================  ========================  ========================
Configurations              3                         5
Antennas                    6                         12
Tones, beats                288, 144                  576, 288
Run, cycles                 3,706                     5,758
==========================  ========================  ========================

``python3 model/make_cases.py tests/cases`` changed only the four files of
``narrow``, and ``model/check_model.py`` passes, including its check that the
cases are up to date.

Mutants applied by hand
-----------------------

Each mutant was applied to a copy of the RTL in ``build/mutant_tests``, and
the bench was built from that copy with the command line of ``make bench``
and run with every run's plusargs.
The copy for 26 adds an ``else`` arm that clears ``pair_im[1]``, as pin A
does.
A first copy cleared the bit in the loaded value instead.
It failed ``narrow`` on the comb 2 antennas alone, while sign-off's mutant,
on the hold input, survived them.

=========  ===============================================  ===================
Mutant     Runs that fail (first error)                     Other runs
=========  ===============================================  ===================
26         ``narrow``: antenna 10 offset 0xF379, expected   11 pass
           0xF279, and antenna 11 0xFB11 for 0xFBCB
31         ``narrow``: antennas 6 to 9, e.g. antenna 6      11 pass
           offset 0x2F3F, expected 0x3085
102        none                                             12 pass
=========  ===============================================  ===================

Every offset that the RTL gave matched the model with the same fault.
The unchanged RTL passes all 12 runs, in 0.66 s of simulation together,
against the bench's 40 s.

The sign-off runs
-----------------

You repeat the second draw with ``taskset -c 12-14 signoff run
signoff/focsani.toml --only lock,design,bench,coverage,mutants -j 3 --out
build/signoff_mutants_seed2 --seed 2``, and the default draw with
``taskset -c 12-14 make function-check FUNCTION_THREADS=3
FUNCTION_OUT=build/signoff_function_tests``.
Both ran on commit 786e6c3, one after the other, and took 5 minutes 32
seconds (seed 2) and 5 minutes 38 seconds (default, which ended in
``function-check: PASS``).
The seed 2 run printed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 143 s
   PASS  mutants      2 of 2 items passed, 330 s
         note: survivor 17 (all): rtl/clock_gate.sv:9: u_buffer.u_capture_gate_b0_0.test_enable stuck at 0 ...
         note: survivor 102 (control): rtl/phase_fitter.sv:208: bit 1 of 'cfo[bank] <= saturated' stuck at 1 ...

=================  ===================  ===================  ===================  ==========
Check              Before               Seed 2, this run     Default, this run    Bar
=================  ===================  ===================  ===================  ==========
Line coverage      99.02 % (1,010       99.41 % (1,014       99.41 % (1,014       90 %
                   of 1,020)            of 1,020)            of 1,020)
Branch coverage    98.43 % (438         98.65 % (439         98.65 % (439         90 %
                   of 445)              of 445)              of 445)
Mutants, seed 2    27 of 30, 19 of 20   29 of 30, 19 of 20   n/a                  26 of 30,
(all, control)                                                                    14 of 20
Mutants, default   28 of 30, 19 of 20   n/a                  28 of 30, 19 of 20   26 of 30,
(all, control)                                                                    14 of 20
Survivors          17, 26, 31, 102      17, 102              17, 31, 111
                   (seed 2), 17, 31,
                   111 (default)
=================  ===================  ===================  ===================  ==========

Mutant numbers belong to their draw, so the default draw's 31 (bank 1's FULL
bit, in the sequencer) is not seed 2's 31.
The figures before are the second function sign-off's coverage and default
draw, and the release's seed 2 draw, on the same RTL and the old cases.
In the seed 2 run, mutants 26 and 31 are caught by ``test=narrow``.
The lines newly covered are the CORDIC's half-turn start
(``rtl/cordic.sv`` lines 98 to 101), with its branch.

The first seed 2 run on this work, on commit 3c154ae with the comb 2
antennas alone, caught 31 and left 26 (28 of 30).

Not run
-------

Only the RTL was simulated.
Gate-level simulation, the unit benches and the flow were not run, and
seed 3 was not drawn again.
Survivor 102 stays a survivor in the seed 2 draw, with the reason above,
and 17 with the reason that the second function sign-off gives.
