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
