# Floorplan

source [file join [file dirname [info script]] setup.tcl]

read_views
read_verilog $::env(NETLIST)
link_design $design_top
read_sdc $::env(SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc master_area {name} {
  global dbu
  set master [[ord::get_db] findMaster $name]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Add up cells and SRAMs, with the area that scan will add
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
array set swaps $scan_flop_swaps
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[info exists swaps($name)]} {
    set scan_area [expr {$scan_area + [master_area $swaps($name)] - $area}]
  } elseif {$name in $scan_mux_flops} {
    set scan_area [expr {$scan_area + [master_area $scan_mux_master]}]
  }
}
set placed_area [expr {($cell_area + $scan_area) * $placement_growth}]
puts [format "cells %.1f um2, scan %.1f um2, SRAMs %.1f um2" $cell_area $scan_area $macro_area]

# Take the frozen outline, and predict the placed utilization from the
# netlist; the rows snap to the core height
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    set row_height [expr {[$site getHeight] / double($dbu)}]
  }
}
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set rows [expr {int(round($core_height / $row_height))}]
if {abs($rows * $row_height - $core_height) > 0.001} {
  fail [format "core height %.3f um is not a whole number of %.3f um rows" $core_height $row_height]
}
set taps_per_row [expr {$core_width / $tap_distance + 2}]
set tap_area [expr {$rows * $taps_per_row * [master_area $tap_master]}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, %d rows" $die_width $die_height $core_width $core_height $rows]
puts [format "predicted utilization %.1f%%, target %.0f%%" \
  [expr {100 * ($placed_area + $macro_area + $tap_area) / ($core_width * $core_height)}] [expr {100 * $utilization_target}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the SRAMs by name: bank 0 and bank 1 of each index form a facing pair
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {u_sram_b([01])_([0-9]+)[./]u_macro$} [$inst getName] -> bank index]} {
    fail "SRAM [$inst getName] is not named u_sram_b<bank>_<index>"
  }
  dict set srams $index $bank [$inst getName]
}
set pairs [lsort -integer [dict keys $srams]]
if {[llength $pairs] != 4} {
  fail "expected four SRAM pairs, found [llength $pairs]"
}

# Place the pairs along the north edge, one to each quarter of the core, pins
# facing across the channel: bank 0 mirrored on the west, bank 1 on the east
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set pair_width [expr {2 * $sram_width + $sram_channel}]
set quarter [expr {($core_right - $core_left) / [llength $pairs]}]
set sram_bottom [expr {floor(($core_top - $sram_height) / 0.048) * 0.048}]
foreach index $pairs {
  set pair_left [expr {$core_left + ($index + 0.5) * $quarter - $pair_width / 2}]
  set west [expr {round($pair_left / 0.054) * 0.054}]
  set east [expr {round(($pair_left + $sram_width + $sram_channel) / 0.054) * 0.054}]
  place_macro -macro_name [dict get $srams $index 0] -location [list $west $sram_bottom] -orientation MY
  place_macro -macro_name [dict get $srams $index 1] -location [list $east $sram_bottom] -orientation R0
}
# Every SRAM inside the core, on the manufacturing grid, clear of the others
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  foreach other $placed {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps another SRAM"
    }
  }
  lappend placed $box
  $inst setPlacementStatus FIRM
}

# Taps, with rows cut around the SRAMs
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins where release 2.0's abstract has them, shape for shape, so that the
# block drops into the slot that a top level keeps for it: tone input west and
# grid output east beneath the SRAM row, AXI4-Lite and scan south on either
# side of the clocks and resets in the middle. The supply pins come with the grid.
set reference [open $::env(PINS)]
set placed 0
foreach line [split [read $reference] "\n"] {
  if {![regexp {^pin (\S+) (\S+) (\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name direction use layer left bottom right top]} continue
  if {$use in {POWER GROUND}} continue
  if {[$block findBTerm $name] eq "NULL"} {
    fail "pin $name of release 2.0 is not a port of the netlist"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($left + $right) / 2000.0}] [expr {($bottom + $top) / 2000.0}]] \
    -pin_size [list [expr {($right - $left) / 1000.0}] [expr {($top - $bottom) / 1000.0}]]
  incr placed
}
close $reference
if {$placed != [llength [$block getBTerms]]} {
  fail "$placed pins placed from $::env(PINS), [llength [$block getBTerms]] ports"
}
puts "pins: $placed placed as in release 2.0"

# Save
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
