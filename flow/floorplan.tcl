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

# Place the pairs along the north edge, pins facing across the channel: bank 0
# mirrored on the west, bank 1 on the east. The base centres a pair in each
# quarter of the core. The compact core leaves 62 um beside its pairs, given
# to the logic that reads them:
#   west and east edges, none: release 3.1 put 18 um2 there, and the tone and
#     grid pins lie in the band
#   pairs 0 and 1, 16.2 um: reference generator, descrambler and bank writer,
#     which writes every pair
#   pairs 1 and 2, 24.3 um: the correlator and the bank read mux, which take
#     every pair's capture registers and hold the busiest cuts
#   pairs 2 and 3, 21.7 um: the derotator and the interleaver's grid buffers,
#     on the way to the grid pins
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set pair_width [expr {2 * $sram_width + $sram_channel}]
set quarter [expr {($core_right - $core_left) / [llength $pairs]}]
set sram_bottom [expr {floor(($core_top - $sram_height) / 0.048) * 0.048}]
foreach index $pairs {
  if {[llength $sram_pair_left]} {
    set pair_left [expr {$core_left + [lindex $sram_pair_left $index]}]
  } else {
    set pair_left [expr {$core_left + ($index + 0.5) * $quarter - $pair_width / 2}]
  }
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

# Pins from release 2.0's abstract, in its order, on its layers and at its
# sizes: tone input west and grid output east beneath the SRAM row, AXI4-Lite
# and scan south on either side of the clocks and resets in the middle. The
# base takes the abstract's places shape for shape, so that the block drops
# into the slot that a top level keeps for it. The compact outline moves each
# edge's pins by one offset, so that their span and pitch stay the
# abstract's: the south pins keep their distance from the die's centre, and
# the west and east groups are centred on the logic band. The supply pins come
# with the grid.
set reference [open $::env(PINS)]
set pins {}
foreach line [split [read $reference] "\n"] {
  if {![regexp {^pin (\S+) (\S+) (\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name direction use layer left bottom right top]} continue
  if {$use in {POWER GROUND}} continue
  if {[$block findBTerm $name] eq "NULL"} {
    fail "pin $name of release 2.0 is not a port of the netlist"
  }
  lappend pins [list $name $layer $left $bottom $right $top]
}
close $reference

# Offsets of the compact outline, in um and whole tracks of M4 and M5 (48 nm):
# the die's half width less the abstract's, and for each side edge the band's
# centre less the group's
if {$pin_rule eq "band"} {
  regexp {^size (\d+) (\d+)} [exec grep {^size } $::env(PINS)] -> reference_width reference_height
  set shift_south [expr {round(($die_width / 2 - $reference_width / 2000.0) / 0.048) * 0.048}]
  set band_centre [expr {($core_bottom + $sram_bottom - $macro_halo) / 2}]
  foreach edge {west east} {
    set low {}
    set high {}
    foreach pin $pins {
      lassign $pin name layer left bottom right top
      if {($edge eq "west" && $left <= 0) || ($edge eq "east" && $right >= $reference_width)} {
        lappend low $bottom
        lappend high $top
      }
    }
    set group_centre [expr {([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2000.0}]
    set shift_$edge [expr {round(($band_centre - $group_centre) / 0.048) * 0.048}]
  }
}
foreach pin $pins {
  lassign $pin name layer left bottom right top
  set x [expr {($left + $right) / 2000.0}]
  set y [expr {($bottom + $top) / 2000.0}]
  if {$pin_rule eq "band"} {
    if {$left <= 0} {
      set y [expr {$y + $shift_west}]
    } elseif {$right >= $reference_width} {
      set x [expr {$die_width - ($right - $left) / 2000.0}]
      set y [expr {$y + $shift_east}]
    } else {
      set x [expr {$x + $shift_south}]
    }
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list [expr {($right - $left) / 1000.0}] [expr {($top - $bottom) / 1000.0}]]
}
if {[llength $pins] != [llength [$block getBTerms]]} {
  fail "[llength $pins] pins placed from $::env(PINS), [llength [$block getBTerms]] ports"
}
puts "pins: [llength $pins] placed as in release 2.0[expr {$pin_rule eq "band" ? ", by the compact outline's rule" : ""}]"

# Save
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
