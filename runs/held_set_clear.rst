held_set_clear
==============

Two faults of release 4.0's RTL against the interface and the specification,
mended together and laid out once in both products (release 4.1).

A waiting start tone held no set
--------------------------------

A start tone that the ingress had taken into one of its two entries carried
its set, but counted for nothing in ``SET_STATUS.IN_USE`` until it started an
antenna.
``u_sequencer.set_busy`` was formed from the banks alone, and the register
file took a set as in use when it was committed or busy.
So while a start tone waited for a bank (after an early ``tone_last``) or for
``ENABLE``, firmware could commit the other set, read the waiting tone's set
as free, and rewrite it; the antenna then ran with the new values.

rtl/tone_ingress.sv now gives ``held_sets``: the set of each entry that is
valid and holds symbol 0, index 0.
rtl/focsani.sv ORs it with the banks' sets into ``set_busy``.
The term is combinational from the entries, so the set is in use from the
edge that takes the tone, and the bank's set takes over at the edge that
starts the antenna, with no cycle between them.
A mid-antenna tone at symbol 0, index 0 also holds its set for the cycle or
two that it waits, which a broken stream alone can cause.

Run ``early_commit`` now goes on, after its stream, with the new case
``held_set`` (100 RB, comb 8; the second antenna ends on ``tone_last`` after
500 tones; the third runs under a second configuration that differs in
``WEIGHT[7]`` alone) in three parts: the third antenna's start tone taken
with set 1 while no bank is free, taken while ``ENABLE`` is 0 after an early
``tone_last``, and taken in the cycles just after a write clears ``ENABLE``.
Each part commits the other set, reads ``SET_STATUS`` back to back until the
antenna's last beat, writes 0x00007777 to set 1's ``WEIGHT[7]`` and compares
every beat with the grid under set 1.
On release 4.0's RTL the run failed as the fault predicts:

.. code-block:: text

   ERROR (15244.2 ns, cycle 16862): SET_STATUS reads 00000006 while antenna 6's start tone waits for a bank with set 1: expected 0000000e
   ERROR (15265.8 ns, cycle 16886): write to set 1 WEIGHT[7] while antenna 6 waits for a bank (91c = 00007777): expected SLVERR, got OKAY
   ERROR (15276.7 ns, cycle 16898): EVENTS reads 00000023 after the write to set 1 WEIGHT[7] while antenna 6 waits for a bank: REJECTED is clear
   ERROR (15307.4 ns, cycle 16932): set 1 WEIGHT[7] reads 00007777 after the write while antenna 6 waits for a bank, 00000800 before
   ERROR (17574.2 ns, cycle 19440): antenna 6 (stimulus 6) beat 2, grid.hex line 4899 (0: the broken grid): expected ... got ...

On the mended RTL it passes, with the other 11 runs, in the bench's own
build, and the sign-off command's bench check passed all 12 runs in a CI
run (release_4_1).
The run now takes 39,530 cycles against 14,204 (0.2 to 0.3 s against 0.1 s).

The bench's check that ``tone_ready`` is low while the block is not enabled
or has no committed set now allows it high for two edges after an
antenna's last tone, as the interface gives for the skid.
The new second part brought that case about for the first time, and the
check then flagged the edge that took the early last tone:

.. code-block:: text

   ERROR (18601.2 ns, cycle 20576): tone_ready is high while the block is not enabled or no set is committed

An aresetn edge could repeat or mix a register write
----------------------------------------------------

The AXI front end cleared its holding flags, stage flags, readies and
response valids asynchronously on ``axi_rst_n``, and ``perform`` reads them.
``req_valid``, the request gate's enable latch and the ``req_addr`` select
have no asynchronous clear and sampled ``perform`` at the edge that an
``aresetn`` fall could reach a few tens of picoseconds before.
No timing check covers that path, and zero-delay simulation orders the reset
and the edge one way only.

The reset reach check (``make reset-reach``, scripts/reset_reach.py) reads
the RTL flattened by Yosys and fails where a register without ``aresetn``'s
asynchronous clear takes data, an enable, a select or a synchronous clear,
through logic alone, from a register that ``aresetn`` clears.
On its bad input (tests/unit/reset_reach_bad.sv) it fails, as it must.
On release 4.0's RTL it failed:

.. code-block:: text

   reset reach: 682 registers, 19 cleared by aresetn at once
     req_addr ($dff D) takes from s_axi_bvalid, s_axi_rvalid, u_axi.ar_held, u_axi.aw_held, ...
     req_valid ($dff D) takes from s_axi_bvalid, s_axi_rvalid, u_axi.ar_closed, u_axi.ar_held, ...
     u_axi.u_request_gate.u_cell.enable_latch ($dlatch D) takes from s_axi_bvalid, s_axi_rvalid, ...
     u_axi.aw_addr ($dff D) takes from s_axi_awready
   reset reach: FAIL, 14 register pins without aresetn's clear read a register with it

In rtl/axi_lite_slave.sv every register that the request path reads now
clears synchronously, on ``axi_clear`` held one ``aclk`` cycle longer by one
more register (``clear_late``).
The pins' readies and valids are copies that ``axi_rst_n`` clears at once,
so the port still closes at the ``aresetn`` fall and ``bvalid`` and
``rvalid`` stay low in reset; each copy loads what its register loads, and
no register reads a copy.
The one extra cycle makes the copies and the registers equal after release
whichever of the two synchronizers resolves first: the reset synchronizer
releases the copies on the second or third ``aclk`` edge after ``aresetn``
rises, and the registers leave their clear on the fourth or fifth.
A first form that masked the pins with ``axi_rst_n`` through AND gates was
dropped before layout: synthesis reported a path from ``scan_mode`` to
``s_axi_awready`` missing the clock by 227 ps, and no output would have
been driven from a register.

After the mend:

.. code-block:: text

   reset reach: 688 registers, 7 cleared by aresetn at once
   reset reach: PASS, no register without aresetn's clear reads one with it

The control unit bench (``make unit-control``), whose check found the readies
high in the first ``aclk`` cycles of ``aresetn`` with plain synchronous
readies, passes its 6 runs (53,447 accesses) with the copies.

Layout
------

Both outlines were laid out again from synthesis by the unchanged flow and
settings, each once (``make gds`` and ``make OUTLINE=compact gds``, 8
threads); no ECO was needed.

==================================  ====================  ====================
Figure, from the flow's logs        Base (813.8 ps)       Compact (904 ps)
==================================  ====================  ====================
Synthesis                           44,407 cells, 10,411  the same netlist
                                    registers
Placed with spares                  50,728 cells, 53.8%   50,159 cells, 69.9%
Spares                              1,078 in 49 groups    902 in 41 groups
Decaps                              139.0 pF of 139.0     95.8 pF of 95.8
Routed, before the repair           setup +24.7 ps, hold  setup +32.7 ps, hold
                                    +7.6 ps               +8.8 ps
After the repair and recovery       setup +19.0 ps, hold  setup +19.1 ps, hold
                                    +9.1 ps               +10.0 ps
==================================  ====================  ====================

The first routed base (before the SRAM gates were swapped) gave the same
sign-off slack of ``focsani_10x`` as the final one (+21.8 ps setup at SS,
+8.8 ps hold at FF) and passed every check of a whole sign-off run but the
bench's, which read the bench while it was being written.
The project's clock report then failed on it at FF:

.. code-block:: text

   FAIL  u_buffer.u_sram_b0_1.u_macro clocked -0.1 ps before its earliest input register

Sign-off's hold passed, but the plan wants each SRAM clocked ahead of the
registers that write it, so that the SRAM inputs' hold needs no buffers
(cts_sram_clock).
The routed repair now swaps the two SRAM clock gates, which the tree stage
moves to the top of the tone buffer's branch, from ICGx1 to ICGx4, legalizes
them alone and routes their nets again.
A timing of the swap on the routed layout gave ``u_sram_b0_1`` a lead of
+1.3 ps at FF before the step was written, and the final layouts give:

=============================  ====================  ====================
SRAM lead over the earliest    Base                  Compact
write register
=============================  ====================  ====================
SS                             19.6 to 43.1 ps       19.4 to 37.0 ps
FF                             1.4 to 26.0 ps        4.9 to 21.5 ps
=============================  ====================  ====================

Not checked
-----------

* The structure check reads the RTL, not the final netlist; the equivalence
  proofs tie the netlist to it.
* No gate-level simulation with delays places an ``aresetn`` edge near an
  ``aclk`` edge.
