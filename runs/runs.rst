Runs
====

Every run that decided something, in order.
Timing is at SS (0.63 V, 100 C) with 5% derates and 27 ps of setup
uncertainty, on the placer's wire estimate with ideal clocks until the clock tree, with
propagated clocks from there on, and on sign-off's extracted parasitics
in routed runs.
Area is the standard-cell area with taps, without the SRAMs.
Overflow is the placer's final density overflow, and in routed runs the
global router's. DRC counts the router's markers in routing runs, and
sign-off's DRC and router markers together in sign-off runs. Cells are those of the
netlist in synthesis runs and the placed cells, without taps, after placement.
Each run has its record beside this table; place_skip_swap is recorded in
place_chains, cts_met in place_met, and signoff_third in signoff_fourth.
route_leakage gives the router's extraction, which reads setup about 11 ps
below sign-off's.
compact_first to compact_refit_layout are recorded in compact_layout; their
timing is the router's extraction, at global routing for the trials that
stopped at the decaps, except compact_pairs' and the 0.5 um trial of
compact_refit, which are sign-off's.
The 1 um trials of compact_refit have no timing figure recorded.
held_set_clear's timing is the routed repair's own extraction; release_4_1's
first row is the base's sign-off at 813.8 ps.

====================  ===========  =====  ===========  ==========  =========  ====  ========  ========  =====  ======  ============================================
Run                   Stage        LANES  WNS func     TNS func    WNS shift  Hold  Overflow  Area um2  DRC    Cells   Decided
====================  ===========  =====  ===========  ==========  =========  ====  ========  ========  =====  ======  ============================================
synth_lanes           synthesis    1      n/a          n/a         n/a        n/a   n/a       6,299     n/a    41,113  LANES = 2
                                   2      n/a          n/a         n/a        n/a   n/a       6,718     n/a    44,055
synth_late_path       synthesis    2      -905 (est.)  n/a         n/a        n/a   n/a       6,417     n/a    41,197  Register file read path untimed in synthesis
place_first           placement    2      -1,760.4     -74,162.6   n/a        n/a   0.099     7,957     n/a    48,633  Timing repair after placement
place_chains          placement    2      -1,673.5     -28,079.9   n/a        n/a   0.099     8,006     n/a    48,645  Repair keeps logic and pins
place_skip_swap       placement    2      -1,759.5     -29,824.3   +806.3     +1.1  n/a       n/a       n/a    48,343  Floorplan check passes
equivalence_first     equivalence  2      n/a          n/a         n/a        n/a   n/a       n/a       n/a    n/a     Gates as enables, open values free
early_first           early        2      n/a          n/a         n/a        n/a   n/a       n/a       n/a    n/a     Scan inputs held in functional sign-off
check_floorplan       check        2      n/a          n/a         n/a        n/a   n/a       n/a       n/a    n/a     The check fails on a turned SRAM
synth_timed_read      placement    2      -816.3       -149,455.1  +826.9     +0.3  n/a       n/a       n/a    48,868  Read path stays untimed in synthesis
place_read_untimed    placement    2      -2,134.1     -29,424.8   +793.7     -0.0  0.099     8,148     n/a    49,928  Register file read path the one miss
cts_first             clock tree   2      -2,053       n/a         n/a        +7.6  n/a       n/a       n/a    n/a     Hold repaired at SS and FF
signoff_structure     sign-off     2      n/a          n/a         n/a        n/a   n/a       n/a       n/a    n/a     Scan nets named apart from their cells
place_met             placement    2      +19.1        0           +814.1     -3.9  0.099     8,189     n/a    49,231  Every path timed in synthesis; met
cts_met               clock tree   2      +13.7        0           n/a        +9.9  n/a       n/a       n/a    n/a     Hold met at SS and FF
cts_sram_clock        clock tree   2      +9.3         0           n/a        +10   n/a       n/a       n/a    n/a     SRAM clocks ahead of their registers
route_first           routing      2      +18.9        0           n/a        +7.4  0         n/a       0      49,231  A buffer on every port
signoff_first         sign-off     2      +24.8        0           +1,734.6   +7.7  0         8,517     0      53,611  SIGNOFF PASS
scan_gates_open       routing      2      +23.7        0           n/a        +8.6  0         n/a       0      49,112  Inferred clock gates opened by scan_en
signoff_second        sign-off     2      +23.7        0           +1,739.3   +8.6  0         8,450     0      52,808  SIGNOFF PASS, figures recorded
check_scan            check        2      n/a          n/a         n/a        n/a   n/a       n/a       n/a    n/a     16 chains shift every bit
check_reset_x         check        2      n/a          n/a         n/a        n/a   n/a       n/a       n/a    n/a     No unknown control output
check_power           check        2      n/a          n/a         n/a        n/a   n/a       n/a       n/a    52,808  Idle 9.3%, quarter 37.8%
check_clocks          check        2      n/a          n/a         n/a        n/a   n/a       n/a       n/a    n/a     aclk 46.5 ps ahead of clk
function_second       sign-off     2      n/a          n/a         n/a        n/a   n/a       n/a       n/a    n/a     SRAM pins asserted; sign-off still misses 111
views_first           views        2      +17.4        0           +1,741.8   +8.2  n/a       n/a       n/a    52,808  Views read back; abstract not grown
route_clock_balance   routing      2      +8.4         0           n/a        +6.3  0         n/a       0      52,534  Trees balanced: aclk 2.1 ps ahead at SS
decap_first           routing      2      +24.9        0           n/a        +8.0  0         n/a       0      52,531  139 pF of decaps before detailed routing
route_setup_margin    routing      2      +24.9        0           n/a        +8.0  0         n/a       0      52,531  15 ps setup margin at global routing
signoff_third         sign-off     2      +35.9        0           +1,694.2   +8.9  0         8,437     0      52,523  Crossings fail: related clocks lost
signoff_fourth        sign-off     2      +35.9        0           +1,694.2   +8.9  0         8,437     0      52,523  SIGNOFF PASS, figures recorded
power_windows         sign-off     2      n/a          n/a         n/a        n/a   n/a       n/a       n/a    52,523  Cells 10.01 mW; quarter 39.4%, idle 11.9%
views_second          views        2      +24.9        0           +1,694.8   +8.4  n/a       n/a       n/a    52,523  SPEF view 11.0 ps under sign-off: a miss
release_1_0           sign-off     2      +35.9        0           +1,694.2   +8.9  0         8,437     0      52,523  Release bars pass; seeds 2, 3 pass, 7 survivors
function_third        sign-off     2      n/a          n/a         n/a        n/a   n/a       n/a       n/a    n/a     Seed 2: 26, 31 caught; 102 not at ports
place_sign_magnitude  placement    2      +16.5        0           +783.8     +29   0.099     8,407     n/a    50,026  Sign-magnitude tones +0.27 mW, taken back
views_third           views        2      +34.2        0           +1,694.7   +8.9  n/a       n/a       n/a    52,523  SPEF as sign-off extracts; shift Liberty added
power_breakdown       analysis     2      n/a          n/a         n/a        n/a   n/a       n/a       n/a    52,523  Fixed part first: leakage, free flops
route_leakage         routing      2      +20.0        0           n/a        +10   0         8,437     n/a    52,523  Leakage recovery: quarter 37.2%
place_axi_gates       placement    2      +17.8        0           n/a        n/a   n/a       n/a       n/a    48,692  AXI data registers gated: kept
release_1_1           sign-off     2      +24.0        0           +1,657.8   +8.8  0         8,436     0      52,108  Release bars pass; quarter 36.6%, idle 7.6%
eco_clip              ECO          2      +18.0        0           +1,657.8   +8.9  n/a       8,468     0      52,458  CLIPPED by ECO: 351 cells added, 0 moved
release_1_2           sign-off     2      +18.0        0           +1,657.8   +8.9  n/a       8,468     0      52,458  Both configurations pass; quarter 36.7%
check_spares          check        2      n/a          n/a         n/a        n/a   n/a       n/a       n/a    49,999  Spare map and scan checks fail on plants
spare_first           sign-off     2      +25.1        0           n/a        +8.6  0         n/a       n/a    49,999  Spare groups join the channel regions
enable_checks         bench        2      n/a          n/a         n/a        n/a   n/a       n/a       n/a    n/a     Binding bench refused; own check instead
release_2_0           sign-off     2      +24.9        0           +1,684.6   +9.2  0         8,596     0      53,446  SIGNOFF PASS with 1,078 spares
eco_overrun           ECO          2      +4.2         0           +1,684.6   +9.4  n/a       8,596     0      53,446  OVERRUN in 7 spares, 17 nets on M1 to M4
release_2_1           sign-off     2      +4.2         0           +1,684.6   +9.4  0         8,596     0      53,446  Both configurations pass; base byte for byte
grade_trial           sign-off     2      +13.6        0           n/a        +9.3  0         n/a       n/a    50,844  Met at 813.8 ps; leakage, quarter over
csr_decode            bench        2      n/a          n/a         n/a        n/a   n/a       n/a       n/a    n/a     Decode in the free cycle; cycles kept
cordic_steps          bench        2      n/a          n/a         n/a        n/a   n/a       n/a       n/a    n/a     One-hot step; proved equal to the old
grade_closure         sign-off     2      +19.5        0           n/a        n/a   0         n/a       n/a    53,955  SLVT first; leakage 324.8 uW
release_3_0           sign-off     2      +15.8        0           +1,697.0   +9.1  0         n/a       0      53,955  Both grades pass; views miss at SS
views_cause           analysis     2      n/a          n/a         n/a        n/a   n/a       n/a       n/a    53,955  Recovery took grid_cfo[11] to its floor
views_fix             sign-off     2      +15.8        0           +1,697.0   +9.1  0         n/a       n/a    53,955  Outputs timed as views: views pass
check_scan_capture    check        2      n/a          n/a         n/a        n/a   n/a       n/a       n/a    53,955  Capture matches the RTL; fails on plants
eco_route_test        ECO          2      n/a          n/a         n/a        n/a   n/a       n/a       0      53,955  Held route on the base: DRC, LVS pass
bench_checks_31       bench        2      n/a          n/a         n/a        n/a   n/a       n/a       n/a    n/a     Mutant 26 killed; 34, 103, 15 proved
release_3_1           sign-off     2      +15.8        0           +1,697.0   +9.1  0         n/a       0      53,955  Both grades pass; views read back
compact_first         placement    2      n/a          n/a         n/a        n/a   n/a       n/a       n/a    n/a     Room kept at the spare centres
compact_room          routing      2      +28.8        0           n/a        +10   0         n/a       n/a    n/a     Channel and pairs from the plan
compact_pairs         routing      2      +24.45       0           n/a        +11   0         n/a       0      n/a     Decaps 14.0 pF short at a 2 um halo
compact_trials        decaps       2      +31.14       0           n/a        +10   0         n/a       n/a    49,913  0.90, 2 um: 65.7 pF of 71.9 pF
                      decaps       2      +27.12       0           n/a        +10   0         n/a       n/a    49,686  0.97, 2 um: 69.4 pF
                      decaps       2      +44.35       0           n/a        +10   0         n/a       n/a    49,957  0.97, 1 um: 71.9 pF
                      routing      2      +19.5        0           n/a        +8.2  0         n/a       0      49,698  0.90, 1 um: 71.9 pF, least crowded
                      routing      2      +19.7        0           n/a        +9.0  0         n/a       0      50,108  0.76, 1 um: 71.9 pF
compact_layout        routing      2      +19.5        0           n/a        +8.2  0         n/a       0      49,698  Density 0.90, halo 1 um; 1,813 um2 free
compact_refit         decaps       2      n/a          n/a         n/a        n/a   n/a       n/a       n/a    n/a     0.90, 1 um: 86.0 pF of 93.1 pF
                      decaps       2      n/a          n/a         n/a        n/a   n/a       n/a       n/a    n/a     0.97, 1 um: 89.9 pF
                      sign-off     2      +24.5        0           n/a        +7.5  n/a       n/a       n/a    49,647  0.90, 0.5 um: 93.1 pF; six checks pass
compact_refit_layout  routing      2      +19.2        0           n/a        +7.2  0         n/a       0      49,647  Halo 0.5 um, 93.1 pF; 1,063 um2 free
release_4_0           sign-off     2      +24.5        0           +1,702.4   +7.5  0         n/a       0      53,551  Derivative and base pass; 95.8 pF
held_set_clear        routing      2      +19.0        0           n/a        +9.1  0         n/a       0      54,535  Mended RTL, base; SRAM gates ICGx4
                      routing      2      +19.1        0           n/a        +10   0         n/a       0      53,700  Mended RTL, derivative (hold +10.0)
bench_build           bench        2      n/a          n/a         n/a        n/a   n/a       n/a       n/a    n/a     Tests in processes apart: build 2.6 min
release_4_1           sign-off     2      +21.8        0           +1,678.8   +8.8  0         n/a       0      54,535  Base passes at both grades
                      sign-off     2      +24.9        0           +1,698.2   +8.8  0         n/a       0      53,700  Derivative passes; 95.97 pF
reset_sweep           bench        2      n/a          n/a         n/a        n/a   n/a       n/a       n/a    n/a     rst_n swept; lost form_valid clear fails
                      sign-off     2      +21.8        0           +1,678.8   +8.8  0         n/a       0      54,535  All three levels pass with the sweep
====================  ===========  =====  ===========  ==========  =========  ====  ========  ========  =====  ======  ============================================
