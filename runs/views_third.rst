SPEF views as sign-off extracts
===============================

``make gds`` rebuilt the layout from the sources at commit 6a54c21, four
threads, with a final DEF equal to release 1.0's (SHA-256 35121987).
``signoff run signoff/focsani.toml --only slack`` on it gave the same slack as
that release (45 of 45 items, setup +35.9 ps at SS, hold +8.9 ps at FF), and
its report is the reference of the read-back.
``make views views-check`` then failed as in views_second:

.. code-block:: text

   FAIL  netlist and SPEF func SS, setup: +24.9 ps, sign-off +35.9 ps
   pass  netlist and SPEF func SS, hold: +20.3 ps, sign-off +21.8 ps
   views check: FAIL, 1 failed

Cause
-----

The SPEF view was the router's own extraction of the final database.
Sign-off extracts in OpenROAD from the final DEF with the kit's rules, one
corner (model 0, the only one that the rules hold), and the via resistances
of the kit's RC settings, which the technology LEF lacks.
Both extract the same 55,956 nets, but with different models: the router's
puts 86.6 pF on them (409,557 coupling capacitors), OpenROAD's 80.3 pF
(776,303), so nearly every path is slower in the view.
Sign-off's via resistances and corner changed nothing in the router's
extraction, because the final database already holds the kit's via
resistances and the rules hold one corner.

Each extraction was timed with the project's constraints as sign-off reads
them, on the final netlist at SS, in the router's timer (as the read-back
does) and in OpenSTA, the timer that sign-off runs.
Setup of ``func`` at SS:

=================================================  ============  ===========
Parasitics                                         Router's      OpenSTA
                                                   timer
=================================================  ============  ===========
The router's extraction (the view until now)       +24.9 ps      +28.1 ps
OpenROAD, no via resistance                        +35.3 ps      +38.0 ps
OpenROAD, the kit's via resistances (sign-off's)   +34.2 ps      +35.9 ps
=================================================  ============  ===========

So the extractor accounts for 9.3 ps of the 11.0 in the router's timer.
Without the via resistances the view would read 1.1 to 2.1 ps more setup
than sign-off's parasitics give.
The last 1.7 ps is the timer's own: OpenSTA gives sign-off's +35.9 ps
exactly on sign-off's SPEF.

Fix
---

``make spef`` now extracts each corner's view in OpenROAD from the final DEF,
in a session of its own with that corner's libraries, the kit's via
resistances from its RC settings and the rules' one model, and writes
build/views/focsani_SS.spef and focsani_FF.spef.
Both equal sign-off's parasitics byte for byte below the date line, and are
the same file, because the kit has one set of rules.
The SDC and Liberty views and every read-back session now take the SPEF of
their own corner.

Netlist and SPEF views against sign-off, before and after, each in the
router's timer:

==========  =========  ============  ===========  ==========
Mode        Corner     Before        After        Sign-off
==========  =========  ============  ===========  ==========
func        SS setup   +24.9 ps      +34.2 ps     +35.9 ps
func        SS hold    +20.3 ps      +21.8 ps     +21.8 ps
func        FF setup   +244.7 ps     +245.6 ps    +248.5 ps
func        FF hold    +8.4 ps       +8.9 ps      +8.9 ps
shift       SS setup   +1,694.8 ps   +1,694.7 ps  +1,694.2 ps
shift       SS hold    +20.3 ps      +21.8 ps     +21.8 ps
shift       FF setup   +1,820.1 ps   +1,819.8 ps  +1,819.7 ps
shift       FF hold    +8.4 ps       +8.9 ps      +8.9 ps
==========  =========  ============  ===========  ==========

Every item is now within 2.9 ps of sign-off, against the 10 ps tolerance,
and the read-back passed.
The SDC and Liberty views follow the new parasitics, and their read-back
still passes: the SDC views' outputs are up to 34.6 ps (SS) and 19.2 ps (FF)
worse than the project's constraints, the Liberty views within 4.5 ps of the
flat block, and clock insertion within 0.1 ps (``clk`` at SS now 188.3 to
269.7 ps).

Liberty views of shift
----------------------

``make liberty`` now also writes build/views/focsani_shift_SS.lib and
focsani_shift_FF.lib, each in a session of its own with one corner's
libraries and SPEF, from the SDC view of ``shift`` (``scan_mode`` and
``scan_en`` held at 1, no driving cells).
They carry setup and hold arcs on ``scan_in`` and clock-to-output arcs on
``scan_out``, which the views of ``func`` leave out.
``make views-check`` times each as one cell in a wrapper with the shift SDC
view, against the flat block (netlist and SPEF views) with the same SDC view,
and requires the scan inputs and outputs to be timed on both sides.

The first try timed the flat block in sta, as for ``func``, and failed 24
items: sta passes no clock edge through a clock gate whose test enable is
held at 1, so the gated registers were untimed in ``shift`` (every ``clk``
output untimed, insertion 224.1 to 235.4 ps at SS against 188.3 to 269.6 ps
in the view).
The view's own side read the same in sta as in the timer that wrote it, so
both sides of the shift check now run in that timer, which times through the
gates as sign-off does (its flat ``shift`` slack is within 0.5 ps of
sign-off's).

==========================  ======================  ======================
Port group (``shift``)      SS, flat and cell       FF, flat and cell
==========================  ======================  ======================
Scan inputs, setup          +2,705.6, +2,705.6 ps   +2,845.7, +2,845.7 ps
Scan inputs, hold           +15.3, +15.3 ps         +4.9, +4.9 ps
Scan outputs, setup         +2,586.2, +2,585.7 ps   +2,784.3, +2,783.8 ps
Scan outputs, hold          +92.5, +92.5 ps         +40.2, +40.1 ps
Every group                 within 0.5 ps           within 0.5 ps
``clk`` insertion           188.3 to 269.6 ps       110.8 to 167.9 ps
==========================  ======================  ======================

The check was run once on a bad input, in a copy of the views folder: the
FF view of ``shift`` in place of the SS one failed 20 items (scan inputs'
hold +89.3 ps as a cell against +15.3 flat, scan outputs' hold -64.0 against
+92.5, insertion 110.8 ps against 188.3), and the SS view of ``func`` in its
place failed 7, among them the scan ports, untimed as a cell.

.. code-block:: text

   FAIL  Liberty shift SS, scan inputs hold: flat +15.3 ps, as a cell +89.3 ps
   FAIL  Liberty shift SS, scan outputs hold: flat +92.5 ps, as a cell -64.0 ps
   FAIL  Liberty shift SS, clk insertion min: flat 188.3 ps, in the cell +110.8 ps
   views check: FAIL, 20 failed

Sign-off with the read-back
---------------------------

``make signoff`` now runs ``make views-check`` after the sign-off run and the
project's checks, against that run's report, and fails when it fails.
It was run once on the bad input above (with ``SIGNOFF_ARGS="--only slack"``
and an output folder of its own): the slack check and the project's checks
passed, the read-back failed 20 items, and make stopped with an error
(23 minutes on four cores, most of it in the project's checks).
A whole sign-off run of the same layout, without ``--only`` and with nothing
pending, gave SIGNOFF PASS (30 checks passed, 4 not applicable), with the
same slack as above.

Last run
--------

From an empty views folder, ``make views views-check CPUS=11-14 THREADS=4
VIEWS_JOBS=4`` built every view and passed all 111 items, with four notes on
the reset bounds (two in each mode), in 2.4 minutes:

.. code-block:: text

   pass  netlist and SPEF func SS, setup: +34.2 ps, sign-off +35.9 ps
   pass  Liberty shift SS, scan inputs hold: flat +15.3 ps, as a cell +15.3 ps
   pass  Liberty shift FF, scan outputs setup: flat +2784.3 ps, as a cell +2783.8 ps
   views check: PASS

Not checked
-----------

* No TT view is shipped, so none was read back.
* The read-back loads the kit's sequential libraries, and sign-off a copy
  whose clock gate arcs hold in shift as well; the figures above match
  without it.
* The 1.7 ps (SS) and 2.9 ps (FF) of setup between the router's timer and
  sign-off were not traced path by path.
* The shift views were not read in sta against a flat block in sta, for the
  reason above, and not against sign-off's ``shift`` slack as a cell.
