ECO EVENTS.CLIPPED
==================

The ECO adds ``EVENTS`` bit 4 ``CLIPPED`` to release 1.1's routed database
without a rebuild.
``make eco`` rebuilds release 1.1's final DEF from the frozen sources (SHA-256
``91c7ec3de70f7aa8cd9db48268621d2e551d430cdd6144a347967c27713b842a``, the
same file as release_1_1), applies ``eco/clip.patch`` to a copy of the
sources, synthesizes the copy with the flow's script, and runs
``eco/clip.tcl`` on the final database with sign-off's parasitics of it.
The figures below are from that run in the working tree at commit a2acea3,
and from ``signoff run signoff/focsani_clip.toml`` on its layout (run
clip_full, eight threads).

Synthesized difference
----------------------

The changed copy synthesizes to 43,487 cells against 43,366.
Its three new registers are ``u_csr.events[4]`` and
``u_sequencer.bank_clipped[0]`` and ``[1]``, and the fan-in cones of their
pins hold 160 gates that the start database lacks (``eco/cones.py``; 37 of
the cones' nets already exist in the start database with the same structure
behind them and are taken as they are).
No register of the frozen netlist changes its cone except
``u_csr.resp_rdata[4]``, whose input gets the ``EVENTS`` read of bit 4 as
seven gates (R29 of the plan review).
So the difference is 170 cells added and none dropped, from which the
configuration's goals were set before the ECO ran.

ECO run
-------

=========================================  ==================  ==================
Figure                                     Release 1.1         ECO (release 1.2)
=========================================  ==================  ==================
Start DEF                                  n/a                 91c7ec3d
Final DEF                                  91c7ec3d            43c51701
Cells added (sign-off's ``frozen``)        n/a                 351 (goal 520)
Cells removed                              n/a                 1 (goal 520)
Cells moved                                n/a                 0 (goal 0)
Cells resized                              n/a                 17
Nets rerouted                              n/a                 616 (goal 1,040)
Setup at SS, sign-off                      +24.0 ps            +18.0 ps
Hold at FF, sign-off                       +8.8 ps             +8.9 ps
Shift setup at SS                          +1,657.8 ps         +1,657.8 ps
DRC, judged markers                        0                   0
Utilization without fill and decaps        54.10%              54.19%
Decaps                                     139.0 pF            138.5 pF
Scan chains                                645 to 646          645 to 647
=========================================  ==================  ==================

The 351 cells are the 3 registers, 160 cone gates, 3 ties, 3 scan
multiplexers, the 7 gates of the ``EVENTS`` read, 125 buffers that keep the
new gates off start nets that two or more of them read, and 50 cells of the
repair (38 setup buffers and 12 hold buffers).
The removed cell is the read's old last gate ``_48968_`` (AO32), whose
function an AO322 with the new term now gives.
The 17 resized cells are start cells on the read paths that took a faster
threshold flavour in place.
139 decaps (0.5 pF) made room for new cells, which leaves 138.5 pF of the
139.0 pF that the specification sizes (0.4% short); sign-off counts decaps
with the fill, so they are no change to its kept items.
The three new flops hang on the nearest leaf of their clock that feeds
flops (``clknet_leaf_52__11363_`` for the register file's gate,
``clknet_leaf_12_clk`` for the sequencer) and join chains 1, 2 and 3.

Sign-off of the working tree's layout (clip_full) passed every check but
power, IR drop and the record: the power check could not find its workload,
because the patched bench's runs carry their cases folder in their names,
and the record had no row for the configuration.
The workload was renamed in a2acea3; ``--only power,ir`` then passed (9.27 mW
of standard cells at full load, IR drop 1.47%).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 223 s
   PASS  equiv        6 of 6 items passed, 427 s
   PASS  gatesim      24 of 24 items passed, 728 s
   PASS  drc          3 of 3 items passed, 1005 s
   PASS  mutants      2 of 2 items passed, 1089 s
   PASS  rtl          7 of 7 items passed, 1100 s
   PASS  goals        7 of 7 items passed, 0 s

Rounds that failed
------------------

Each round ran the ECO script on the same start database (trial builds in
build/eco/try1, not kept).

#. Comparing every register's cone between the two netlists by structure
   found 13,529 changed register pins: synthesis of the changed RTL
   restructures the flat netlist throughout and names its inferred clock
   gates anew.
   The changed register pins are now named in ``eco/changes.txt``, the new
   registers come from the netlists, and sign-off's ``equiv`` proves the
   list complete.
#. The scan stage's inverted scan enable had been rebuilt by the repair, so
   the net ``scan_en_low`` no longer existed; the new multiplexers now take
   both enables from the nearest multiplexer of the scan stage.
   Chains then did not trace, because port buffers and hold buffers sit on
   the links; the trace now passes buffers and inverters.
#. The first whole round copied the read cone of ``resp_rdata[4]``
   (433 gates) and removed every decap, since ``remove_fillers`` takes decaps
   too (34,266 cells).
   On the router's extraction setup missed by 179.1 ps on 680 endpoints,
   mostly on the read paths of every bit, whose address registers now drove
   22 loads at a 197 ps edge, and the new sequencer flops were clocked from
   a leaf that feeds clock gates, 147 ps early.
   Fixes: only fillers are removed, the read gets the OR term (R29), start
   nets read by several new gates get a buffer of their own, and a new
   flop's clock leaf must feed flops.
#. With the decaps kept, 217 new cells landed over 5 um from their place and
   two gates placed against an SRAM's halo had no pin access (DRT-0073).
   Decaps nearest such a cell are now taken out, and the places keep off the
   SRAMs and their halos.
#. Hold repair at the flow's 10 ps margin added 277 buffers across start
   paths that met hold with less than 10 ps; the ECO now repairs hold only
   where it misses (12 buffers).
#. Setup read -9.8 ps on the router's extraction and -1.8 ps by sign-off,
   on the read of bit 4: the OR after the read's last gate cost 23 ps.
   The term is now folded into an AO322 in place of that gate, and start
   cells on paths under a 10 ps margin may take a faster threshold flavour;
   the router then read +4.6 ps and sign-off +18.0 ps.

Not checked here
----------------

The floorplan check (``make check-floorplan``) judges the placed design and
stops on the routed layout's wires, so it did not run on the ECO's layout;
the chain spread and utilization above come from the ECO script and
sign-off.
The ECO's layout was not read by an independent router or extractor beyond
sign-off's.

Rechecked with the fixed cone finder
------------------------------------

The changed-cone finder of release 1.2 counted a gate of a changed pin's old
cone as dropped even where an added cone still reads it, since it left the
start database's reused nets out of what is still read.
Commit 25d412d fixed this, with the cone test in ``tests/eco``, on which the
finder of 643b5ec drops two gates (the AND and the inverter that the new XOR
still reads) and the current one drops the AND alone.

In a worktree of 643b5ec with its build folder outside the repository,
``make synth eco-synth final CPUS=12-14 THREADS=3`` rebuilt the frozen and
patched netlists (43,366 and 43,487 cells) and the routed netlist in 5
minutes 17 seconds.
Its final DEF is ``91c7ec3d``, the same file as release_1_1.
Both finders then ran with the arguments of ``eco/eco.mk`` at 643b5ec (the
frozen, patched and routed netlists, ``eco/changes.txt`` and the SS
libraries):

==========================================  ==============  ==============  ==============
Figure                                      Release 1.2     Finder of       Current finder
                                                            643b5ec
==========================================  ==============  ==============  ==============
Registers added                             3               3               3
Cone gates that the start database lacks    160             160             160
Cone nets taken from the start database     37              37              37
Register pins named changed                 none            0               0
Gates dropped                               none            0               0
Register pins whose cone differs            13,529          not printed     13,529, not
                                            (round 1)                       taken
==========================================  ==============  ==============  ==============

The two finders list the same 160 gates and the same 340 nets.
So release 1.2's figures hold.
The fault could not act here, because ``eco/changes.txt`` names no register
pin and the finder had no old cone to drop gates from.
The ECO script, which adds the seven gates of the ``EVENTS`` read and
removes ``_48968_``, was not run again.
