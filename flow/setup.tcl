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
