Plan review
===========

The plan was reviewed against the requirements before design work began,
by readers who had no part in it.
Each fault below was shown with a worked case, the plan was corrected, and
the last column names the test or run that covers the fix.
Rows R11 to R13 come from a second reading of the plan and the requirements.
Rows R14 to R23 come from the review of release 1.1's power recovery, which
was given only the requirements and the change (the leakage recovery, the
AXI front end's clock gates and the sign-magnitude conjugate product).
Rows R24 to R28 come from the review of the ECO ``EVENTS.CLIPPED`` against
the requirements before it was planned in detail, and row R29 from a review
that was given only the requirements and the change's RTL.
Bench runs are those of ``tb/focsani_tb.sv`` (``+test=NAME``); run
``clipped`` came with the ECO's patched bench and is in the bench itself from
release 2.0 on.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Comb 2 at full band sums 1,632 products of up to 2^31 each, 2^41.7
       against a 40-bit accumulator. Tones of I = Q = 16384 with equal
       symbols wrap the real sum negative, and the angle reads half a turn.
     - high
     - Each lane's product is rounded by 3 bits before it is accumulated,
       the accumulators saturate, and the CORDIC has two guard bits.
     - Run ``fullscale`` (comb 2 and comb 8, full band, full-scale tones)
       against the model
   * - R2
     - ``clk`` samples an ``aclk`` request twice, so a commit is applied twice
       and flips back, a write-one-to-clear bit clears an event that arrived
       in between, and a one-cycle response is gone before ``aclk`` takes it.
     - high
     - A phase flag from an ``aclk`` toggle lets the register file act only
       in the ``clk`` cycle that ends on an ``aclk`` edge, and its response
       holds until the next such edge.
     - Run ``axi`` (commit, write-one-to-clear and status reads at both
       ``clk`` phases)
   * - R3
     - A 4-RB antenna that follows a full-band one waits for the whole
       output pass, over 3,000 cycles of latency against 1,950.
     - high
     - The last tone of an antenna is held back until the other bank is free
       or has at most 1,800 beats left to send.
     - Run ``mixed`` (272, 4, 68 and 272 RB), which asserts every antenna's
       latency
   * - R4
     - In the flow a clock gate with its test enable held at 1 passes no
       edge, so the scan paths of gated registers are never timed and fail
       hold at FF.
     - high
     - The flow's constraints leave ``scan_en`` free, and only sign-off holds
       it by case analysis.
     - Sign-off hold in ``shift`` at FF, and the scan shift simulation
       through all 16 chains
   * - R5
     - The kit's SRAM model ORs each write into the old word, so a reused
       bank returns the OR of two antennas.
     - medium
     - The project's own SRAM model replaces the word, and every simulation
       uses it.
     - Every multi-antenna run, which reuses each bank at least twice
   * - R6
     - With ``rst_n`` low and ``aresetn`` high, a weight write is answered
       OKAY while the register file is in reset, and an ``aresetn`` edge
       can clear a request's address and data at different times.
     - medium
     - The front end closes while the core is in reset and answers SLVERR
       to an access caught by it. Every register that the request path into
       the register file reads clears synchronously on ``aclk``, and only
       the pins' copies of the readies and valids clear at once.
     - Run ``resets`` (each reset alone in mid-traffic, an access in the
       first cycle after each), and ``make reset-reach`` for the structure,
       which a zero-delay run cannot order against an ``aresetn`` edge
   * - R7
     - At 4 RB and comb 8 a pair ends every 3 cycles and an angle takes
       about 20, so pair 2's sums overwrite pair 1's.
     - medium
     - A pair's sums stay in the correlator's output register until the
       CORDIC takes them, and the correlator waits meanwhile.
     - Run ``narrow`` (4 RB at each comb) against the model
   * - R8
     - At SS and 100 C an SLVT gate leaks 78 nW against 12 nW in LVT, so
       idle power reaches 20% of full load at 32% SLVT.
     - medium
     - SLVT only where a path needs it, and only the sequencer, the reset
       synchronizers and the phase flag ungated.
     - Power of the three workloads on the placed and routed netlists
   * - R9
     - One feed point a bump gives about 2.7% of IR drop before the block's
       own share.
     - medium
     - Feed each rail at the M9 points under its 16 um pads, with denser M8
       and M9 straps over the SRAM row.
     - Sign-off ``ir`` with those sources
   * - R10
     - The SRAM inputs need 50 ps of hold, about five buffers on each of
       1,104 inputs.
     - low
     - The SRAM clock pins are tapped earlier than their channel registers.
     - Hold buffer count and SRAM pin slack in the clock-tree run record
   * - R11
     - Comb 8 with an offset of 0.1 turn a symbol gives a fitter sum of
       0.7 turn for symbol 7. Saturated to 16 bits it reads just under half a
       turn, and every tone of that symbol is turned 72 degrees wrong.
     - high
     - Phases and angles wrap (modulo 2^16) after rounding in the fitter,
       CORDIC and table addressing. Amplitudes, sums and ``grid_cfo`` still
       saturate.
     - Run ``phase_wrap`` against the model, and the model's own check of
       the recovered offset
   * - R12
     - ``rst_n`` falling just before an ``aclk`` edge clears the register
       file's response while live ``aclk`` registers capture it, and a
       ready gated by the raw reset can fall in mid-cycle and lose a
       response.
     - high
     - ``rst_n`` is synchronized into ``aclk`` first. The front end closes
       and answers SLVERR there, and the core reset is then asserted from a
       ``clk`` register, so no live register sees an asynchronous edge.
     - Run ``resets`` (``rst_n`` alone during AXI traffic), and sign-off
       ``crossings``
   * - R13
     - After a reset of ``rst_n`` alone in mid-antenna, or a dropped tone,
       a count of tones from the wrong start misaligns every later antenna.
     - medium
     - An antenna starts only on symbol 0, index 0, and ends on
       ``tone_last`` or the configured count, whichever comes first. A
       broken antenna is sent as a full grid with ``grid_error``.
     - Runs ``malformed`` and ``resets`` against the model; ``resets``
       also lowers ``rst_n`` at each cycle from an antenna's last tone to
       its last beat and checks the next antenna (reset_sweep)
   * - R14
     - A tone of -32768 held as a 15-bit magnitude wraps to 0, so the
       conjugate product of -32768 and 2047 gives 0 where the model gives
       -32752, and a negated zero product read as -1 shifts a rounding.
     - medium
     - The sign-magnitude trial kept 16-bit unsigned magnitudes, 28-bit
       products and a 29-bit signed sum, with each negation's +1 added in the
       sum.
     - Every tone against every entry in the simulator, and the unit vectors
       with -32768, 32767, -2048, 2047, 0 and +-1 (place_sign_magnitude); the
       change was not kept
   * - R15
     - The sign-magnitude conversion adds 130 to 240 ps in front of the
       derotator's multipliers, which hold the worst setup paths.
     - medium
     - The conversion was placed in the multiply cycle behind the operand
       registers and judged by placed timing; it cost 0.27 mW and was taken
       back.
     - Run place_sign_magnitude (placed setup and power, before and after)
   * - R16
     - A buffer that takes RVT in the leakage recovery can pass the 320 ps
       slew limit while its path keeps 20 ps of setup, and untimed nets have
       no slack to stop it.
     - medium
     - A recovery step that adds a slew, capacitance or fanout miss goes back
       whole.
     - The step's log (limit misses after the step) and sign-off
       ``electrical``
   * - R17
     - A cell of the clock network that is not a clock buffer or gate (a
       divider, a clock inverter) would take a slower flavour, moving every
       aclk leaf by about 26 ps against the 10 ps balance limit, which no
       slack shows.
     - medium
     - Cells that drive a net of the clock network keep their flavour, beside
       clock buffers, gates and lockups. The block has no clock divider: aclk
       is a port.
     - The clock report at SS and FF (``make check-clocks``) and sign-off
       ``clocks`` on the recovered layout
   * - R18
     - The recovery's 20 ps floor is the router's reading, and a wall of
       paths at 20 to 35 ps can lose more than that on sign-off's extraction
       and derates; the step does not time shift mode or recovery by name.
     - medium
     - The step times the func constraints with their uncertainty and derates
       at both corners, recovery and removal included; sign-off times both
       modes on its own extraction.
     - Sign-off ``slack`` in func and shift at SS and FF on the recovered
       layout (release_1_1)
   * - R19
     - The reset synchronizers have no logic between their flops, so the
       first step swaps them to RVT and shortens their settling time; SRAM
       paths rest on a typical-only view.
     - low
     - The synchronizer flops keep their flavour. SRAM path slack stays an
       estimate in the documents.
     - The step's list of kept cells (route_leakage); SRAM figures marked as
       estimates
   * - R20
     - Judged on full-load power alone, a change that lowers the loaded part
       raises the quarter ratio, and activity from release 1.0 does not
       annotate the new netlist.
     - medium
     - Every kept change is judged by sign-off's power check of all three
       workloads on its own routed netlist, and the quarter ratio is read
       beside the full load.
     - Runs route_leakage and release_1_1 (all three workloads)
   * - R21
     - Changes to the RTL make a new layout, so the recovery's figures from
       release 1.0's layout do not carry over, and an ECO would need patches
       and a frozen table.
     - medium
     - Release 1.1 is a rebuild from the changed RTL, not an ECO; the
       recovery runs last on the routed database of that build.
     - The specification's RTL freeze section; release_1_1 quotes the
       recovery from its own run
   * - R22
     - The AXI gates' enables come from the ports; with a minimum input delay
       of 0 a hold miss at a gate's enable could clip a gated clock.
     - low
     - Every enable term (the ports, the holding flags, ``perform``,
       ``axi_clear``) is in aclk; the ports' minimum input delay is 0 and
       hold is repaired and signed off at FF.
     - Sign-off ``slack`` hold at FF, and bench run ``axi``
   * - R23
     - The conversion logic of the sign-magnitude product adds area against
       utilization within a point of 53%.
     - low
     - The trial's area is recorded; the change was not kept.
     - Run place_sign_magnitude (+914 cells, +135 um2)
   * - R24
     - One clip bit set from both units names the wrong antenna at full load.
       When antenna n's ``DONE`` is set, about 97% of antenna n+1's tones
       have passed the descrambler, so a clean n reads clipped, the clearing
       write erases n+1's event, and n+1 reads clean.
     - high
     - One clip flag per bank: the fill side sets the flag of the bank being
       filled, the output side that of the bank being sent, and a bank's
       next fill clears it.
     - Bench run ``clipped``: the full-band antennas alternate clipped and
       clean at full rate in both orders, each read at its ``DONE``; a
       shared flag planted in a copy of the RTL fails it
   * - R25
     - The register file's clock gate opens only on an access, ``DONE``,
       ``ERROR`` or a discard, so a lone event pulse is never clocked in, and
       copying only register cones leaves a gate's old enable.
     - medium
     - The bit arrives with ``event_done``, so no gate enable changes; the
       ECO would rebuild a changed enable with the gate's name kept.
     - Sign-off ``equiv`` and ``rtl`` of the ECO's netlist (eco_clip), and
       the clearing sweep of run ``clipped``
   * - R26
     - A broken antenna's beats recompute the previous antenna's last
       operands with valid high, and the first antenna after reset has
       operands that no reset set, so a flag qualified by valid alone is set
       falsely or unknown.
     - medium
     - The derotator's flag is qualified by each lane's zero tag as well as
       its valid.
     - Run ``clipped`` (a broken antenna after a clipping one, and a broken
       one first after a reset), the reset X check on the ECO's netlist
   * - R27
     - A multiplexer in front of a plain new flop fails the scan trace, and
       two new flops on one 646-register chain break the spread of two.
     - medium
     - New flops get scan as the scan stage gives it (only the three flops
       with an asynchronous clear get a multiplexer), one to a chain at most
       one register longer than the shortest, and the ECO writes its own
       chain list.
     - Scan shift check on the ECO's netlist with its chain list (chains of
       645 to 647 registers)
   * - R28
     - A flag taken from the saturation select copies both rounding adders of
       each multiplier and loads 336 product register bits, and replacing
       the read cone of ``EVENTS`` bit 4 leaves start gates dead.
     - medium
     - The full-scale compare reads the output registers of the conjugate
       product, and the swept gate is named under the frozen exceptions.
     - The ECO's cell counts against the synthesized difference, and
       sign-off ``frozen`` and ``goals`` (eco_clip)
   * - R29
     - The read data register of ``EVENTS`` bit 4 changes too: its fan-in
       cone is the whole bit-4 slice of the read multiplexer (126 weights,
       their loaded flags, the configuration words and the request error),
       433 gates in the synthesized copy, each adding a load to a routed net.
       Copied, it left the read paths of every bit up to 179 ps short.
     - low
     - Copy no cone for it: the existing input reads 0 at ``0x010`` and a
       read there never fails, so a decode of that read with ``events[4]``
       is ORed in, folded into the input's last AND-OR gate.
     - Sign-off ``equiv`` against the synthesized copy and ``rtl`` against
       its RTL, and ``gatesim`` of the patched bench on the ECO's netlist
       (eco_clip)

Review of release 2.0
---------------------

Release 2.0 puts release 1.2's change into the sources and lays the block
out again on the same floorplan with spare cells for metal-only changes.
Rows S1 to S5 come from a review of it that was given the requirements, the
plan and the design as it landed.
Each fault was shown with a worked case, and the plan was corrected for it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Leakage recovery takes every LVT or SLVT cell that is not a clock,
       tie, fill or decap cell. A spare gate times no path, so its slack
       reads infinite and it passes every threshold. Swapping the master of
       a dont_touch spare stops the routed repair with no final database,
       and the spare flops would take a flavour that the repair never uses.
     - high
     - Every stage that changes cells (the repair after the clock tree and
       after global routing, the routed repair, leakage recovery) holds the
       ``spare_*`` cells and nets by name while it works, and leakage
       recovery skips them.
     - The full flow to the routed database with the spares in, and the
       spares' masters in its final netlist equal to those that the spare
       stage placed
   * - S2
     - The timing step fails on any unconstrained endpoint or unclocked
       register. The spare flops' clock pins are tied low, 147 of them at
       the first placement, so both modes' reports fail, and CI with them.
     - high
     - The gap check leaves out only pins of spare cells on their group's
       tie nets, prints how many, and fails on every other gap.
     - The timing step in both modes on the placed design with the spares
       (147 tied pins left out, no other gap). On a copy of it with one flop
       planted that is not a spare, its clock on a spare's tie net, it
       printed ``gaps: 147 tied pins of spare cells left out``, kept the one
       other unclocked pin (``planted_flop/CLK``) and stopped with ``FAIL:
       func: constraints leave gaps``
   * - S3
     - Spare scan flops meet the chain stitching and the scan checks.
       Stitched in, a spare's clock traces to a tie cell, an unknown domain,
       and the lockup latch is clocked by the tie net, so its chain cannot
       shift. Added after stitching, 98 scan flops more than the chains hold
       fail the floorplan check, and the chain trace the same way.
     - high
     - The spare stage runs after the chains are stitched and the
       timing-driven global placement is done. The floorplan check and the
       chain trace count spare flops apart and fail on any spare on a chain.
       (Run on the first placement with the spares, the chain trace of
       release 1.2 failed as this row says, 10,334 flops on chains against
       10,432 scan flops; its floorplan check passed, because it compared
       the counts with at least, not the names. Both now compare names.)
     - Scan shift through all 16 chains, and the floorplan check on the
       final layout with the spare count reported
   * - S4
     - The routed repair's rounds took out fill with a call that also
       removes the decaps, and refilled with fill cells alone. A new
       placement and tree can need a round (clock means more than the
       balance limit apart, or a miss after routing), which would leave
       none of the 139 pF, and nothing reported it.
     - medium
     - The rounds take out only fill cells, and the routed repair prints
       the final layout's decap count and capacitance against the sized
       139 pF.
     - The decap total of the final layout in release 2.0's record
   * - S5
     - A metal-only change on the saved database edits a spare gate that is
       dont_touch, and the database refuses its first connect or
       disconnect.
     - low
     - The metal-only procedure clears dont_touch on exactly the spares that
       it takes, and sets it again on the gates among them when it gives
       them back. The flops stay free.
     - The specification's metal-only procedure (Spare cells and metal-only
       changes), and the first metal-only change. No change has used the
       spares yet; ``make eco-test`` runs the procedure on the placed
       database, with a spare gate taken, wired and given back
       (check_spares)

Review of the change against the requirements
---------------------------------------------

One reader, given only the requirements and the change (the plan of release
2.0 and its flow scripts as they stood before the first layout), reviewed it
once. Rows P1 to P6 are its findings, each with what was done.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The placement script now ends after global placement and repair and
       writes only its database, so the checks that read the placed
       netlist and DEF (equivalence, early sign-off, floorplan check) would
       find no file, or an older one, and the 53% target could not be
       judged with the spares.
     - high
     - The spare stage writes the placed database, DEF and netlist, and
       every check of the placed design reads those; ``make ci`` runs
       through the spare stage.
     - ``make ci`` from a clean checkout: equivalence, early sign-off and
       the floorplan check on build/flow/spare/placed.*
   * - P2
     - The spare stage filed occupied spans by row height but looked them
       up by position in the row list. With rows split at the SRAMs, the
       channel groups would see every site free and land on the channel
       registers.
     - medium
     - Rows are looked up by height in both places; the stage prints how
       far detailed placement moved a spare and fails past the 8 um search.
       (The floorplan has one row a height, so the first run was not
       affected.)
     - The spare stage's log: the largest move of a spare in detailed
       placement (0.59 um)
   * - P3
     - 147 flops with their clocks tied low, behind no clock gate, and spare
       gates of any flavour could push the gated-flop share under 90% or
       the SLVT share over 32%.
     - medium
     - The figures count the spares and say so; spare gates take the
       flavour of the logic around them.
     - Sign-off's gating and SLVT figures on release 2.0's layout, in its
       record
   * - P4
     - Release 1.2's ECO (patch, script, configuration, frozen table) would
       apply a patch already in the sources and add its cells a second
       time.
     - medium
     - The ECO's patch, script, configuration and rules leave the build;
       its record stays in eco_clip and release 1.2's commit.
     - ``make signoff`` from a clean checkout
   * - P5
     - The requirements say that every cell serves the function; 1,078 spare
       cells serve none, and the final netlist holds 196 state cells that
       the RTL has not.
     - medium
     - The requirements' sentence governs the RTL, which has no spare
       logic; the spares are layout cells for later metal-only fixes, as
       the specification's plan for release 2.0 asks, and they drive
       nothing.
     - Sign-off's ``equiv`` and ``rtl`` checks on the final netlist with the
       spares
   * - P6
     - Each group's tie low drives 48 pins and the repair holds the tie nets,
       so a fanout limit under 48 would be a miss that no stage may mend.
     - low
     - Neither the kit's Liberty nor the constraints limit fanout; sign-off
       notes the same.
     - Sign-off's ``electrical`` check on release 2.0's layout

Review of release 2.1 (overrun event in metal only)
---------------------------------------------------

Release 2.1 adds ``EVENTS.OVERRUN`` in spare cells on release 2.0's routed
database.
Rows V1 to V5 come from a review of its plan that was given the
requirements, the plan and the landed design; the plan was corrected for
each, and row V5 was found while it was corrected.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Holding ``LAST_CFO`` on a broken antenna cannot be made at the flops'
       data pins: synthesis gives ``LAST_CFO`` and ``ANTENNA_COUNT`` one
       inferred clock gate on ``event_done``, so the 16 flops take the
       offset straight at ``D``. Gating that enable with ``ERROR`` stops
       ``ANTENNA_COUNT`` too, a hold multiplexer per bit needs about 32
       spares over eight groups, and a spare clock gate over the 16 flops
       moves 16 clock sinks.
     - high
     - ``LAST_CFO`` stays as it is; ``OVERRUN`` tells firmware when
       ``ERROR`` belongs to the last antenna alone, and the interface's
       read sequence skips a broken antenna's ``LAST_CFO``.
     - The patched bench's broken antenna after a good one, read by the
       interface's sequence, on the patched copy and, in sign-off's
       ``gatesim``, on the ECO's netlist (eco_overrun)
   * - V2
     - The procedure clocked a spare flop on the nearest flop whose path
       passed the named gate, which also took flops behind a second,
       inferred gate under it. Most of u_csr's flops (2,016 weight bits
       among them) are behind such gates, so ``OVERRUN`` could land on a
       weight's leaf that opens only when that weight is written.
     - high
     - The change names the flop whose clock net the spare takes
       (``u_csr.events[0]``); the procedure takes only a leaf whose path
       passes exactly the named gates, and refuses any other.
     - The procedure's test, seen failing on a flop behind a second gate
       with the old rule; ``equiv`` and the bench on the ECO's netlist
       (eco_overrun)
   * - V3
     - The procedure took the wires off every net that it changed and
       routed them again up to M7, so the clock leaf and the reset net,
       which only gain a pin, would move their M5 to M7 shapes and V4 cuts,
       and no mask above M4 could be kept.
     - high
     - ``[frozen]`` holds the layers that carry no signal (V7, M8, V8, M9)
       with the base layers; a net that only gains a pin keeps its wires,
       and the changed nets are routed with every other wire held, new
       wires on M2 to M4. The record lists each changed layer and its nets.
     - The ``frozen`` check of the ECO's configuration; eco/layers.py's
       list in eco_overrun (M1 to M4 and V1 to V3, 17 nets)
   * - V4
     - Bit 5 joined after the read multiplexer's last gate misses setup: the
       read path had about 33 ps at SS in release 2.0, one gate added there
       cost 23 ps in release 1.2, and a spare gate up to 20 um away at a
       fixed master, with the old last gate driving the detour, leaves no
       margin.
     - medium
     - The term joins with the existing qualified ``EVENTS`` read decode at
       the main-window branch's input with the largest slack in release
       2.0's sign-off timing (62.4 ps), ahead of the last gate.
     - Sign-off timing of the ECO's layout at SS in ``func``: the bit-5
       read path at +4.2 ps (eco_overrun)
   * - V5
     - An antenna that ends between firmware's ``EVENTS`` read and its
       ``LAST_CFO`` read gives the newer offset with the older flags, and a
       clearing write of every bit erases the ``OVERRUN`` that it sets.
     - medium
     - Firmware clears only the bits that it read as set and reads
       ``EVENTS`` again after ``LAST_CFO``; ``OVERRUN`` set then means the
       values may belong to either antenna.
     - The patched bench's last beat between the two reads (eco_overrun)

Review of the change against the requirements
---------------------------------------------

One reader, given only the requirements and the change (the plan of
release 2.1 as listed above, before the netlist change was written), reviewed
it once.
Rows W1 to W8 are its findings, each with what was done.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A spare clear flop whose ``SETN`` stays on a low tie holds the flop
       set, and an AO22 with both selects low passes nothing; the
       register's reset must match the other ``EVENTS`` bits' asynchronous
       one.
     - high
     - The spare stage ties ``SETN`` and ``RESETN`` high; the change moves
       ``RESETN`` to the net of ``EVENTS`` bits 1, 2 and 4 and passes the
       data on the multiplexer's B side with ``B1`` high; the RTL keeps the
       bits' asynchronous reset.
     - ``equiv`` and ``rtl``, the reset X check on the ECO's netlist, and
       sign-off's recovery and removal slack (eco_overrun)
   * - W2
     - A new ``EVENTS`` decode in series on the block's worst ``aclk`` read
       path, with no budget shown.
     - high
     - No new decode: the term takes the qualified ``EVENTS`` read decode
       that bits 2 and 4 read; the budget is release 2.0's slack at the
       join (62.4 ps) against the OA21 and its wires (58.2 ps).
     - Sign-off timing of the ECO's layout, the bit-5 read path's slack in
       eco_overrun
   * - W3
     - The read sequence leaves open what each read means, when firmware
       starts again, and what "in that cycle" is in ``clk`` cycles.
     - medium
     - The interface gives the cycle in which a write takes effect and a
       table of the two reads' meanings, with a new start when the second
       read shows ``DONE``.
     - The patched bench's rows at both ``clk`` phases of an access
       (eco_overrun)
   * - W4
     - ``u_csr.events[0]`` may sit behind its own inferred gate, so that a
       write of bit 5 alone never clocks ``OVERRUN``; a distant group
       lengthens the leaf and risks hold.
     - medium
     - The procedure checks that the leaf passes exactly the root gate,
       whose enable takes every access; group 3_1 is 8.9 um from
       ``u_csr.events[0]``.
     - The ECO's log (the leaf and its path); hold at FF on the ECO's
       layout; the bench's write of bit 5 alone (eco_overrun)
   * - W5
     - Equivalence with the copy's synthesized netlist alone does not tie
       the ECO to the RTL, and a clear term taken from a two-cycle
       ``aclk`` strobe would clear an overrun of the first cycle.
     - medium
     - The ECO's configuration runs ``rtl`` against the patched copy's RTL
       beside ``equiv``; the clear terms take the same one-cycle write
       decode that clears ``DONE``.
     - ``equiv`` and ``rtl`` of the ECO's configuration, and ``gatesim``
       of the patched bench on its netlist (eco_overrun)
   * - W6
     - The bench misses a second overrun while ``OVERRUN`` is set, a write
       of bit 5 alone, partial strobes, a last beat in the reset's release
       cycle, and a random start state.
     - medium
     - The patched bench adds the second overrun and the write of bit 5
       alone; a partial strobe is refused with SLVERR and writes nothing
       (interface); the start state is random in sign-off's gate
       simulation. A last beat in the reset's release cycle is not tested.
     - The patched bench (eco_overrun); the last beat in the release cycle
       stays open
   * - W7
     - A hand change written against release 2.0's names breaks on a base
       that differs; jumpers may need M5 to M7; a LEF comparison may pass
       on nothing.
     - medium
     - The rebuilt base's final DEF is checked against release 2.0's
       SHA-256 and every net that the change reads is checked by its
       structure; antennas are mended with jumpers in the route's layers;
       the LEF comparison judges size and pins and lists the obstructions.
     - ``make signoff`` from a clean clone; the LEF comparison in
       release_2_1
   * - W8
     - ``OVERRUN`` is off the chains, so its gates are untested by scan and
       its value in capture is unknown unless ``rst_n`` was low before the
       load.
     - low
     - The specification says what it holds in shift and capture and that
       ``rst_n`` low before the load clears it; scan capture is not
       simulated (known limit).
     - The scan shift check on the ECO's layout (release_2_1)

Review of release 3.0 (the 1.2288 GHz grade)
--------------------------------------------

Release 3.0 lays the block out again as a 1.2288 GHz grade that drops into
release 2.x's slot, and signs the one layout off at 813.8 and 904 ps.
Rows G1 to G4 come from a review of its plan that was given the
requirements, the plan and the released project; the plan was corrected for
each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The layout closed at 813.8 ps misses the quarter-load ratio at
       904 ps: paths that had 100 ps of slack and went to RVT have about
       90 ps less and stay LVT, and every pipeline flop leaks, so about
       88 uW more leakage takes quarter load past 37%.
     - high
     - The trial reports leakage at SS and the quarter-load ratio at 904 ps
       against release 2.0's leakage plus 80 uW; more slack from the RTL
       comes before more LVT cells.
     - Leakage and power at both clocks in grade_trial and grade_closure;
       sign-off's power check of the three workloads at both periods
       (release_3_0)
   * - G2
     - The added registers do not fit the fixed outline: release 2.0 placed
       53.5% of the core against the floorplan check's point of 53%, which
       leaves about 184 um2, and carry-save registers in five complex
       multipliers alone take about 223 um2.
     - high
     - The RTL changes share about 180 um2; fixes that add no flops come
       first, and carry-save registers go only where endpoints still fail.
     - Placed utilization at each step (grade_trial, grade_closure) and the
       floorplan check on the final layout (release_3_0)
   * - G3
     - Registering the read select adds a cycle that the access does not
       need: a read registered a cycle later samples ``EVENTS`` a cycle
       late and returns ``DONE`` and ``OVERRUN`` set where release 2.1
       returns them clear, and the write decode stays a single-cycle path.
     - medium
     - The whole request decode is registered at the ``clk`` edge in the
       middle of the request's ``aclk`` cycle and combined with the live
       terms in the second cycle, for reads and writes alike.
     - The control unit bench's sweeps of last beats, writes and
       ``set_busy`` around each access, which fail on a read or write a
       cycle off; the locked bench's ``EVENTS`` rows pass but do not see
       such a fault (csr_decode); sign-off timing of the register paths
       (release_3_0)
   * - G4
     - An isolation gate after a new SRAM read register sits at the start of
       a multiplier stage, adds 10 to 15 ps, needs a lane-idle net to 64 to
       128 gates, and toggles the multiplier each time a lane goes idle.
     - medium
     - Nothing sits between the read register and the multiplier; the
       register's own clock gate holds the operands.
     - No multiplier stage failed at 813.8 ps (grade_trial), so no read
       register was added; each multiplier's operand registers already
       load only on their lane's enable (specification, Power); quarter and
       idle power in release_3_0

Review of the change against the requirements
---------------------------------------------

One reader, given only the requirements and the change (the diff of the
RTL, constraints, flow, sign-off configurations and make files against
release 2.1), reviewed it once.
The reader simulated release 2.1's register file beside release 3.0's for
200,002 ``clk`` cycles of random accesses, event inputs, ``set_busy``
changes and ``rst_n`` edges, and found no difference in any output
(a forced ``phase`` in a request's first cycle made the comparison fail, so
it can fail).
Rows H1 to H8 are its findings, each with what was done.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The clock balance's take-back never runs when the bad step falls in
       the last round, so a lag past the tolerance can stay.
     - medium
     - The loop runs a further round to take the step back.
     - The routed repair's log in grade_closure
   * - H2
     - Each leakage pass took its floor from the current worst slack less
       1 ps, so two passes took 2 ps, and the floors could go below zero.
     - medium
     - The floors are taken once for both passes, the tolerance only above
       zero.
     - The routed repair's log in grade_closure
   * - H3
     - A cell that repair adds to an SRAM channel net is not a member of
       the channel's exclusive region and is legalized outside it, up to
       84 um away.
     - low
     - Not changed. The largest move of an added cell is not reported.
     - Known limit
   * - H4
     - Checking a swapped cell's load pins adds nothing to checking its
       output, and misses paths through the loads' other inputs.
     - low
     - The take-back checks every pin of the cells that a swap drives.
     - The routed repair's log in grade_closure
   * - H5
     - The early sign-off ran only at 904 ps, so a constraint that lost the
       grade's period would pass CI.
     - low
     - ``make early`` runs both configurations.
     - ``make ci``
   * - H6
     - The SDC view check pairs a source value written as a variable with
       any number, so a view with the wrong reset bound would pass.
     - low
     - Not changed.
     - Known limit
   * - H7
     - ``signoff/focsani_10x.toml`` reads its design file and layout under
       build/, so a run with another build folder reads stale files.
     - low
     - Not changed: make signoff and CI use build/.
     - Known limit
   * - H8
     - The checks' bench period and clock period were set apart, so a
       power check could time one period and simulate another.
     - low
     - The bench period is derived from the clock period.
     - ``make signoff``'s checks at both periods

Review of release 3.1 (hand-off views that read as sign-off does)
-----------------------------------------------------------------

Release 3.1 lays release 3.0 out again so that every hand-off view reads at
or above zero and within the read-back tolerance of sign-off, with release
3.0's function, outline, pins and grades.
Rows K1 to K5 come from a review of its plan that was given the
requirements, the plan and the released project; the plan was corrected for
each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The grid outputs lost about 87 ps since the first views to leakage
       recovery, not to placement: recovery swaps cells down to about
       19 ps of slack in timing that counts the reference pin's credit,
       which the views lose, so moving registers would leave recovery free
       to take the new margin back.
     - high
     - The path was read piece by piece first. Routed repair and recovery
       time every output also as the views do, from the reference
       register's early arrival, 10 ps over it for the router's
       extraction; no register moved.
     - ``grid_cfo[11]`` by piece and the three timers' budgets in
       views_cause; every view's worst path at both grades and corners in
       release_3_1
   * - K2
     - Holding every port-path register by its pin drags ``antenna_error``,
       ``antenna_cfo`` and the registers that take ``grid_ready`` to the
       east edge and lengthens the clock-gate enable paths, the class with
       the least margin at 813.8 ps.
     - high
     - No register moved and none was added: the recovery change alone
       gave the outputs their margin.
     - Sign-off at SS and 813.8 ps: the worst clock-gate enable
       (``u_buffer``'s root gate) at +15.8 ps, as in release 3.0
       (release_3_1)
   * - K3
     - Input registers held behind one buffer at their pins fail hold at
       FF by 10 to 35 ps.
     - medium
     - Inputs keep their placement and their hold margin; nothing moved.
     - Sign-off's hold at FF in ``func`` and ``shift``; input groups at FF
       in ``func``: tone +24.5 ps, ``grid_ready`` +19.6 ps, AXI4-Lite
       +11.4 ps (release_3_1)
   * - K4
     - Registers at the die edge become the tree's latest leaves and can
       leave sign-off's port-register window.
     - medium
     - The clock report lists each port register's arrival against its
       clock's mean at SS and FF and holds the farthest within three
       quarters of sign-off's window.
     - ``make check-clocks`` (seen failing with a 300 ps period) and
       sign-off's clock check (release_3_1)
   * - K5
     - An SDC view with a reference pin cannot be timed by an open timer,
       since the reference register sits behind a clock gate and in
       ``shift`` no edge passes a gate whose test enable is held.
     - medium
     - Every SDC view keeps the number form; the outputs' margin covers
       what the number form loses.
     - ``make views-check`` at both grades, corners and modes
       (release_3_1)

Review of the change against the requirements
---------------------------------------------

One reader, given only the requirements and the change (the diff against
release 3.0's sources: flow, checks, make files, the metal-only route test
and the system bench), reviewed it once.
The reader ran the SDC view test, matched the routed repair's pattern over
the final layout's written constraints, and timed the reference register on
the final database; the bench's new checks and the mutant draws were read,
not run.
Rows J1 to J7 are its findings, each with what was done.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The bench's sweep of accesses against a last beat requires the clear,
       the read and the write to change at one offset, but not at the offset
       that the interface specification gives, so a fault that delays every
       access's effect by one ``clk`` cycle passes.
     - medium
     - Not changed: found as the release run started. Each of the four
       one-cycle faults of the register file fails the sweep, since each
       moves one access; a fault that moves all three alike is a known limit.
     - Known limit (bench_checks_31)
   * - J2
     - The sweep takes an ``EVENTS`` read answered SLVERR as "the beat came
       after", and does not judge the clearing write's response.
     - low
     - Not changed.
     - Known limit
   * - J3
     - The weight check reads back only the set just written, so a write
       that also writes the other set passes when set 0 is the one hit.
     - low
     - Not changed.
     - Known limit
   * - J4
     - The routed repair times as the views do only outputs with a
       ``-max`` budget, so the 16 ``scan_out`` ports are left out without a
       warning.
     - low
     - Not changed: ``scan_out`` has no budget in ``func`` sign-off and
       about 1.8 ns of margin in ``shift``.
     - Known limit
   * - J5
     - The guard on BUILD sat in the recipe, so ``make signoff`` with
       another BUILD built the whole flow before it failed.
     - medium
     - The guard stops make before anything is built.
     - ``make signoff BUILD=/tmp/x`` stops at once
   * - J6
     - A floorplan that lost its channel regions reports zero cells moved
       out of them.
     - low
     - Not changed: flow/place.tcl creates one region for each SRAM
       channel that it finds, and nothing checks that they exist.
     - Known limit
   * - J7
     - The route test's record passed with a section missing when sign-off's
       report or a log line was absent.
     - low
     - The test fails when its record lacks any of its sections.
     - ``make eco-route-test`` seen failing without sign-off's report

Review of release 4.0 (a compact derivative at 70% utilization)
---------------------------------------------------------------

Release 4.0 adds ``focsani_compact``, the same design on a 243.54 x
121.77 um outline at 70% utilization for a smaller socket, and leaves the
base as release 3.1 built it.
Rows L1 to L5 come from a review that was given the requirements, the plan
and the released project; the plan was corrected for each except L2.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The base's 139 pF of decaps take 9,490 um2, and the compact core of
       28,096 um2 has about 4,900 um2 of free sites after the routed cells,
       which hold 57 to 74 pF. The decap stage would take every free site
       and leave the routed repair none, and at 57 pF the droop would be
       about 108 mV against the 44.1 mV budget.
     - high
     - The specification derives the derivative's decaps again against the
       same budget: the nets that stay still in the full-load window count
       45.90 pF between the rails on release 3.1's layout, 43.20 pF on
       the derivative's release 4.0 layout and 42.99 pF on its first release
       4.1 layout, and the explicit decaps make up the largest rest,
       96.01 pF. The decap stage prints the amount asked for and placed
       and the free sites left, and the routed repair prints them again. The
       budget is not eased.
     - The derivation (specification, Decoupling; compact_decap); the decap
       stage and the routed repair of release 4.1's layout: 95.97 pF placed
       of 96.1 pF asked, 0.04 pF under the count, 831 um2 of free sites left
       after both (release_4_1)
   * - L2
     - The requirements set the outline at 53% starting utilization, and a
       derivative at 70% would relax that target.
     - medium
     - No change to the target: the base keeps the specification's outline,
       utilization, pins and both grades, and is built and signed off from
       the same sources. The derivative is a second product for a smaller
       socket, and the specification says so.
     - ``make base-compare``, which holds the base's final DEF to release
       3.1's digest; sign-off of ``focsani`` and ``focsani_10x``
   * - L3
     - ``signoff/common.toml``, which every level includes, named the
       base's built files and its 150 feed points, and an included value
       cannot be overridden. A compact configuration that included it would
       judge the base's layout and feed its grid at points outside its die
       or off its straps.
     - medium
     - ``signoff/common.toml`` keeps only what both layouts share.
       ``signoff/base_layout.toml`` holds the base's files and its
       150 points, unchanged, and ``signoff/focsani_compact.toml`` its own
       files under build/compact and its 120 points (70 VDD, 50 VSS) from
       the same bump rule.
     - Sign-off of ``focsani_compact`` on its own build folder, and
       sign-off's IR check of each layout
   * - L4
     - With the base's spare settings the 31 um band takes one row of
       groups, about 814 spares (1.5%), and a cell between two groups lies
       19.6 um from the nearest, so a group moved by 0.4 um fails the
       20 um reach.
     - medium
     - The derivative's settings put two rows of spare groups in the band,
       about 16 um apart.
     - The project's spare check on the derivative; the spare stage's count
       on the chosen layout, 41 groups and 902 cells, 1.9% of the placed
       cells (compact_layout)
   * - L5
     - The plan gave the compact core as 4,510 sites, which is the die's
       width, and a core of 4,510 sites makes a die 247.86 um wide and
       30,182 um2, over the 29,656 um2 goal.
     - low
     - The core is 4,430 sites by 435 rows.
     - Sign-off's die-area goal of ``focsani_compact``

Review of the change against the requirements
---------------------------------------------

One reader, given only the requirements and the change (release 4.0 against
release 3.1), worked cases through it once.
Rows M1 to M6 are its findings, each with what was done.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - ``scripts/still_capacitance.py`` divided each net's time constant by
       1000, although R in ps/fF times C in fF is already in ps. An
       ``INVx1`` net that follows about 0.755 of the edge was counted at
       0.9998, and the count (67.07 pF) sat at its ceiling of 67.10 pF, so
       the explicit decaps (71.93 pF) were too few for the droop budget.
     - high
     - The division is gone (commit dd1ee07). Release 3.1's files now
       count 45.90 pF, and the explicit decaps rise to 93.10 pF. They did
       not fit with the 1 um halo, so the derivative's decaps are fitted
       again with a 0.5 um SRAM halo (commit 312afbd).
     - The count run again (compact_decap); the decap stage's print,
       93.1 pF of 93.1 pF placed (compact_refit_layout), and 95.8 pF of
       95.8 pF once the count on the derivative's own layout asked for more
       (release_4_0)
   * - M2
     - Both layouts' views name one cell, ``focsani``: the LEF macro, the
       GDS top cell, the Liberty cell and the netlist module. A chip
       database that holds both products cannot load them.
     - medium
     - Not fixed in this release, and the derivative's views keep the name.
       The integration notes' known limits and the README list it as open.
     - Known limit
   * - M3
     - The derivative's 70% and die goal differ from the requirements' 53%
       outline, and ``make signoff`` now stops on the derivative too.
     - medium
     - No change. The base keeps the specification's outline and is signed
       off in its own runs, as row L2 says, and ``make signoff`` is asked
       to sign off all three levels. ``make compact-signoff`` runs the
       derivative alone.
     - Sign-off of ``focsani`` and ``focsani_10x``; ``make base-compare``
   * - M4
     - The layout record gave the congestion map of an earlier layout.
     - low
     - The record now gives the map of the chosen layout and says which
       layouts the earlier drafts were drawn on.
     - ``make congestion-picture`` on the chosen layout (compact_layout)
   * - M5
     - ``make signoff`` runs both outlines' project checks on cores 8 to 14
       at once, two 7-thread jobs on 7 cores.
     - low
     - Not changed, since it slows the checks and changes no result.
     - Known limit
   * - M6
     - CI places the derivative but proves only the base's placed netlist
       equal to the RTL.
     - low
     - Not changed, to keep ``make ci`` within an hour. The equivalence
       check of ``focsani_compact`` in ``make signoff`` proves the
       derivative's final netlist.
     - Sign-off's equivalence check of ``focsani_compact``
