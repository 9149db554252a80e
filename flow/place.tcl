# Placement

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_folder stitch.tcl]

read_db $::env(INPUT)
read_sdc $::env(SDC)
set_wire_values
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# Rough placement to find where the registers lie
global_placement -skip_io -density $place_density

# Pins again, now that the cells they serve are placed
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Scan chains by location
set chains [stitch_chains $scan_chains]
set report [open [file join [file dirname $::env(OUTPUT)] chains.txt] w]
foreach chain $chains {
  lassign $chain index length domains first last
  puts $report "chain $index: $length registers, domains [join $domains ,], from $first to $last"
}
close $report

# Placement for timing
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design

# Repair every path within reach, though some end misses by far
set_opt_config -close_reachable 1
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# Figures
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
puts [format "placed: %d cells, utilization %.1f%%" $cells [expr {100 * $used / $core_area}]]
report_worst_slack -max
report_tns

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v
