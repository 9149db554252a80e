# Libraries for every stage

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
set flow_folder [file dirname [info script]]

# Read the physical views when a stage starts from a netlist
proc read_views {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
}

# Slow corner, LVT first, the SRAM last; the fast corner too where a stage
# repairs hold
if {[info exists ::env(FAST_LIBS)]} {
  define_corners slow fast
  foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
  }
  foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
  }
} else {
  foreach library $::env(SLOW_LIBS) {
    read_liberty $library
  }
}

# Wire values of the platform
proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
}

# Settings of the tool that runs the stage, from the hooks folder that the make
# include names
proc tool_hook {name} {
  if {[info exists ::env(HOOKS)]} {
    set hook [file join $::env(HOOKS) $name.tcl]
    if {[file exists $hook]} {
      uplevel #0 [list source $hook]
    }
  }
}

# Open a stage after the clock tree: the last stage's database, the
# constraints read again once the tree is built, so that the port budgets
# count from its arrival, and the clocks propagated
proc open_clocked_stage {} {
  uplevel #0 {
    read_db $::env(INPUT)
    read_sdc $::env(SDC)
    set_wire_values
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
  }
}

# Stop on a failed check
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Spare cells (flow/spare.tcl) stay as the spare stage placed them. Their gates
# are dont_touch in the database; their flops stay free there, since the tree
# builder stops on a dont_touch flop, so a stage that changes cells holds every
# spare cell and net by name while it works and frees the flops and nets after
proc hold_spares {} {
  set ::held_spares {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::held_spares $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::held_spares $net
    }
  }
  puts "spares: [llength $::held_spares] flops and nets held for the stage"
}

proc free_spares {} {
  foreach object $::held_spares {
    $object setDoNotTouch 0
  }
  set ::held_spares {}
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Cells that stand in an SRAM channel region, with their places, ahead of a
# legalization
proc channel_cells {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set inside {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {[in_boxes $boxes $x $y]} {
      dict set inside [$inst getName] [list $x $y]
    }
  }
  return [list $boxes $inside]
}

proc in_boxes {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# Report the cells that a legalization took out of the channel regions.
# Repair's cells join no region, so a buffer that serves a channel net can be
# placed out of the channel.
proc report_channel_moves {before stage} {
  lassign $before boxes inside
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set largest 0.0
  set farthest ""
  dict for {name place} $inside {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign [$inst getLocation] x y
    if {[in_boxes $boxes $x $y]} continue
    incr count
    set move [expr {(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double($dbu)}]
    if {$move > $largest} {
      set largest $move
      set farthest $name
    }
  }
  puts [format "channel regions: %d cells moved out in %s, the largest move %.1f um%s" \
    $count $stage $largest [expr {$count ? " ($farthest)" : ""}]]
}

# Capacitance of the decaps in the layout, in fF, by the specification's
# figure for each cell
proc decap_capacitance {} {
  global decap_cells
  array set cell_capacitance $decap_cells
  set count 0
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[info exists cell_capacitance($name)]} {
      incr count
      set total [expr {$total + $cell_capacitance($name)}]
    }
  }
  return [list $count $total]
}

# Free row sites, fill cells counted as free: what the routed repair can
# still place cells in
proc report_free_sites {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy]}]
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set free [expr {($rows - $used) / $dbu / $dbu}]
  puts [format "free sites: %.0f um2, %.1f%% of the rows, %s" $free [expr {100 * ($rows - $used) / $rows}] $stage]
  return $free
}

# Spare group centres, each {kind x y} in um, set as the global centres with
# the areas and SRAM boxes: the band under the SRAM row and the channels beside
# each SRAM, halos left out, each cut into cells of about the grid's pitch.
# Placement keeps room at them where the outline asks for it, and the spare
# stage puts the groups there.
proc spare_centres {} {
  uplevel #0 {
    set core [$block getCoreArea]
    set core_left [expr {double([$core xMin]) / $dbu}]
    set core_right [expr {double([$core xMax]) / $dbu}]
    set core_bottom [expr {double([$core yMin]) / $dbu}]
    set core_top [expr {double([$core yMax]) / $dbu}]
    set srams {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $sram_master} {
        set box [$inst getBBox]
        lappend srams [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
    if {[llength $srams] == 0} { fail "no SRAM found" }
    set srams [lsort -real -index 0 $srams]
    set sram_bottom [tcl::mathfunc::min {*}[lmap box $srams {lindex $box 1}]]
    set sram_top [tcl::mathfunc::max {*}[lmap box $srams {lindex $box 3}]]
    set areas [list [list band $core_left $core_bottom $core_right [expr {$sram_bottom - $macro_halo}]]]
    set start $core_left
    foreach box [concat $srams [list {}]] {
      set end [expr {[llength $box] ? [lindex $box 0] - $macro_halo : $core_right}]
      if {$end - $start >= $spare_channel_width} {
        lappend areas [list channel $start $sram_bottom $end $sram_top]
      }
      if {[llength $box]} { set start [expr {[lindex $box 2] + $macro_halo}] }
    }

    # Group centres: each area cut into cells of about the grid's pitch
    set centres {}
    foreach area $areas {
      lassign $area kind x0 y0 x1 y1
      set columns [expr {max(1, round(($x1 - $x0) / $spare_pitch))}]
      set rows [expr {max(1, round(($y1 - $y0) / $spare_pitch))}]
      if {$kind eq "band" && $spare_band_rows > 0} {
        set rows $spare_band_rows
      }
      for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
          set x [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}]
          set y [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $rows}]
          set x [expr {min(max($x, $core_left + $spare_edge_margin + $spare_half_width), $core_right - $spare_edge_margin - $spare_half_width)}]
          set y [expr {min(max($y, $core_bottom + $spare_edge_margin + $spare_half_width), $core_top - $spare_edge_margin - $spare_half_width)}]
          lappend centres [list $kind $x $y]
        }
      }
    }
  }
  return $::centres
}
