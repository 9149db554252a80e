check_scan_capture
==================

``make check-scan-capture`` loads random state into every flop of the 16
chains of a netlist (``CHECK_NETLIST``, the final netlist by default), applies
one capture cycle with random functional inputs, shifts the result out and
compares every flop with the RTL stepped one cycle from the same state.
The expected values come from the RTL alone.
``make checks`` runs it after the scan shift check, so ``make signoff`` runs
it too.

Clocks and modes
----------------

The specification gives ``shift`` as one 200 MHz waveform on both clock
ports, with ``scan_mode`` and ``scan_en`` at 1, and the block has no other
scan clock.
The check keeps that waveform for capture.
``scan_en`` falls while the clocks are low, the functional inputs take random
values, and one 5 ns pulse reaches ``clk`` and ``aclk`` together, as in a
``clk`` cycle that ends on an ``aclk`` edge.
The RTL copies get that one edge on both clock ports and no shift edges.
Both reset ports stay high.
``scan_mode`` holds the core and AXI resets inactive inside the block, but
``aresetn`` still reaches the clear of the AXI reset synchronizer directly.
In capture every clock gate follows its enable, because its test enable is
``scan_en``, so a gate that holds a flop or passes a wrong edge shows as a
wrong flop.

State in the netlist and the RTL
--------------------------------

scripts/scan_capture.py walks each chain from ``scan_out`` back to
``scan_in`` through buffers, inverters, lockup latches and the scan
multiplexers.
For every flop it keeps the position and the inversions from ``scan_in`` to
the value that ``D`` loads and from that value to ``scan_out``, and the clock
port that its clock pin reaches.
Synthesis keeps every register under its RTL name and polarity, so a flop
named ``u_derotator.g_lane[1].u_multiply.imag_cosine[11]$_DFFE_PP_`` holds
bit 11 of that register, counted from its least significant bit.
Earlier indices in the last part of a name select an element of an unpacked
array.
The script writes bench tasks that read each of these 311 registers from an
RTL copy, set the bits that flops hold and write the register back by
hierarchical name, and that read the bits back after the capture edge.
The bench fails if a register is narrower than a bit that a flop names, and
the simulator fails if a name reaches no register.

Everything that the chains cannot load is set alike in the netlist and the
RTL:

=========================  =========  ===============================================
Element                    Count      Treatment
=========================  =========  ===============================================
Chain flops                10,399     Loaded and shifted out, 10,236 on ``clk`` and
                                      163 on ``aclk``
Reset synchronizer flops   6          Left at 1 by the reset ports through the load,
                                      set to 1 in the RTL, read from the netlist's
                                      cell after capture and compared (``aclk``)
SRAMs                      8          Same random words and read data written into
                                      the netlist's and the RTL's models after the
                                      load; every word and the read data compared
                                      after capture
Functional outputs         126 bits   Compared before and after the capture edge
Spare flops                147        Clock pins tied low, outputs open; counted,
                                      not compared
Lockup latches             4          On the chain path only
=========================  =========  ===============================================

Values that the RTL leaves open
-------------------------------

The first run, in the two-state simulator, failed on 27 flop values, all of
``u_fitter.angle_operand``, in two of 32 patterns (numbered from 0 in that
version of the bench):

.. code-block:: text

   FAIL  pattern 11: u_fitter.angle_operand[4] (chain 15, flop 561,  clk) is 1, the RTL gives 0
   scan capture: wrong 27 on clk, 0 on aclk, 0 off the chains, 0 SRAM states, 0 output bits, 0 from state that no flop holds

In both patterns the loaded state had ``issue_valid`` at 1 and
``issue_angle`` at 0, so the RTL read ``angles[0]`` of ``angles[7:1]``.
That value is unknown in the RTL, a two-state simulator turns it into 0, and
synthesis may build any value there.
In operation ``issue_angle`` starts at 1 on every fit and returns to 1 after
the last angle, so the fitter never reads ``angles[0]``.
The check now runs in the four-state simulator, and a value that the RTL
leaves unknown is counted as open and not compared.
It also runs in about 30 s, where the two-state build of the netlist and the
RTL took 8.5 minutes.

Of the 311 registers, 14 have 175 bits that no flop holds, because synthesis
removed them (for example 80 of the 256 bits of ``u_fitter.phases`` and 33 of
the 50 bits of each ``u_descrambler.stage_tone`` element).
Two RTL copies give them different random values, and a flop whose value
differs between the copies is counted as open too.
No flop differed in this way on release 3.0's netlist.
An SRAM whose clock pulses while its ``ce_in`` is low gives unknown read data
in the model, so those read data are open as well.

Result
------

Release 3.0's final netlist and chain list, 32 patterns with seed 1, on two
cores:

.. code-block:: text

   scan capture: 10405 flops a pattern, 10236 on clk and 169 on aclk, 6 of them off the chains and read from their cells
   scan capture: 327520 values compared on clk and 5408 on aclk, 0 wrong on clk and 0 on aclk
   scan capture: 32 values on clk and 0 on aclk left open by the RTL, in 16 registers (listed in the log)
   scan capture: 65680 SRAM words and read data compared, 0 wrong, 112 left open; 0 output bits wrong, 0 left open
   scan capture: PASS

Each pattern changed 677 to 1,494 chain flops in capture.
On release 3.1's final netlist (the layout of views_fix) the same run gives
the same counts and PASS, in 50 s on two cores.
Seeds 2 and 3 with 64 patterns each also passed, with 48 open values each.

The check was seen failing on two copies of the netlist, each with one
planted fault in the clock gate of seven ``u_cordic.x`` flops
(``clockgate$_540``):

=============================  ==============  ==============  ============
Netlist                        Wrong on clk    Open            Verdict
=============================  ==============  ==============  ============
Release 3.0, final             0               32              PASS
Gate held closed (``ENA`` 0)   25              32              FAIL
Gate open in capture (``SE``   2               32              FAIL
from ``scan_mode``)
=============================  ==============  ==============  ============

.. code-block:: text

   FAIL  pattern 6: u_cordic.x[5] (chain 2, flop 278, clk) is 0, the RTL gives 1
   scan capture: FAIL, 25 differences

It also fails when a flop's name maps to no register, when a name reaches no
RTL register, when the chain list or the netlist is missing, and when the
simulation runs out of its time (each seen once).

What is not checked
-------------------

* Capture with ``clk`` alone or ``aclk`` alone, or with a reset asserted.
* Timing: the simulation has no delays, and capture at speed is not tried.
* RTL registers that no flop names at all; the check counts only the missing
  bits of registers that flops name. Such registers start unknown in both RTL
  copies.
* The spare flops, and the patterns' fault coverage, which random patterns do
  not measure.
