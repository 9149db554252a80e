# Route the changed nets with every other wire held

source [file join [file dirname [info script]] .. flow settings.tcl]

set platform $::env(PLATFORM_DIR)
set report [file rootname $::env(OUTPUT)]

# Read the views and the scratch DEF, whose held nets are special
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(INPUT)

# Route the nets left regular, on M2 up to the top layer given
set top_layer $route_top_layer
if {[info exists ::env(TOP_LAYER)]} {
  set top_layer $::env(TOP_LAYER)
}
set_routing_layers -signal $route_bottom_layer-$top_layer
global_route -verbose -allow_congestion
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_layer \
  -via_in_pin_bottom_layer $pin_access_layer -via_in_pin_top_layer $pin_access_layer \
  -output_drc $report.drc.rpt

# Check antennas, and mend them with metal jumpers only, since a diode would
# be a new cell
set antennas [check_antennas -report_file $report.antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $top_layer \
    -via_in_pin_bottom_layer $pin_access_layer -via_in_pin_top_layer $pin_access_layer \
    -output_drc $report.drc.rpt
  set antennas [check_antennas -report_file $report.antenna.rpt]
}
puts "hold-route: routed on $route_bottom_layer to $top_layer, $antennas antenna nets"

write_def $::env(OUTPUT)
