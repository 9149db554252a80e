Enable checks bound into the tone buffer
========================================

Survivors 111 (default draw), 103 and 112 (``--seed 3``) hold an SRAM's
``ce_in`` or the tone buffer's root clock gate open off its accesses, and
survivor 5 (``--seed 3``) keeps the core reset from opening the gates.
None of them changes a port.
The assertions beside the SRAM enables in the tone buffer see 111 and 112,
but the mutant draw reads the RTL without assertions.
``tb/enable_checks.sv`` holds the same rules as a checker that a ``bind``
places in every ``tone_buffer``, so that the bench would carry them.

What the checker holds
----------------------

Every expected value is decoded from the tone buffer's request ports alone
(write, pair read, output read), so a fault in its hit, access or busy terms
shows.
A gate's opening is seen as an edge of its gated clock, counted by a toggle.

=====================  ===========================================================
Item                   Rule
=====================  ===========================================================
SRAM ``ce_in``         High exactly in the cycle after a request names the SRAM
SRAM ``we_in``         High exactly in the cycle after a write names the SRAM
Root gate              Opens for a request in its cycle or the cycle before, or a
                       read two or three cycles before, or the test enable
Bank SRAM gate         Opens in the cycle after a request names the bank, or the
                       test enable
Capture gate           Opens two cycles after a read of its SRAM that no write
                       met, or the test enable
Test enable            High while the core reset is asserted
=====================  ===========================================================

Bench runs
----------

In a copy of the tree at 2ca39de whose ``design.json`` lists the file,
``signoff run signoff/focsani.toml --only design,bench --out
build/signoff/bench_check -j 4`` gave:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 20 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/enable_checks.sv:185 bind tone_buffer
   PASS  bench        16 of 16 items passed, 70 s

So the checks pass in all 12 runs on the RTL, but sign-off's design check
does not accept a bench that binds into the design.
``design.json`` therefore does not list the file, and ``--only
lock,design,bench`` on the tree as it stands passes (3 of 3, 14 of 14, 16 of
16; ``build/signoff/bench_main``).

The first version compared each toggle with its ``$past`` value.
In sign-off's build it failed 11 of the 12 runs (all but idle) on bank 1's
SRAM gate, the workload run at 846 ns, in a cycle with no edge on that clock.
The toggles are now compared with copies registered on ``clk``, which pass.
The cause inside the simulator was not isolated further.

Planted faults
--------------

Each fault was planted in a copy of the tree that lists the file, with the
tone buffer's own assertions taken out so that only the checker can fire.
Each copy ran ``signoff run signoff/focsani.toml --only bench``.

=====================================  ==========  ===========  ==================================================
Fault                                  Runs        First        First failure (workload run)
                                       failed      failure
=====================================  ==========  ===========  ==================================================
None (assertions taken out only)       0 of 12     n/a          n/a
SRAM b0_0 enabled in every cycle       11 of 12    845 ns       SRAM b0_0: ce_in 1 with no access requested the
(``tests/faults/sram_enable_stuck``)                            cycle before
Root gate held open (``busy`` with     12 of 12    21 ns        tone buffer root gate: open at the edge before,
``1'b1`` for ``|sram_ce``)                                      against the requests of the last three cycles
Gates not opened by the core reset     12 of 12    0 ns         tone buffer test enable low during the core reset
(``gate_open = scan_en``)
=====================================  ==========  ===========  ==================================================

The idle run passes the SRAM fault, because with no access the root gate
never opens and ``ce_in`` never loads.
Of the other runs, axi first fails at 4,911 ns, resets at 2,635 ns and
malformed at 851 ns.

Mutants
-------

Both draws ran in the same copy, with the file listed, each pinned to four
cores:
``signoff run signoff/focsani.toml --only mutants --out
build/signoff/mutants_default -j 4`` (321 s) and the same with ``--seed 3``
and ``--out build/signoff/mutants_seed3`` (342 s).

============  ==========================  ==========================
Draw          Before (release_1_2)        With the checker bound
============  ==========================  ==========================
Default       29 of 30, 19 of 20;         29 of 30, 19 of 20;
              survivors 31, 111           survivors 31, 111
``--seed 3``  28 of 30, 18 of 20;         28 of 30, 18 of 20;
              survivors 5, 15, 103, 112   survivors 5, 15, 103, 112
============  ==========================  ==========================

.. code-block:: text

   note: survivor 111 (control): rtl/tone_buffer.sv:87: u_buffer.output_hit[0] stuck at 1 in 'access[bank][index] = ...'
   note: survivor 5 (all): rtl/focsani.sv:194: gate_open stuck at 0
   note: survivor 103 (control): rtl/tone_buffer.sv:64: '|sram_ce' stuck at 1, in the logic of u_buffer.busy
   note: survivor 112 (control): rtl/tone_buffer.sv:85: 'output_read_valid & (output_read_bank == bank[0])' stuck at 1 ...

No survivor moved, because the draw leaves the bound checker out as well.
The mutant runs simulate ``mutants/mutated.v``, the design as one flat
module ``focsani`` that Yosys writes: it holds no ``tone_buffer``, no
assertion and none of the buffer's net names, only the SRAM and clock gate
instances under flat names such as ``\u_buffer.u_clock_gate.u_cell``.
A ``bind`` to a module that has no instance is dropped without a message,
so the checker is never built there: its start line ``ENABLE CHECKS on
focsani_tb.dut.u_buffer.u_enable_checks``, printed in every bench run, is
in none of the 113 mutant logs, and the runs of 111, 103, 112 and 5 print
``BENCH PASS``.
Gate-level simulation would leave the checker out in the same way, since the
netlists are flat too (not run).

So no bench that sign-off accepts can catch these four.
A bench may read only the ports, and the records give each one's reason:
an SRAM read that no output uses, a gate open in cycles when no register
changes, and gates that stay shut during a reset that clears every register
asynchronously.
Survivors 31 and 15 are outside the enables (release_1_0).
Release 2.0's mutants folders give the right reason for 103, 111 and 112:
no port shows them, and sign-off's proof and its rule for a RAM's idle pins
reach no verdict on them (release_2_0).

The project's own check
-----------------------

``make enable-check`` (in ``make ci``) builds the bench with the checker
bound, in Verilator, and runs the 12 runs of ``design.json``; each run must
pass and print the checker's start line.
On the sources it passed all 12.
In a clone with the root gate held open (``busy`` with ``1'b1`` for
``|sram_ce``, as survivor 103) and the tone buffer's own assertions left in,
it failed all 12, the workload run at 21 ns:

.. code-block:: text

   ENABLE CHECKS on focsani_tb.dut.u_buffer.u_enable_checks
   [21000] %Error: enable_checks.sv:117: Assertion failed in focsani_tb.dut.u_buffer.u_enable_checks: tone buffer root gate: open at the edge before, against the requests of the last three cycles
   enable check: FAIL in workload quarter idle mixed clipped narrow axi resets backpressure malformed phase_wrap early_commit

So on the RTL the checker sees every fault of the four survivors' kind,
while sign-off's mutant draw, on its flat netlist, cannot.

Not run
-------

Coverage and gate-level simulation were not run with the checker.
