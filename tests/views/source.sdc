# SDC view test: source constraints, hand-made, with the reset bound taken from
# the clock period variable as constraints/func.sdc takes it

set clk_period 904
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
}
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
create_clock -name aclk -period [expr {2 * $clk_period}] -waveform [list 0 $clk_period] [get_ports aclk]

# Drivers and loads, in fF
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Tone input, 400 ps each way
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival aclk]
set_input_delay {*}$core_clock -max 400 [get_ports tone_valid]
set_input_delay {*}$core_clock -min 0 [get_ports tone_valid]
set_output_delay {*}$core_clock -max 400 [get_ports tone_ready]
set_output_delay {*}$core_clock -min 0 [get_ports tone_ready]

# The resets are asynchronous and reach only the reset synchronizers in aclk,
# under a bound of one clk period and with no hold check.
set resets [get_ports {rst_n aresetn}]
set_input_delay {*}$axi_clock 0 $resets
set_max_delay $clk_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
