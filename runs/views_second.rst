Hand-off views of the signed-off layout
=======================================

``make views views-check`` ran in the clone of signoff_fourth (commit
cba7495) after its whole sign-off, on three threads, against that run's
report.
Every view built.
The read-back passed 70 items with two notes and failed one:

.. code-block:: text

   FAIL  netlist and SPEF func SS, setup: +24.9 ps, sign-off +35.9 ps
   pass  netlist and SPEF func SS, hold: +20.3 ps, sign-off +21.8 ps
   pass  netlist and SPEF func FF, setup: +244.7 ps, sign-off +248.5 ps
   pass  netlist and SPEF func FF, hold: +8.4 ps, sign-off +8.9 ps
   pass  netlist and SPEF shift SS, setup: +1694.8 ps, sign-off +1694.2 ps
   views check: FAIL, 1 failed

The SPEF view is the router's own extraction of the final layout, which
reads the worst setup path at SS 11.0 ps slower than sign-off's extraction,
against the check's 10 ps tolerance (views_first read 6.3 ps).
The worst path moved from the register read to the CORDIC shift
multiplexers, whose wires the two extractors price further apart.
The view errs on the safe side, but the check stays failing, as a listed
miss: a top that times the block from these views sees 11 ps less setup
than sign-off does.

==========================  ==================================  ======================
Read-back                   Result                              Tolerance
==========================  ==================================  ======================
LEF against DEF             die, 279 pins with edges and        exact
                            layers, 6 VDD and 5 VSS M9 pins,
                            every wire under an obstruction
A top routed to the LEF     279 of 279 pins, 0 DRC markers      0
SDC views against the       inputs within 0.001 ps; outputs up  the reference pin's
project's constraints       to 34.9 ps (SS) and 19.4 ps (FF)    early and late spread
                            worse
Netlist and SPEF against    setup at SS 11.0 ps apart, the      10 ps
sign-off                    rest within 3.8 ps
Liberty as a cell against   within 4.5 ps on every port group   5 ps
the flat block, SS and FF
Clock insertion, Liberty    within 0.1 ps                       2 ps
against flat
==========================  ==================================  ======================

Clock insertion from the pins, nominal, from the flat block:

=====  ======  ==========  ==========
Clock  Corner  Min         Max
=====  ======  ==========  ==========
clk    SS      188.4 ps    268.0 ps
clk    FF      110.6 ps    165.5 ps
aclk   SS      228.5 ps    246.2 ps
aclk   FF      139.1 ps    148.2 ps
=====  ======  ==========  ==========

``aclk``'s minimum now lies 40 ps above ``clk``'s: ``clk``'s minimum is an
SRAM clock pin, which the flow taps early, and ``aclk`` drives no SRAM.
