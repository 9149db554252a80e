# Decoupling capacitors, placed before detailed routing
#
# The amount is the specification's (Power): the charge that the cells draw
# at a clock edge above what the bumps deliver, against the droop budget. The
# cells go where the grid's drop under the cells' power is largest, which is
# where switching is densest.

source [file join [file dirname [info script]] setup.tcl]

open_clocked_stage
estimate_parasitics -global_routing
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [file rootname $::env(OUTPUT)]

# Resistances of M8 and M9 from the extraction rules, which the platform
# leaves out
foreach {layer resistance} $top_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# Feed VDD at its bumps: 16 um pads on the bump pitch, as sign-off feeds it
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set sources [open $report.vsrc w]
for {set x $bump_offset} {$x < $width} {set x [expr {$x + $bump_pitch}]} {
  for {set y $bump_offset} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
    puts $sources "$x, $y, 16.0, $supply_volts"
  }
}
close $sources

# Drop under the cells' power at the workload's mean activity
set_power_activity -input -activity $decap_activity
analyze_power_grid -net VDD -vsrc $report.vsrc -voltage_file $report.before.csv

# Insert, then join the new cells' supply pins
set area_before 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area_before [expr {$area_before + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
insert_decap -target_cap $decap_target_ff -cells $decap_cells -net VDD
global_connect
check_placement -verbose

# Count what went in
set count 0
set capacitance 0.0
set area 0.0
array set cell_capacitance $decap_cells
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[info exists cell_capacitance($name)]} {
    incr count
    set capacitance [expr {$capacitance + $cell_capacitance($name)}]
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts [format "decaps: %d cells, %.1f pF of %.1f pF asked, %.0f um2; utilization %.1f%% before, %.1f%% after" \
  $count [expr {$capacitance / 1000}] [expr {$decap_target_ff / 1000.0}] $area \
  [expr {100 * $area_before / $core_area}] [expr {100 * ($area_before + $area) / $core_area}]]
if {$capacitance < 0.95 * $decap_target_ff} {
  puts "decaps: short of the amount asked by [format %.1f [expr {($decap_target_ff - $capacitance) / 1000}]] pF"
}
report_free_sites "after the decaps"
analyze_power_grid -net VDD -vsrc $report.vsrc -voltage_file $report.after.csv

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
