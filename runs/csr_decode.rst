Register file decode in the free clk cycle
==========================================

At 813.8 ps the register file's read path and its write enables were single
``clk`` cycles from the AXI request registers: ``u_axi.req_addr`` through the
window and offset compares, the mapped and error checks, the read
multiplexer and the zeroing of ``resp_rdata``, and the same decode into the
enables of the configuration and weight clock gates (plan, Release 3.0,
Timing; review of release 3.0, row G3).
The register file acts only in the second ``clk`` cycle of a request's
``aclk`` cycle, so the first cycle was spent on nothing.

Change
------

rtl/csr.sv now registers the whole decode at the ``clk`` edge in the middle
of the request's ``aclk`` cycle, in 27 flops behind a clock gate of their own
whose enable is ``req_valid``, a register.
The request holds for the whole ``aclk`` cycle, so the second load, at the
edge that ends the access, repeats the first.
The acting cycle combines the registered decode with the live terms only:
the sets in use, ``EVENTS`` and the event inputs, the values read, and
``access``.
rtl/axi_lite_slave.sv is unchanged.

======================  =====  ===============================================
Register                Bits   Holds
======================  =====  ===============================================
``decode_read``         1      A read that is aligned and mapped
``decode_write``        1      A write that is aligned and mapped, with all
                               strobes and a legal ``COMB`` or ``BANDWIDTH``
``decode_set_write``    1      An aligned write to a set register, the part
                               of the busy check that needs no live state
``decode_set``          1      The set of a set-window address
``decode_number``       6      The weight number
``decode_id`` to        7      One-hot main-window selects (``COMMIT`` only
``decode_cfo``                 when bit 0 of the data is 1)
``decode_comb`` to      9      One-hot configuration register selects
``decode_delta_high``
``decode_weight``       1      A weight slot (not the reserved 0x1FC)
======================  =====  ===============================================

The read becomes an AND-OR of one-hot selects with live values, then one
AND with ``decode_read``.
A write enable becomes ``access`` and ``decode_write`` with a select and,
for a set, the live ``set_in_use`` of ``decode_set``.
The busy check stays live, so a write to a set as it becomes free is judged
in the cycle in which it takes effect, as before.
The weight number stays binary: its two three-bit predecodes are one gate
level, no deeper than the live in-use term that meets them at each of the
126 weight enables, and a one-hot form would take 10 more flops.

The decode flops have no reset.
They are read only in a cycle with ``access``, and ``req_valid`` is high in
the cycle before every such cycle, so the decode has always been loaded from
the same request.
``axi_clear`` clears ``req_valid`` at an ``aclk`` edge, after which no access
reads the decode.
A reset on the decode flops would lose the decode of a request whose first
cycle ends on the edge that releases ``rst_n``, which release 2.1 acts on.

The edges count from the ``aclk`` edge T that loads the request:

==========================================  ===================  ===================
``clk`` edge                                Release 2.1          Release 3.0
==========================================  ===================  ===================
T                                           request loaded       request loaded
T + 1 cycle                                 nothing              decode loaded
T + 2 cycles (``aclk`` edge)                write takes effect,  the same, from the
                                            response loaded,     registered decode
                                            ``EVENTS`` read as
                                            held in the cycle
                                            before this edge
T + 4 cycles                                response taken       response taken
==========================================  ===================  ===================

Results
-------

==============================================  ==========================================
Run                                             Result
==============================================  ==========================================
Bench, 12 runs, +period_ns=0.904                all pass
Bench, 12 runs, +period_ns=0.8138               all pass
Bench logs against release 2.1's csr.sv         equal line for line at both periods, but
                                                for the simulator's time lines
Control unit bench, 3 seeds x 2 alignments      PASS, 53,429 register file accesses
Four-state reset check, RTL                     PASS, 26 of 26 outputs known
Both register files side by side in a           equal outputs in every cycle, 4 million
scratch bench, random requests and resets       cycles for each of 3 seeds
Sign-off, ``--only lock,design,bench``          PARTIAL; lock 3 of 3, design 14 of 14,
                                                bench 16 of 16 passed
==============================================  ==========================================

The control unit bench (tests/unit/tb_control.sv) gained these tests, each
against values from the interface's rules:

* a last beat, or two 3 cycles apart, at every offset from -5 to 6 cycles
  of an ``EVENTS`` write of 0x01, 0x20, 0x21 or 0x10, from each state of
  ``DONE`` and ``OVERRUN`` (384 writes), and around ``EVENTS`` reads (96);
* writes to a set as ``set_busy`` frees or takes it, at offsets -3 to 3;
* last beats at offsets -1 to 2 from the edge that releases the core reset.
  The register file holds its reset up to and including that edge, so a beat
  in the cycle that ends there is lost, the first beat after it sets ``DONE``
  alone, and a second sets ``OVERRUN``.

Each new check failed on a fault planted in a scratch copy of csr.sv (a read
or write one cycle early or late, the busy check taken in the first cycle,
``OVERRUN`` without its clear term, kept through ``rst_n`` or never set, the
clear winning, the status registers leaving reset a cycle late) or of the
bench (a short sweep, a dropped beat).

The locked bench did not fail with a read of ``EVENTS`` taken one cycle
early or one cycle late, an ``EVENTS`` write acting one cycle late, or the
busy check taken in the first cycle: its logs with these faults are equal to
the clean run's, but for the offsets at which its write sweep finds the
write's cycle.
Its ``EVENTS`` rows find the write's cycle from ``CLIPPED`` and allow a
margin of 4 cycles at reads, so the unit bench's sweeps are what holds the
register file to release 2.1's cycles: run ``make unit`` whenever you change
the register file.

Two ``OVERRUN`` guards of the bench had not been seen failing: the checks
after 1 is written to ``OVERRUN`` alone and after the next overrun, at the
end of run ``clipped``.
Release 2.1's planted faults stop that run at its limit of 40 errors, or
fail earlier rows only.
A write of 0x20 that also clears ``DONE`` made the first fail, and
``OVERRUN`` held clear after such a write made the second fail:

.. code-block:: text

   ERROR (25320.1 ns, cycle 28008): EVENTS reads 00000010 after 1 to OVERRUN alone, expected 00000011
   ERROR (25397.9 ns, cycle 28094): EVENTS reads 00000011 after the next overrun, expected 00000031

If you change these rows, plant a fault that reaches them first.

Area: 27 flops (about 9.8 um2 as scan flops) and one clock gate (0.26 um2).
A synthesis of ``csr`` alone at 813.8 ps with ideal wires gave 1,577.1 um2
of cells against release 2.1's 1,604.9 um2, an estimate that leaves the
request inputs untimed.

Not run: synthesis and layout of the block, so no timing, utilization or
power figure of the change yet; equivalence; the four-state check on a
netlist.
