# Global routing

source [file join [file dirname [info script]] setup.tcl]

open_clocked_stage
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set report [file rootname $::env(OUTPUT)]
source [file join [file dirname [info script]] clock_balance.tcl]

# Signals on M2 to M7, clocks on M4 to M7; M8 and M9 carry only the grid
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Route, with the crowded gcells written out for the congestion map; the
# router writes no report where nothing is crowded
file delete $report.congestion.rpt $report.congestion_final.rpt
global_route -verbose -congestion_report_file $report.congestion.rpt -critical_nets_percentage $route_critical_nets
estimate_parasitics -global_routing

# Timing on the routes' wires, before repair
report_worst_slack -max
report_worst_slack -min
report_tns

# Balance the clocks and repair slew, setup and hold on the routes' wires,
# then route the changed nets
global_route -start_incremental
balance_clocks $clock_balance_estimate_lag
hold_spares
tool_hook repair
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
set channel_before [channel_cells]
detailed_placement
report_channel_moves $channel_before "global routing"
check_placement -verbose
global_route -end_incremental -congestion_report_file $report.congestion_final.rpt
estimate_parasitics -global_routing

# Overflow of the final routes, from the router's report
set overflow 0
if {[file exists $report.congestion_final.rpt]} {
  set file [open $report.congestion_final.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "*violation type*" $line]} {
      incr overflow
    }
  }
  close $file
}
puts "routed: $overflow crowded gcells"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

free_spares
write_db $::env(OUTPUT)
