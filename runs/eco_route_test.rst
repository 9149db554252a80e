eco_route_test
==============

``make eco-route-test`` runs release 2.1's metal-only procedure, with its
held route, as a test on the routed database that make builds.
It works on a copy of build/flow/final/final.odb, and ``make signoff`` runs
it after the hand-off views.
The figures below come from release 3.0's final database (final DEF SHA-256
95f20017...), run on two cores with two threads:
``make eco-route-test BUILD=... CPUS=13-14 THREADS=2``, with the flow's
stages marked as up to date (``-o``).
Release 3.1's RTL is release 3.0's, so the same change applies to its
layout.

The change
----------

tests/eco/route_test.patch changes one gate's function in one register's
next state: ``fit_done <= sum_done ^ sum_cfo`` in place of ``&`` in
rtl/phase_fitter.sv.
It was chosen because its new cone is two gates whose functions every spare
group holds (an inverter and an AO32), it reads only nets that the routed
database already has (two register outputs and an existing inverter), and
``fit_done`` is a flop with a reset, so the procedure must move the data
input of the scan multiplexer in front of it rather than the flop's own
``D``.
Synthesis of the changed copy rebuilds 6,047 other register cones
differently, so eco/cones.py takes only the pin that
tests/eco/route_test_changes.txt lists, and equivalence judges the whole
netlist.

.. code-block:: text

   cones: u_fitter.fit_done$_DFF_PP0_/D changed
   cones: 2 cells to add (0 registers, 2 gates), 1 gates drop out
   metal-only: _048007_ (INVx1_ASAP7_75t_R) on spare_4_1_inverter2 (INVx1_ASAP7_75t_R), 7.0 um from the changed registers
   metal-only: _056843_ (AO32x1_ASAP7_75t_R) on spare_4_1_andor0 (AO32x1_ASAP7_75t_R), 7.1 um from the changed registers
   metal-only: scan_mux_618/B2 from _013408_ to eco_022155

Routing and results
-------------------

The change touches 7 nets: ``eco_013277`` and ``eco_022155`` (new),
``_004002_``, ``_004003_`` and ``_013087_`` (gain a load and keep their
wires, each with a branch from its nearest M2 to M4 wire), and
``spare_4_1_low`` and ``_013408_`` (lost a pin, routed anew).
The other 56,389 nets were held as special wiring.
eco/layers.py now also compares every net's shapes with the start DEF:
no other net changed, and every net that gained a pin kept each old shape.

.. code-block:: text

   final: 0 routing violations, 0 wiring faults
   layers: 56386 other nets, 0 of them changed; 7 nets routed, 3 of the 3 that gain a pin with every old shape
   layers: 7 layers changed: M1 V1 M2 V2 M3 V3 M4
   PASS  frozen       11 of 11 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  lvs          7 of 7 items passed, 232 s
   PASS  drc          3 of 3 items passed, 1470 s
           note: the deck ran on 79 of the die's 392 windows; --seed draws others
   frozen: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 7

=======================  ========  ==========================================
Step                     Time      Result
=======================  ========  ==========================================
Synthesis of the copy    11 s      44,083 cells
Changed cones            18 s      2 gates, 1 register pin
Change in spares         1 s       2 spares of group 4_1, 7 nets touched
Held wires               11 s      56,389 nets held, 1,175,728 shapes
Held route (M2 to M4)    8 s       0 antenna nets
Splice and read back     8 s       0 violations, 0 wiring faults
Held wires compared      27 s      0 other nets changed
Equivalence (RTL)        32 s      equivalent
GDS                      7 s
Sign-off                 1,473 s   drc, lvs, equiv, frozen pass
Whole test               26.6 min
=======================  ========  ==========================================

Sign-off's DRC takes 24.5 of the 26.6 minutes on two cores, one KLayout run
for each of its 79 windows.
With the flow's eight threads in ``make signoff`` the DRC should take about
a quarter of that, which was not measured.

What failed on the way
----------------------

#. The equivalence check with the hints of the flow's own synthesis (the
   netlist's origin) ended INCONCLUSIVE after 11 minutes, with 14,207
   registers left without a partner.
   With the hints of the changed copy's synthesis it proved equivalence in
   41 s, and the test uses those.
#. The layout's goals could not be judged in a partial sign-off run: the
   locked limits' goals need the bench and placement figures, so ``goals``
   ended in ERROR.
   The test runs drc, lvs, equiv and frozen only, and prints the frozen
   figures from the report.
#. The later steps first depended on the copy's DEF, a target without a
   recipe of its own, so a rerun kept a GDS made from the previous DEF.
   They now depend on the copy's database.

Seen failing
------------

With a change list that names ``u_fitter.sum_done``'s ``D``, whose cone the patch
does not change, the copy was routed without the change connected (one net
rerouted, every check before equivalence passing), and the equivalence
run ended undecided, which the test counts as a failure:

.. code-block:: text

   cones: u_fitter.sum_done$_DFF_PP0_/D same structure
   eco route test: FAIL, equivalence stopped (exit 2)

Sign-off's equiv on the same copy names the register:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 83 s
           fail registers: 1 of 10409 registers' next states differ from the synthesised netlist: u_fitter.fit_done

eco/layers.py failed on two edited copies of the DEF: one point of
``_004100_``, which the change does not touch, moved by 36 units
(``layers: FAIL, net _004100_ changed, not one of the routed nets``), and
one old M2 wire of ``_004003_`` taken out (``layers: FAIL, net _004003_
lost old shapes, though it only gains a pin``).

On release 3.1's layout
-----------------------

``make eco-route-test`` on release 3.1's final database (DEF SHA-256
a72a6fb6...), with the flow's eight threads on cores 0-7, took 10.3
minutes, 8.5 of them in sign-off's DRC, and passed with the same change,
spares and nets:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  lvs          7 of 7 items passed, 201 s
   PASS  drc          3 of 3 items passed, 508 s
   nets rerouted: 7
   layers: 7 layers changed: M1 V1 M2 V2 M3 V3 M4
   eco route test: PASS, 617 s in the steps

Not checked
-----------

* The DRC deck ran on 79 of 392 windows.
  In this run three of them (x 108.4 to 119.5 um, y 19.2 to 50.1 um, by
  their V2 shapes) held every wire of the 7 rerouted nets, but another
  layout or seed may draw other windows.
  The router's rule check of the read-back covers the whole die.
* Timing, power and the bench were not run on the copy; the change is a
  test input, not a release.
* Only a change of gates is mapped; a change that adds a register needs its
  clock gates named, as release 2.1's script did.
