# Spare cells, then detailed placement (specification, Spare cells)
#
# Groups on a grid over the band south of the SRAM row and the channels beside
# the SRAMs, each in free sites next to its grid point. Gates take the master
# that the logic within reach uses most for their function; flops, the clock
# gate and the ties take the design's own. Every input is tied, every output
# left open, and the flops' and clock gate's clock pins tied low.

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(INPUT)
read_sdc $::env(SDC)
set_wire_values
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [file rootname $::env(OUTPUT)]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Function of a master: its name without drive strength and flavour
proc master_function {name} {
  if {[regexp {^([A-Z0-9]+?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $name -> function]} {
    return $function
  }
  return ""
}

proc usable {name} {
  global repair_dont_use
  foreach pattern $repair_dont_use {
    if {[string match $pattern $name]} { return 0 }
  }
  return 1
}

# Group centres over the band and the channels beside each SRAM, on the
# grid that placement kept room at
spare_centres
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Name each group by the grid square that holds its centre
set names {}
set groups {}
foreach centre $centres {
  lassign $centre kind x y
  set column [expr {int(floor($x / $spare_pitch))}]
  set row [expr {int(floor($y / $spare_pitch))}]
  while {[dict exists $names "${column}_$row"]} { incr row }
  dict set names "${column}_$row" 1
  lappend groups [list "${column}_$row" $kind $x $y]
}

# Occupied spans of each row: cells where global placement put them, macros
# with their halos, taps; a span is {from to} in database units
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_list [lsort -integer -index 0 $row_list]
set row_height [expr {[lindex $row_list 0 1] - [lindex $row_list 0 0]}]
set first_row [lindex $row_list 0 0]
array set spans {}
proc occupy {x0 y0 x1 y1} {
  global spans row_height first_row row_list
  set low [expr {max(0, ($y0 - $first_row) / $row_height)}]
  set high [expr {min([llength $row_list] - 1, ($y1 - 1 - $first_row) / $row_height)}]
  for {set index $low} {$index <= $high} {incr index} {
    lappend spans($index) [list $x0 $x1]
  }
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    occupy [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  } else {
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Nearest free site run of a width to a point, in the rows within reach
proc free_place {cx cy width} {
  global spans row_list spare_search dbu core_left core_right spare_edge_margin first_row row_height
  set reach [expr {round($spare_search * $dbu)}]
  set edge_left [expr {round(($core_left + $spare_edge_margin) * $dbu)}]
  set edge_right [expr {round(($core_right - $spare_edge_margin) * $dbu)}]
  set best ""
  set best_cost 1e30
  foreach row $row_list {
    lassign $row y0 y1 x0 x1 orient site
    set index [expr {($y0 - $first_row) / $row_height}]
    set dy [expr {($y0 + $y1) / 2 - $cy}]
    if {abs($dy) <= $reach} {
      set taken [lsort -integer -index 0 [expr {[info exists spans($index)] ? $spans($index) : {}}]]
      set from [expr {max($x0, $edge_left, $cx - $reach)}]
      set limit [expr {min($x1, $edge_right, $cx + $reach)}]
      lappend taken [list $limit $limit]
      foreach span $taken {
        lassign $span start end
        # Free gap [from, start): the site nearest the point that fits
        set low [expr {$x0 + (($from - $x0 + $site - 1) / $site) * $site}]
        set high [expr {min($start, $limit) - $width}]
        if {$high >= $low} {
          set x [expr {$cx - $width / 2}]
          set x [expr {$x0 + round(double($x - $x0) / $site) * $site}]
          if {$x < $low} { set x $low }
          if {$x > $high} { set x [expr {$x0 + (($high - $x0) / $site) * $site}] }
          if {$x >= $low} {
            set dx [expr {$x + $width / 2 - $cx}]
            set cost [expr {double($dx) * $dx + 4.0 * double($dy) * $dy}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $index $x $y0 $orient]
            }
          }
        }
        set from [expr {max($from, $end)}]
      }
    }
  }
  return $best
}

# Masters by function: across the design, and around each group
set everywhere {}
set cells_by_tile {}
set tile [expr {round($spare_reach * $dbu)}]
set logic_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP|TIE)} $master]} continue
  incr logic_cells
  set function [master_function $master]
  if {$function eq "" || ![usable $master]} continue
  dict incr everywhere $master
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / $tile}],[expr {[$box yMin] / $tile}]"
  dict lappend cells_by_tile $key [list $master [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc nearby_master {function cx cy} {
  global cells_by_tile tile everywhere spare_reach dbu
  set reach [expr {round($spare_reach * $dbu)}]
  set counts {}
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key "[expr {$cx / $tile + $i}],[expr {$cy / $tile + $j}]"
      if {![dict exists $cells_by_tile $key]} continue
      foreach cell [dict get $cells_by_tile $key] {
        lassign $cell master x y
        if {[master_function $master] ne $function} continue
        if {abs($x - $cx) > $reach || abs($y - $cy) > $reach} continue
        dict incr counts $master
      }
    }
  }
  if {[dict size $counts] == 0} {
    dict for {master count} $everywhere {
      if {[master_function $master] eq $function} { dict set counts $master $count }
    }
  }
  if {[dict size $counts] == 0} { fail "spares: no usable master of $function in the design" }
  set best ""
  set most -1
  foreach master [lsort [dict keys $counts]] {
    if {[dict get $counts $master] > $most} {
      set most [dict get $counts $master]
      set best $master
    }
  }
  return $best
}

# Place and tie each group
set file [open $report.txt w]
puts $file [format "%-10s %-8s %8s %8s %s" group area x_um y_um masters]
set totals {}
set spare_cells 0
set spare_places {}
set spare_area 0.0
set farthest 0.0
foreach group $groups {
  lassign $group tag kind x y
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  set members {}
  foreach {function kind_of} $spare_gates {
    lappend members [list $function [nearby_master $kind_of $cx $cy]]
  }
  foreach {function master} $spare_fixed {
    lappend members [list $function $master]
  }
  # Widest first, so that the flops sit nearest the point
  set members [lsort -decreasing -command {apply {{a b} {
    expr {[[[ord::get_db] findMaster [lindex $a 1]] getWidth] - [[[ord::get_db] findMaster [lindex $b 1]] getWidth]}
  }}} $members]

  # A group inside an SRAM channel's region joins the region's group, which
  # detailed placement otherwise keeps it out of
  set region_group ""
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$cx >= [$box xMin] && $cx <= [$box xMax] && $cy >= [$box yMin] && $cy <= [$box yMax]} {
        set region_group [$block findGroup [$region getName]]
      }
    }
  }

  set counters {}
  set made {}
  foreach member $members {
    lassign $member function master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { fail "spares: no master $master_name" }
    set n [expr {[dict exists $counters $function] ? [dict get $counters $function] : 0}]
    dict set counters $function [expr {$n + 1}]
    set name "spare_${tag}_$function$n"
    set place [free_place $cx $cy [$master getWidth]]
    if {$place eq ""} { fail "spares: no free site for $name within $spare_search um of ($x, $y)" }
    lassign $place index px py orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    if {$region_group ne ""} { $region_group addInst $inst }
    lappend spans($index) [list $px [expr {$px + [$master getWidth]}]]
    dict set made $function$n $inst
    lappend spare_places $inst $px $py
    dict incr totals $master_name
    incr spare_cells
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    set distance [expr {hypot([microns [expr {$px - $cx}]], [microns [expr {$py - $cy}]])}]
    set farthest [expr {max($farthest, $distance)}]
  }

  # Tie every input: clears and sets inactive high, all else low; the
  # multiplexer drives the clear flop's data pin, as scan gives it
  set high [odb::dbNet_create $block "spare_${tag}_high"]
  set low [odb::dbNet_create $block "spare_${tag}_low"]
  [[dict get $made tiehigh0] findITerm H] connect $high
  [[dict get $made tielow0] findITerm L] connect $low
  set mux_out [odb::dbNet_create $block "spare_${tag}_mux"]
  [[dict get $made mux0] findITerm Y] connect $mux_out
  [[dict get $made clearflop0] findITerm D] connect $mux_out
  dict for {key inst} $made {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" || ![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      $iterm connect [expr {$pin in {SETN RESETN} ? $high : $low}]
    }
    # Gates keep their masters and pins: no repair, sizing or buffering
    if {![regexp {^(flop|clearflop)} $key]} {
      $inst setDoNotTouch 1
    }
  }
  puts $file [format "%-10s %-8s %8.2f %8.2f %s" $tag $kind $x $y [join [lsort [lmap m $members {lindex $m 1}]] " "]]
}
close $file
global_connect

# Mix of the spares, by master
set mix [open $report.mix.txt w]
puts $mix [format "%-28s %6s" master cells]
foreach master [lsort [dict keys $totals]] {
  puts $mix [format "%-28s %6d" $master [dict get $totals $master]]
}
close $mix
puts [format "spares: %d groups, %d cells, %.1f um2, %.1f%% of %d placed cells; farthest cell %.1f um from its grid point" \
  [llength $groups] $spare_cells $spare_area [expr {100.0 * $spare_cells / $logic_cells}] $logic_cells $farthest]

# Legal sites for every cell; the spares should stay where they were put
set channel_before [channel_cells]
detailed_placement
report_channel_moves $channel_before "detailed placement"
check_placement -verbose
set moved 0.0
foreach {inst px py} $spare_places {
  set location [$inst getLocation]
  set moved [expr {max($moved, abs([lindex $location 0] - $px) / double($dbu) + abs([lindex $location 1] - $py) / double($dbu))}]
}
puts [format "spares: largest move in detailed placement %.2f um" $moved]
if {$moved > $spare_search} { fail "spares: detailed placement moved a spare cell $moved um" }

# Figures, the spares counted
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
puts [format "placed: %d cells with %d spares, utilization %.1f%% with the spares" $cells $spare_cells [expr {100 * $used / $core_area}]]
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v
