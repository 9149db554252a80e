reset_sweep
===========

The bench's sweep of ``rst_n`` over an antenna's way through the block,
and the planted fault that it fails (commits b8c0e06 and 126c33f).

The fault
---------

``tests/faults/form_valid_reset_lost.patch`` takes the asynchronous clear
off ``form_valid``, the valid of the correlator's operand stage.
The register then keeps its value through ``rst_n``.
Its clock is gated while the correlator is idle, so the kept value moves
on only at the next antenna's correlation start, and its stale tag goes
down the pipeline ahead of the new antenna's groups.
When the kept tag marks a pair's last group, the correlator hands a stale
pair to the phase fitter: with the last pair's index it also ends the
correlation before the real pairs are done.

Every run of the bench lowers ``rst_n`` at moments that it picks by the
ports, and in none did it fall where the kept value reaches a port: the
operand stage holds a pair's last group for one ``clk`` cycle per pair.
The bench's simulator starts every register at 0, and the reset X check
runs no traffic after its reset, so the lost clear showed nowhere.

The sweep
---------

Run ``resets`` now reads case ``narrow`` after its own and, after its
traffic, sweeps ``rst_n`` over two pairs of ``narrow``'s 4 RB antennas
(tests/cases/README.rst gives the procedure).
For each pair it measures the span from the victim antenna's last tone to
its last beat on a clean pass, then for each offset from 0 to that span
resets the block that many cycles (plus half a cycle) after the victim's
last tone, configures it again, and sends the pair's other antenna, whose
grid the monitor compares with the model.
The checked antenna differs from the victim, since a kept pair of a
repeated antenna carries the same sums as the real one.

Results
-------

Bench built by ``make bench-build`` at commit b8c0e06, runs at 904 ps
unless noted:

===================================  =====================  =====================
Figure                               Before (f37812b)       After (b8c0e06)
===================================  =====================  =====================
Run ``resets``: cycles               21,038                 542,072
Run ``resets``: antennas started     30                     794
Run ``resets``: time                 0.26 s                 4.8 s
Resets in the sweep                  none                   104 (comb 2), 277
                                                            (comb 8)
All 12 runs with the fault           pass                   ``resets`` fails
All 12 runs, clean RTL               pass                   pass (also ``resets``
                                                            at 813.8 ps)
===================================  =====================  =====================

With the fault, the first failure is at offset 19 of the comb 2 sweep: the
checked antenna's grid carries CFO ``0x044a`` for the model's ``0x005f``,
and its first beat comes 63 cycles after its last tone for 80.
An instrumented copy of the faulty correlator (not committed) printed the
kept tag at each reset: ``rst_n`` caught ``form_valid`` high with a
pair's last group six times, at pair 1 of comb 2 and at pairs 3 to 7 of
comb 8.
The bench fails at four of them: pair 1 and pairs 5 and 6 give grids that
differ from the model, and pair 7 ends the correlation early, so the block
hangs and the watchdog stops the run.
At pairs 3 and 4 the grid equals the model's, so the fitter's result does
not show those stale pairs; that was not studied further.

The twelve runs of the bench before the change (f37812b) pass with the
fault, built the same way.

Sign-off's faults check
-----------------------

``make ci``'s function-check now runs the faults check too.
In ``.ci/run`` from a clean clone of 126c33f (empty HOME, cores 0-6, 21
minutes in all) it passed with 2 of 2 items in 168 s:
``form_valid_reset_lost`` was caught by run ``resets`` (grid mismatches in
the comb 2 and comb 8 sweeps, then the watchdog after the comb 8 sweep's
last pair end), and ``sram_enable_stuck`` by run ``workload``'s SRAM
enable assertion, as before.
The same run's function-check gave bench 16 of 16, coverage 99.5% of
lines and 98.3% of branches (as before), and mutants 30 of 30 and 20 of
20; the bench at 813.8 ps and the enable checks passed too.
An earlier ``signoff run --only faults`` on the working tree before
b8c0e06, whose sweep guard still asked for five of ``narrow``'s antennas
instead of six (a bound only; the runs are the same), also passed 2 of 2,
in 284 s.

Gate-level runs
---------------

``signoff run signoff/focsani.toml --only gatesim -j 8`` on a fresh
synthesized netlist of the same sources, with that working tree's bench: all 12 runs pass on it from
seeds 1 to 3 and from all ones; run ``resets`` takes 20 to 23 s on gates
each (246 s for the check).
The final netlist's half was not run, since no layout was built here: the
check reports that item as an error for the missing DEF.

Whole sign-off
--------------

``make signoff`` from a clean clone of 45cbd3e with an empty HOME: exit 0
in 99 minutes.
Both outlines' final DEFs equal release 4.1's (digests c8fd98a3... and
8f9f7d11...), so the layouts and the figures are release 4.1's.

===================  ============  ============  =================
Check                focsani_10x   focsani       focsani_compact
===================  ============  ============  =================
Verdict              SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS
Checks passed        30            30            30
bench                503 s         483 s         692 s
gatesim              941 s         973 s         847 s
coverage             99.5%, 98.3%  99.5%, 98.3%  99.5%, 98.3%
mutants              30/30, 20/20  30/30, 20/20  30/30, 20/20
faults               2 of 2        2 of 2        2 of 2
record               pass          pass          pass
Setup at SS          +21.8 ps      +112.0 ps     +24.9 ps
Hold at FF           +8.8 ps       +8.8 ps       +8.8 ps
===================  ============  ============  =================

N/A at each level: frozen, antenna, rebuilt, levels.
The project's checks at both layouts and both grades, the floorplan checks,
the views read-back, the LEF comparisons and the metal-only route test
passed in the same run.

Not run
-------

The four-state simulator's bench (``make bench-sim``) and the other mutant
draws (``--seed``) were not run with this bench.
