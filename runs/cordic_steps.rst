CORDIC shift select prepared a cycle ahead
==========================================

In the trial layout at 813.8 ps (SS), ``u_cordic.x`` and ``u_cordic.y`` each
had 35 endpoints within 25 ps of failing, and ``u_cordic.z`` had 13. Worst
slack was +15.8 ps on ``y``, +17.3 ps on ``x`` and +15.6 ps on ``z``, and 111
SLVT cells sat on those paths. Each path started at the 5-bit iteration count.
It went through the barrel shift ``x >>> iteration`` (or the arctangent table
for ``z``), then through the add or subtract chosen by ``~y[41]``, and ended
at ``x``, ``y`` or ``z``.

Change
------

``rtl/cordic.sv`` now computes the same values with less logic before each
register:

- The count is now a one-hot step register of 19 states, with ``step[18]``
  as the rounding cycle. Each shifted bit is an AND-OR of ``x`` or ``y`` bits
  with registered selects, so the 5-bit decode and the five mux levels are
  gone. ``rotating`` and ``rounding`` each need one gate instead of a 5-bit
  compare.
- ``step_angle`` holds the arctangent of the current step. It is loaded with
  the first step's angle when a pair is taken, and with the next step's angle
  on every rotation. The ``z`` adder gets its operand directly from a
  register.
- ``clockwise`` is a register loaded with the complement of the next ``y``
  sign. The add or subtract select no longer shares ``y[41]``, which also
  drives about 150 sign-extension inputs of the shifts.

The clock gate enable is unchanged. ``step`` is reset, and ``step_angle`` and
``clockwise`` are loaded on every take, before any cycle that reads them.

Results
-------

=================================  =========  =========  ===============
Figure                             Before     After      Source
=================================  =========  =========  ===============
Registers                          134        171        synthesis
Cell area (um2)                    208.5      257.5      synthesis
SLVT cells                         251        144        synthesis
Leakage estimate (uW)              30.8       21.9       synthesis
Worst reg-to-reg slack, y (ps)     -116.2     -114.0     synthesis
=================================  =========  =========  ===============

All figures come from synthesizing ``cordic`` alone at 813.8 ps, with the
project's slow libraries, cell exclusions, register policy and clock gating.
The constraints set 27 ps of uncertainty and zero port delays. Synthesis sized
both versions to meet its own layout estimate. The slack line comes from the
synthesis report, which uses longer wires and less repair, and is only a
rough comparison. None of these figures is from placement or sign-off. The
change shows up as fewer SLVT cells and less leakage, at a cost of 49 um2.

Two smaller versions were synthesized for comparison. In the first, the
step's angle was taken from the one-hot step in the same cycle, without
``step_angle``. That gave 149 registers, 250.8 um2 and 21.5 uW, with ``z``
17 ps worse than with the register. In the second, ``clockwise`` was taken
from ``y[41]``, which gave 254.8 um2 and 25.3 uW, with ``y`` 25 ps worse.
A shift split into two one-hot stages (4 and 5 states) gave 218.2 um2 but
31.4 uW and 270 SLVT cells, the same as before the change.

Checks run
----------

- Unit benches: every bench passed. ``tb_cordic`` checked 2,621 angles against
  the model with no errors and a latency of 20 cycles.
- System bench at 0.8138 ns and at 0.904 ns: all 12 runs passed at each
  period. The first build of the bench stopped in the C++ compile with no
  message kept, and the rebuild from the same sources passed.
- Formal equivalence of the old and new modules: a miter with the kit's clock
  gate model, both clock edges, an asynchronous reset at any time and free
  ``test_enable``. The proof by k-induction at depth 8 passed. It asserts
  equal outputs on every step, plus a state relation (``step`` is one-hot at
  ``iteration``, ``x``, ``y`` and ``z`` are equal, and while busy,
  ``clockwise`` equals ``~y[41]`` and ``step_angle`` equals the table entry).
  A cover reached an angle at step 41. A planted error in the angle table made
  the proof fail.
- Random simulation of the old and new modules side by side, with valid held
  high, random gaps, data that changes while valid is held, corner values,
  random resets and ``test_enable``. Each of two seeds ran 200,000 pairs (about
  4.8 million cycles) with no output difference. A one-hot select stuck at 0
  failed at cycle 25.
- Reset from an unknown start, in the four-state simulator, on the RTL and on
  the synthesized netlist of ``cordic`` alone. Both passed. A copy without the
  reset of ``busy`` failed, as expected.
- Planted faults in ``tb_cordic``. With the step-9 select of the ``x`` shift
  stuck at 0, the bench reported 2,030 mismatches and failed at
  ``$error("FAIL")``. With step 16's angle replaced by step 17's, it reported
  179 mismatches.

Not run: the layout flow and sign-off, and the netlist reset check of the
whole design. Placed timing, utilization and leakage of the block are still
to be measured.
