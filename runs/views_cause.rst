views_cause
===========

Why release 3.0's SDC views read the grid outputs below zero at 813.8 ps,
read on release 3.0's final layout before anything was changed.
Sign-off's numbers come from its own timing session of the focsani_10x and
focsani runs (the session's scripts loaded again with ``report_checks
-format full_clock_expanded``); the view's from the netlist, SPEF and SDC
views in the same timer; the flow's from the routed repair's session
(``flow/eco.tcl``'s libraries and constraints, both corners loaded) on the
final database.

Worst path of each port group at SS
-----------------------------------

===============  ============  ============  ============  ============
Group            Sign-off at   View at       Sign-off at   View at
                 813.8 ps      813.8 ps      904 ps        904 ps
===============  ============  ============  ============  ============
Grid outputs     +40.6 ps      -0.9 ps       +130.8 ps     +89.3 ps
``tone_ready``   +124.4 ps     +83.0 ps      +214.6 ps     +173.2 ps
AXI outputs      +494.1 ps     +457.2 ps     +674.5 ps     +637.6 ps
Tone inputs      +26.0 ps      +24.2 ps      +116.2 ps     +114.4 ps
``grid_ready``   +30.0 ps      +28.2 ps      +120.2 ps     +118.4 ps
AXI inputs       +384.3 ps     +384.7 ps     +564.7 ps     +565.1 ps
===============  ============  ============  ============  ============

Sign-off's worst path of all is internal (+15.8 ps at 813.8 ps, +106.0 ps
at 904 ps).
Every output group reads about 41 ps lower in the view than in sign-off, and
the inputs read within 2 ps.
Only the grid outputs fall under sign-off's worst path, and only
``grid_cfo[11]`` goes below zero.

The grid-output path, piece by piece
------------------------------------

The worst grid output is ``grid_cfo[11]``, launched by
``u_interleaver.antenna_cfo[11]``, a register that also feeds logic inside
(the derotator's clock-gate enable and the register file's ``last_cfo``).

.. code-block:: text

   Cap   Slew  Delay   Time   Description (sign-off, SS, 813.8 ps)
                      247.0 ^ clockgate$_9/GCLK (ICGx2_ASAP7_75t_L)
         31.5    0.2  247.2 ^ u_interleaver.antenna_cfo[11]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   1.1   35.4   89.9  337.1 v u_interleaver.antenna_cfo[11]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   8.1  125.1   70.7  407.7 ^ rebuffer7149/Y (INVx1_ASAP7_75t_R)
   7.0   99.7   87.7  495.4 v _079219_/Y (INVx1_ASAP7_75t_R)
   5.5   88.3   64.6  560.0 ^ rebuffer7150/Y (INVx1_ASAP7_75t_L)
   6.9   58.8   72.0  632.0 ^ output5806/Y (BUFx2_ASAP7_75t_R)
         59.3    3.2  635.2 ^ grid_cfo[11] (out)

===============================  =====================================================
Piece                            Reading
===============================  =====================================================
Launch clock                     247.2 ps, 18.1 ps after clk's mean of 229.1 ps, behind
                                 two gates (``u_interleaver.u_clock_gate``,
                                 ``clockgate$_9``)
Clock to output                  89.9 ps, SDFHx1 in RVT
Register to pin                  162.6 um; three INVx1 (two RVT) and the BUFx2 output
                                 buffer (RVT): 298.2 ps with edges of 88 to 125 ps
Pin                              59.3 ps edge into the 5 fF load
Cells in RVT                     4 of 5
===============================  =====================================================

Every other ``grid_cfo`` bit runs the same 161 to 166 um and reads +30.8 ps
or more in sign-off; ``grid_error`` runs 130 um, the data, valid, first and
last registers 20 to 26 um.

Where the 41 ps go
------------------

The three timers give the same arrival (635.2 ps) and differ in the required
time, that is, in where they count the 360 ps budget from:

==========  =================================================  ===========  ========
Timer       Budget counted from                                Required     Slack
==========  =================================================  ===========  ========
Sign-off    reference pin ``u_csr.weights[340]``, 249.0 ps     675.8 ps     +40.6 ps
Flow        reference pin ``u_interleaver.staging[1450]``,     645.4 ps     +10.0 ps
            early 198.7 ps plus 19.9 ps of reconvergence
            credit
View        the clock port, 360 - 207.5 ps (early arrival of   634.3 ps     -0.9 ps
            the view's reference pin) = 152.5 ps
==========  =================================================  ===========  ========

The view writes the budget as a number against the clock port, so it can
count only from the reference register's early arrival and earns no credit.
The flow, whose leakage recovery decides the last cells, counts from the
early arrival plus the credit, about 20 ps more than the view.
The recovery took this path down to its floor in the flow's timing (the
flow reads +10.0 ps with sign-off's SPEF), which left nothing for the view.

Before and after leakage recovery
---------------------------------

The first hand-off views (views_first, an early release 1.0 layout at
904 ps, before leakage recovery existed) read the grid outputs at +176.5 ps;
that run's path was not recorded.
On release 3.0's own routed database, before the routed repair and recovery,
the outputs timed as the views time them read no worse than the design's
worst path (+19.5 ps in the flow), and recovery then moved about 14,000
cells from LVT to RVT. Every cell of this path moved: the register and the
output buffer from LVT to RVT, the three inverters from SLVT to LVT and two
of them on to RVT.
So the cause is the recovery, as expected: it judges output paths by the
flow's credit, which the views do not have.

A second gap showed on the way: the router's extraction, which the flow
times with, read this path's wires 15.2 ps faster than sign-off's SPEF
(``grid_cfo[11]`` +25.2 ps against +10.0 ps with the same constraints in the
flow's session). No other port path read more than 6.3 ps faster; most read
slower. The views' SPEF matches sign-off's.

What changes
------------

The routed repair and the leakage recovery time every output also as the
views do: a budget against the clock port from the reference register's
early arrival at SS, plus 10 ps for the extraction gap above
(``view_output_margin``). Output paths then keep the recovery's floor in the
view's own terms. No register is moved: the only distant port registers,
``antenna_cfo`` and ``antenna_error``, feed logic inside (run
views_fix gives the result).
