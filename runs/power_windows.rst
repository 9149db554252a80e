Power in the workload windows
=============================

Sign-off's power check averaged the whole workload run, configuration
included.
The configuration now gives it the run's own window, from the bench's
``FIGURE`` lines (``[power] from_ns`` and ``to_ns``: first tone offered to
last grid beat, or the idle span), and a ``power_run`` variable
(``-D power_run=quarter`` or ``idle``) takes the other two runs.
The whole sign-off runs the full-load window; the quarter and idle runs ran
as ``signoff run signoff/focsani.toml --only power -D power_run=NAME`` on
the layout of signoff_fourth (commit cba7495).

Standard-cell power is the clock, sequential and combinational groups, the
whole less the SRAMs:

============  ===============  ===============  ==============  ============  ============
Workload      Window, ns       Sign-off, cells  Share of full   check_power,  Share of full
                                                                cells
============  ===============  ===============  ==============  ============  ============
Full load     833 to 21,461    10.01 mW         100%            9.49 mW       100%
Quarter load  833 to 11,509    3.94 mW          39.4% (limit    3.60 mW       37.9%
                                                40%)
Idle          878 to 8,110     1.19 mW          11.9% (limit    0.89 mW       9.3%
                                                15%)
============  ===============  ===============  ==============  ============  ============

==============================  ========  ========  ========
Sign-off figure, mW             Full      Quarter   Idle
==============================  ========  ========  ========
Whole block                     42.44     31.25     26.22
SRAMs (estimate)                32.43     27.31     25.03
Clock                           2.54      1.10      0.33
Sequential                      3.08      1.25      0.37
Combinational                   4.38      1.60      0.49
Leakage, block                  1.70      1.74      1.84
==============================  ========  ========  ========

Both sets meet the limits; sign-off's own activity reads the quarter load
1.5 points higher than the project's toggle counts, 0.6 points inside its
limit.
The two differ in activity: sign-off takes each pin's time at each level
from its run, where check_power takes every signal as high half the time.
The SRAM figures are estimates (their Liberty is typical only, and 3 mW each
is added), and glitch power is left out of both.
