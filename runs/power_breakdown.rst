Where the power goes
====================

Sign-off's power check writes the power of every instance at SS from its own
activity of the workload's window.
The three tables of signoff_fourth's layout (commit cba7495, the layout of
release 1.0), from the whole run (full load) and the runs with
``-D power_run=quarter`` and ``idle``, were summed by top-level instance and
by group with ``scripts/power_breakdown.py``.
Synthesis leaves most gates unnamed, so the script gives each such cell the
unit of the named registers that its output reaches first in the netlist; a
clock buffer or clock gate so goes to the unit whose registers it drives.
The SRAMs are left out (their power is the stated estimate), so every figure
is standard-cell power, in mW.

The command was::

  python3 scripts/power_breakdown.py --netlist build/flow/final/final.v \
    --workload full=FULL/power/instances.tsv:20628:6:19584 \
    --workload quarter=QUARTER/power/instances.tsv:10676:4:3264 \
    --workload idle=IDLE/power/instances.tsv:7232:0:0

where each entry gives the window in ns, the antennas and the tones of the
window.

By unit
-------

The idle power is the fixed part, which runs whatever the traffic.
The rest of the quarter load would be a share of the full load's rest equal
to the ratio of their tone rates, if all of it were per tone.
The bench's quarter window runs from the first tone offered to the last beat,
four antennas of 816 tones in 10,676 ns, against six of 3,264 in 20,628 ns at
full load, so that ratio is 0.322, not 0.25.
The last column is what the quarter load spends beyond that rate, which is the
work that an antenna costs whatever its size.

=============  ======  =======  =====  ==============  =================  ============================
Unit           full    quarter  idle   full less idle  quarter less idle  quarter beyond the tone rate
=============  ======  =======  =====  ==============  =================  ============================
top            0.086   0.037    0.021  0.065           0.016              -0.005
u_axi          0.205   0.205    0.205  0.000           0.000              +0.000
u_buffer       1.364   0.540    0.097  1.267           0.443              +0.035
u_cordic       0.081   0.069    0.061  0.021           0.008              +0.002
u_correlator   2.199   0.707    0.191  2.008           0.516              -0.130
u_csr          0.157   0.156    0.150  0.007           0.006              +0.004
u_derotator    1.312   0.463    0.109  1.202           0.353              -0.034
u_descrambler  1.244   0.438    0.058  1.186           0.379              -0.003
u_fitter       0.077   0.069    0.069  0.007           -0.000             -0.003
u_ingress      0.492   0.170    0.013  0.479           0.157              +0.002
u_interleaver  1.413   0.561    0.120  1.293           0.442              +0.025
u_reference    1.030   0.368    0.029  1.002           0.340              +0.017
u_reset        0.010   0.010    0.010  0.000           0.000              +0.000
u_sequencer    0.049   0.049    0.049  -0.001          -0.001             -0.001
u_writer       0.291   0.102    0.010  0.280           0.091              +0.001
all            10.009  3.943    1.193  8.816           2.750              -0.089
=============  ======  =======  =====  ==============  =================  ============================


By group
--------

======================  ======  =======  =====
Group, mW               full    quarter  idle
======================  ======  =======  =====
clock, dynamic          2.488   1.037    0.271
sequential, dynamic     2.806   0.964    0.110
combinational, dynamic  4.048   1.235    0.001
leakage                 0.667   0.707    0.811
all                     10.009  3.943    1.193
======================  ======  =======  =====

The fixed part at idle, by cause:

==========================================  =====  ============================================
Cause                                       mW     Cells
==========================================  =====  ============================================
Leakage, SLVT                               0.330  4,108 cells that timing repair chose
Leakage, LVT flops and clock gates          0.291  11,357
Leakage, other LVT                          0.140  8,327 gates and 473 clock buffers
Leakage, RVT                                0.050  28,254
Clock trunk, dynamic                        0.263  clock buffers ahead of the gates, both trees
Flops clocked while idle, dynamic           0.110  137 in u_axi (0.080), 17 in u_sequencer,
                                                   10 in u_reset
Clock gates and gates, dynamic              0.009
All                                         1.193
==========================================  =====  ============================================

What it shows
-------------

* Per tone: nearly all of the loaded power (8.82 of 10.01 mW) scales with the
  tone rate, and the units of the tone path (correlator, interleaver, buffer,
  derotator, descrambler, reference) take 8.0 mW of it.
* Per antenna: the quarter load spends 0.09 mW less than its tone rate gives.
  No unit runs full-band work for a 68-resource-block antenna: the correlator's
  comb 4 antennas read fewer words a tone (3 pairs of 51 words for 816 tones,
  against 7 pairs of 102 for 3,264), and the CORDIC and fit take under
  0.03 mW loaded.
* Fixed: 1.19 mW, of which leakage is 0.81 mW, with SLVT cells (6% of the
  gates) leaking 0.33 mW of it and LVT flops 0.29 mW.
  The AXI front end's data registers run on the free aclk tree (137 flops,
  0.08 mW), though the specification lets only the sequencer's state, the
  reset synchronizers and the phase flag run ungated.

So the quarter ratio, 39.4%, is the fixed part (11.9%) plus 0.322 of the rest
(27.5 points), and 5.5 points above a straight quarter only because the
window's tone rate is 0.322 of full load's.
Lower power per tone alone raises the ratio, since the fixed part then weighs
more: with the per-tone share fixed at 0.312, the quarter ratio falls to 37%
only once the fixed part is under 9.2% of the loaded part, about 0.81 mW at
today's full load.
The changes that follow therefore go first at leakage and at the flops
clocked while idle, and the techniques of the reference documents are judged
by what they save per tone.

Not checked: the attribution of unnamed cells follows the netlist forward and
can give a shared gate to either of its readers' units; the groups and totals
do not depend on it.
