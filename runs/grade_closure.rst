grade_closure
=============

The steps from the trial (grade_trial) to release 3.0's layout at 813.8 ps.
Each step ran the flow with eight threads on cores 0-7; a step that changed
only the routed repair ran it again on the same routed database.
Leakage is the sum of the timer's leakage of every standard cell at SS
(scripts/spare_leakage.tcl); setup is sign-off's at SS (``--only
slack,electrical`` with ``signoff/focsani_10x.toml``); the quarter-load ratio
is sign-off's power check at 904 ps (``--only power -D power_run=quarter``
and ``workload`` with ``signoff/focsani.toml``).

Timing met at 813.8 ps from the trial on, so the steps aimed at the budgets
that the trial missed: leakage within release 2.0's 303.1 uW plus 80 uW, and
quarter load at most 37% at 904 ps.

Steps
-----

======  ==================================================  ========  =======  ==========  =======  ========
Step    Change                                              Leakage   SLVT     Setup at    Quarter  Placed
                                                            at SS     cells    813.8 ps    at 904   util.
======  ==================================================  ========  =======  ==========  =======  ========
1       Trial: release 2.1's function, release 2.0's flow   451.4 uW  4,623    +13.6 ps    37.8%    53.7%
2       Leakage recovery takes SLVT cells first             372.6 uW  2,494    +10.3 ps    37.25%   53.7%
3       Recovery down to 18 ps of slack                     363.9 uW  2,167    n/a         n/a      53.7%
4       Register file decode registered (csr_decode), pins  341.6 uW  1,932    +19.5 ps    36.96%   53.5%
        from release 2.0, exclusive channel regions
5       CORDIC step one-hot (cordic_steps), inclusive       324.8 uW  2,069    +15.8 ps    36.7%    53.7%
        regions again, the review's take-back fixes
======  ==================================================  ========  =======  ==========  =======  ========

Step 2.
Of the trial's 4,623 SLVT cells, 2,227 had 35 to 70 ps of slack, yet the
recovery had kept them: it swapped LVT cells to RVT first, which spent the
slack of the paths that the SLVT cells share.
An SLVT cell leaks about eight times an LVT cell at SS, so the recovery now
takes SLVT cells to LVT over every threshold first, then LVT to RVT.
Whole passes were taken back for 0.02 ps under the floor, because a slower
edge slows the cells that a swapped cell drives and no swap on the failing
path was to blame; a swap is now taken back when such a path starts behind
it, and a pass may take 1 ps from worst paths already under the margin.

Step 4.
The register file's decode was the only class with paths from ``aclk``
into ``clk``, and the trial's worst setup path (+12.4 ps with a sharp ``clk``
and a BUFx2-driven ``aclk``, views check) ran from ``u_axi.req_addr[3]``
into ``u_csr.resp_rdata[10]``.
The SLVT cells on the worst path of each endpoint within 70 ps of its bar
lay in the multipliers (derotator lanes 238, descrambler 131, correlator
about 350), the register read (123) and the CORDIC (123).
Registering the decode took the register read's cells off that list.
The same step placed every pin where release 2.0's abstract has them (the
trial's placer had moved 253 of 281) and made the SRAM channel regions
exclusive; the exclusive regions pushed the clock tree's cells out of the
channels, and the tree grew from about 370 to 670 buffers, which cost
0.41 mW of clock power at full load.

Step 5.
The CORDIC's shifts became one AND-OR level on a one-hot step register.
The channel regions are inclusive again (the tree is back to 389 buffers
from the tree builder), with the placement script's comment saying what
they do.
The review's findings H1, H2 and H4 changed the routed repair.

The multipliers keep their form: synthesis maps them for the clock (its
product and adder trees follow the timing), and no multiplier endpoint
failed, so no carry-save register was added (review row G2).

What was not run
----------------

Step 3 was not timed in sign-off; step 5's figures are release_3_0's.
Step 3 had no power run.
