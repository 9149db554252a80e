# Wiring check of a routed DEF read back in the router: its violations
# against the rules and its opens, each to be 0

detailed_route -check_only -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -via_in_pin_bottom_layer $pin_access_layer -via_in_pin_top_layer $pin_access_layer \
  -output_drc $report.drc.rpt
set file [open $report.drc.rpt]
set text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  puts "eco: FAIL, $report.drc.rpt holds no violation that this reads"
  exit 1
}
set faults [check_wiring -verbose]
puts "final: $violations routing violations, $faults wiring faults"
if {$violations != 0 || $faults != 0} {
  puts "eco: FAIL, $violations routing violations and $faults wiring faults"
  exit 1
}
