Release 1.0
===========

Release 1.0 is commit a7f3f66.
In a fresh clone of it, on eight threads:

#. ``make signoff`` rebuilt every stage from the RTL to the GDS, with the
   final DEF equal byte for byte to signoff_fourth's, and gave SIGNOFF PASS
   with 30 checks passed (the record check now compared against
   runs/signoff.csv: 23 of 23 figures within 2%); then ``make checks``
   passed: scan shift on all 16 chains, reset X on RTL and netlist, power
   (idle 9.3%, quarter 37.9%), clocks (means 1.0 ps apart at SS).
   It took 43.5 minutes.
#. ``signoff run signoff/focsani.toml --release`` on that build:

   .. code-block:: text

      PASS  record       23 of 23 items passed, 0 s
      SIGNOFF PASS focsani: 30 passed; not applicable: frozen, antenna, rebuilt, levels

#. ``--only drc,mutants`` with ``--seed 2`` and ``--seed 3``, each drawing
   other DRC windows and other mutants, beside the release run.
#. ``make views views-check`` in the same clone (views below).

Other draws
-----------

=====================  ==============  ===================  ===================
Figure                 Default draw    ``--seed 2``         ``--seed 3``
=====================  ==============  ===================  ===================
DRC windows, markers   79 of 392, 0    79 of 392, 0         79 of 392, 0
judged
Markers in stock       49,451          48,665               49,904
rules, not judged
Mutants, all           28 of 30        27 of 30             27 of 30
Mutants, control       19 of 20        19 of 20             19 of 20
Survivors              17, 31, 111     17, 26, 31, 102      5, 15, 30, 112
=====================  ==============  ===================  ===================

No draw found a DRC marker.
Every draw passes the mutant bars (26 of 30, 14 of 20), and the other draws
left new survivors:

============  ====================================================  ==================================================
Survivor      Mutant                                                Why the bench misses it
============  ====================================================  ==================================================
seed 2, 17    an SRAM capture gate's test enable stuck at 0         changes the SRAM clocks only in scan, which no
                                                                    port sees (the same as the default draw's 17)
seed 2, 26    bit 1 of the correlator's imaginary pair sum stuck    the bench's sums are large, so their low bits
              at 0                                                  never reach the CORDIC's output angle
seed 2, 31    bit 1 of the CORDIC's x stuck at 1                    as 26: too small against the bench's magnitudes
seed 2, 102   bank 1's offset bit 0 written in every cycle          the stray writes rewrite the bit just written
                                                                    until bank 1's output has read it
                                                                    (function_third)
seed 3, 5     the core reset's opening of the clock gates stuck     every register behind a gate resets
              off                                                   asynchronously, so the bench sees no change
seed 3, 15    the writer's fill_done pulse without its reset        the gates open during reset and the reset
                                                                    ``antenna_end`` clears it one edge later; every
                                                                    reset is longer than that
seed 3, 30    bit 5 of the correlator's rounded lane sum stuck at   as 26
              0
seed 3, 112   the output pass's SRAM hit stuck at 1                 an SRAM enabled off its accesses, as the default
                                                                    draw's 111: the assertions beside the SRAM
                                                                    enables catch it, and sign-off leaves them out
============  ====================================================  ==================================================

These reasons are from reading the RTL and the bench.
Release 2.0's mutants folders give the right reason for 111: no port shows
it, and sign-off's proof and its rule for a RAM's idle pins reach no verdict
on it (release_2_0).

After the release
-----------------

New antennas in the bench's ``narrow`` run, with pair sums of tens
(function_third, commits 3c154ae and 786e6c3; the design is unchanged),
catch seed 2's 26 and 31 and seed 3's 30:

==============  ====================  ==========================
Draw            Release 1.0           Bench of 786e6c3
==============  ====================  ==========================
Default         28 of 30, 19 of 20    28 of 30, 19 of 20
``--seed 2``    27 of 30, 19 of 20    29 of 30, 19 of 20
``--seed 3``    27 of 30, 19 of 20    28 of 30, 19 of 20
==============  ====================  ==========================

The seed 3 figure on the new bench is from ``signoff run --only
lock,design,bench,coverage,mutants --seed 3`` on commit 2b131da.
Survivors 17, 102 (seed 2), and 5, 15 and 112 (seed 3) remain, for the
reasons above.

Views
-----

``make views views-check`` in the release clone built every view (GDS,
LEF, Liberty at SS and FF, netlist, SPEF, and the SDC of ``func`` and
``shift`` at SS and FF) and read them back with the same result as
views_second: 70 items pass, two notes, and the one listed miss, the SPEF
view's setup at SS 11.0 ps under sign-off's (+24.9 against +35.9 ps).
