First hand-off views and their read-back
========================================

``make views`` builds, from the final database, the GDS, the LEF abstract,
the SPEF, the netlist, an SDC view of each mode at SS and at FF, and a
Liberty view at SS and at FF timed from the SDC view of ``func``.
Each view is written in a session of its own, with one corner's libraries.
``make views-check`` then reads each view back once and fails on a
difference outside its tolerance, or on anything it cannot read.

The run rebuilt the flow from the sources at commit 3450f28 in a folder of
its own (``FLOW_DIR=build/views_work/flow``, four threads) in 2.5 minutes.
Its final DEF is the one that signoff_second signed off (SHA-256 5a4155f1),
so the sign-off report of that run (``VIEWS_SIGNOFF``) serves for the slack
comparison, and the check confirms the match from the report's input hashes.
The views and the read-back took 1.5 minutes:

.. code-block:: text

   make views-check FLOW_DIR=build/views_work/flow VIEWS_DIR=build/views_work/views CPUS=8-11 THREADS=4 \
     VIEWS_SIGNOFF=<sign-off run of signoff_second>/report.json
   ...
   views check: PASS

A fresh clone at commit be33a9a then ran the same target from an empty build
folder, flow included, in 3.4 minutes, with the same final DEF and the same
71 passes and two notes.

SDC views
---------

The timer reads the project's constraints after the tree, as sign-off does
(``SIGNOFF_MODE`` set, so the test inputs are held by case analysis), on the
SPEF view with propagated clocks, and writes them out.
A generator (flow/sdc_view.py) turns each port delay's reference pin into a
number and writes each exception under the comment of the source line it
comes from.
Each file's title line says that ``make sdc`` generated it.
A view names no file of the sign-off command and reads no environment
variable.

The reference register's clock arrival at the first try included the
driving cell on the clock port (BUFx2, about 14 ps at SS), which a view
without driving cells no longer has, so every resolved input delay was
14 ps too large.
The timer now reads the constraints without their driving cells before it
resolves them.

=====================  ================  ================  ================  ================
Figure                 func SS           func FF           shift SS          shift FF
=====================  ================  ================  ================  ================
Port checks compared   484               484               544               544
Inputs, largest        0.001 ps          0.001 ps          0.001 ps          0.001 ps
difference
Outputs, view worse    up to 27.8 ps     up to 11.2 ps     up to 27.8 ps     up to 11.4 ps
by
Allowed for outputs    41.4 ps           21.1 ps           41.4 ps           21.1 ps
Setup WNS, source and  +17.4, +17.4 ps   +251.3, +251.3    +1,760.6,         +1,857.2,
view                                     ps                +1,760.6 ps       +1,857.2 ps
Hold WNS, source and   +20.0, +20.0 ps   +8.2, +8.2 ps     +20.0, +20.0 ps   +8.2, +8.2 ps
view
=====================  ================  ================  ================  ================

Both runs are in the timer that wrote the views, on the netlist and SPEF
views.
Inputs agree to rounding.
Outputs come out worse in the view: the source counts an output's budget
from a register clock pin that shares its clock path with the launching
register, and the timer gives that shared path's early and late spread back
as reconvergence credit, which a number against the clock port cannot carry.
The check allows the spread of early and late arrival at the reference pin,
and the view is never the better of the two.
The largest loss, 27.8 ps at SS, is on the AXI outputs' hold.

Netlist and SPEF against sign-off
---------------------------------

The netlist and SPEF views with the project's constraints as sign-off reads
them (driving cells included), against the figures of signoff_second, with a
tolerance of 10 ps:

======  ======  ===========  ===========  ===========  ===========
Mode    Corner  Setup        Sign-off     Hold         Sign-off
======  ======  ===========  ===========  ===========  ===========
func    SS      +17.4 ps     +23.7 ps     +20.0 ps     +21.0 ps
func    FF      +245.4 ps    +246.9 ps    +8.2 ps      +8.6 ps
shift   SS      +1,741.8 ps  +1,739.3 ps  +20.0 ps     +21.0 ps
shift   FF      +1,847.8 ps  +1,846.3 ps  +8.2 ps      +8.6 ps
======  ======  ===========  ===========  ===========  ===========

Sign-off extracts its own parasitics with its own via resistance, and the
SPEF view is 6.3 ps worse than it on setup at SS, within the tolerance.
The SPEF lacks 50 nets, each an adder's carry output that drives nothing,
and the check confirms that every net with a load has parasitics.
The kit has one set of RC rules, so one SPEF serves both corners.

In sta, OpenROAD's timer, the same netlist and SPEF with the SDC view of
``shift`` gave +31.3 ps of hold at SS, because sta passes no edge through a
clock gate whose test enable is held at 1 and leaves those registers
untimed.
The comparison therefore runs in the timer that wrote the views, which times
them and comes within 1.0 ps of sign-off there.

Liberty views
-------------

A wrapper with the block as one cell of its Liberty view, and the same ports,
is timed in sta with the SDC view of ``func``, against the flat block
(netlist and SPEF views) in sta with the same SDC view.
The worst slack of each port group, with a tolerance of 5 ps:

=================  ==========  ===========  ===========  ===========
Group and check    SS flat     SS as cell   FF flat      FF as cell
=================  ==========  ===========  ===========  ===========
Tone inputs setup  +51.3 ps    +49.3 ps     +252.7 ps    +251.3 ps
Tone inputs hold   +77.2 ps    +76.4 ps     +29.5 ps     +29.3 ps
grid_ready setup   +134.7 ps   +134.8 ps    +304.5 ps    +304.7 ps
grid_ready hold    +67.4 ps    +67.4 ps     +34.3 ps     +34.1 ps
AXI inputs setup   +582.8 ps   +582.4 ps    +729.9 ps    +729.8 ps
AXI inputs hold    +37.5 ps    +36.9 ps     +8.8 ps      +8.6 ps
tone_ready setup   +211.9 ps   +211.6 ps    +339.8 ps    +339.5 ps
tone_ready hold    +143.9 ps   +143.8 ps    +71.5 ps     +71.6 ps
Grid outputs       +176.5 ps   +176.1 ps    +350.9 ps    +350.5 ps
setup
Grid outputs hold  +49.5 ps    +49.2 ps     +20.7 ps     +20.7 ps
AXI outputs setup  +714.3 ps   +714.0 ps    +794.6 ps    +794.5 ps
AXI outputs hold   +57.2 ps    +57.2 ps     +25.0 ps     +24.9 ps
Resets, bound      +664.6 ps   +837.5 ps    +761.2 ps    +868.3 ps
(not judged)
=================  ==========  ===========  ===========  ===========

The cell is at most 2.0 ps more pessimistic than the flat block, on the tone
inputs' setup at SS.
Its clock-to-output arcs and clock tree paths are nominal, and the SDC view's
5% derates scale them at the top (``grid_data[0]`` setup +362.7 ps without
them, +344.6 ps with them, +344.8 ps flat).
Its setup and hold arcs at the inputs already hold the block's derated
paths, and the derates leave them alone (``tone_valid`` setup +49.3 ps
either way, +51.3 ps flat).
The resets are not judged: their bound (``set_max_delay -ignore_clock_latency``)
leaves out the clock latency, which the cell's setup arc holds, so the cell
reads the bound 173 ps (SS) and 107 ps (FF) looser than the block.
The ports that ``func`` holds by case analysis (``scan_en``, ``scan_mode``,
``scan_in``) carry no arcs in these views.

The first wrapper run read the SRAM's library ahead of the view, and its
time and load units (ns, pF) then made 5 fF a 5 pF load; the view is now read
first.

The cell's clock tree paths, at a sharp edge, against the nominal arrivals
(derates off) at every flop, latch and SRAM of the flat block, with a
tolerance of 2 ps:

=====  ======  ==================  ============  ==================  ============
Clock  Corner  Flat, earliest      Cell, min     Flat, latest        Cell, max
=====  ======  ==================  ============  ==================  ============
clk    SS      188.5 ps (SRAM)     188.5 ps      268.1 ps (flop)     267.9 ps
clk    FF      110.8 ps (SRAM)     110.8 ps      165.7 ps (flop)     165.8 ps
aclk   SS      177.0 ps (latch)    177.1 ps      193.1 ps (flop)     193.1 ps
aclk   FF      109.5 ps (latch)    109.5 ps      117.8 ps (flop)     117.8 ps
=====  ======  ==================  ============  ==================  ============

LEF abstract
------------

The abstract is read against the final DEF, and a top with the block as a
macro of it is routed to every pin:

======================================  ==================================================
Item                                    Result
======================================  ==================================================
Die                                     277.56 x 138.78 um in both
Signal pins                             279 in both, each the same direction, layer and
                                        shape: 50 west (M4), 85 east (M4), 144 south (M5)
Supply pins                             VDD on six M9 straps (x = 12.5 to 262.5 um every
                                        50 um), VSS on five (x = 37.5 to 237.5 um), the
                                        same as the DEF's pins and straps
Obstructions                            every routed point of the DEF on M1 to M7, apart
                                        from 1 um around the pins, and every M8 strap
                                        lies under an obstruction of its layer
Top routed to the abstract              279 of 279 pins reached, 0 DRC violations
======================================  ==================================================

The abstract first had the writer's default growth of shapes (3.0 MB), and
the top's detailed routing kept two violations beside pins:

.. code-block:: text

   violation type: Lef58EolKeepOut   srcs: net:tone_i[14] inst:u_block   on Layer M4
   violation type: Metal Spacing     srcs: net:scan_in[15] inst:u_block  on Layer M5

Without growth the top routed clean, but the abstract was 77 MB.
It is now written without growth, with shapes kept as drawn within 1 um of the
edge and the rest of each busy layer closed (85 KB), and the top routes
clean.
M8 and M9 are open between the block's straps.

Bad inputs
----------

Each comparison was seen to fail once:

.. code-block:: text

   # the LEF with tone_i[14] moved up by 0.48 um (exit 1)
   FAIL  pin direction, layer and shape the same in both views: 278 of 279, differing: tone_i[14]
   # the first abstract, routed at the top (exit 1)
   FAIL  a top routes to 279 of 279 pins of the LEF view, 2 DRC violations
   # a sign-off report whose DEF hash is another layout's (exit 1)
   FAIL  other_layout.json is the sign-off of another layout than build/views_work/flow/final/final.def
   # the func constraints as written, paired with the shift source (exit 1)
   sdc view: FAIL, 0 source exceptions match: set_max_delay -ignore_clock_latency -from [list ...] 904.000

Not checked
-----------

The GDS is the flow's own, which sign-off's DRC and LVS read
(signoff_second), and it is not read back here.
No Liberty view of ``shift`` is made, so scan shift can be timed only flat,
from the netlist, SPEF and ``shift`` SDC views.
The Liberty views hold no power figures.
The SRAM's Liberty is typical only, so its delays in every view rest on that
view and its 10% derates.
