First early sign-off
====================

The first early run on the placed design failed the sdc check:

.. code-block:: text

   FAIL  sdc  20 of 21 items passed
         fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more:
         no [[timing.port]] gives input_ns (the SDC has [0, 0.362] ns as written at SS)

The limits give the scan ports a budget in the shift mode only.
With the chain inputs left without a delay in the functional mode, the
constrained check failed instead (15 inputs without an input delay).
The functional constraints now hold ``scan_in`` at 0 by case analysis in
sign-off, with ``scan_en`` and ``scan_mode``, because the chains shift
nothing in that mode; the flow gives the scan ports a delay of 0 from the
clock edge and leaves the test inputs free.
The run then passed lock, placement (taps), sdc, constrained and exceptions,
SIGNOFF PARTIAL.

The asynchronous resets first had no input delay, and check_setup reported
two unconstrained endpoints (the first stages of the synchronizers that
sample ``rst_n`` and ``aresetn``).
They now count from ``aclk`` with a delay of 0, under their
``set_max_delay`` bound and with no hold check.
