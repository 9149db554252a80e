# Detailed routing, antennas and fill

source [file join [file dirname [info script]] setup.tcl]

open_clocked_stage
set block [ord::get_db_block]
set report [file rootname $::env(OUTPUT)]

# Route on the guides; a time limit, where given, leaves the last markers
set limit {}
if {[info exists ::env(ROUTE_TIME_LIMIT)]} {
  set limit [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
}
tool_hook route
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -via_in_pin_bottom_layer $pin_access_layer -via_in_pin_top_layer $pin_access_layer \
  -output_drc $report.drc.rpt {*}$limit

# Antennas: mend what the route left with metal bridges, then route again
set antennas [check_antennas -report_file $report.antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -via_in_pin_bottom_layer $pin_access_layer -via_in_pin_top_layer $pin_access_layer \
    -output_drc $report.drc.rpt {*}$limit
  set antennas [check_antennas -report_file $report.antenna.rpt]
}
puts "antennas: $antennas nets"

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v
