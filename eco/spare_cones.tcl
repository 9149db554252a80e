# Changed cones in spare cells

source [file join [file dirname [info script]] metal_only.tcl]

namespace eval metal_only {
  variable reach 20.0
  variable built {}
}

# Strip the drive strength and threshold flavour from a master's name
proc metal_only::function_of {master} {
  regsub {x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master {} function
  return $function
}

proc metal_only::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A spare is free while every input is on its group's tie and every output
# is open
proc metal_only::is_free {inst} {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} { return 0 }
    } elseif {![is_tie $name [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

# Find the free spare gate of a function nearest a point, within reach
proc metal_only::nearest_spare {function x y} {
  variable block
  variable reach
  variable taken
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set best ""
  set best_distance [expr {$reach * $dbu}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![llength [parse $name]] || [is_clocked $name] || [dict exists $taken $name]} continue
    if {[function_of [[$inst getMaster] getName]] ne $function || ![is_free $inst]} continue
    lassign [centre $inst] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance <= $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal-only: no free spare $function within $reach um"
  }
  return [list $best [expr {$best_distance / $dbu}]]
}

# Give the pin that carries a register pin's data: the register's own, or
# the B2 input of the multiplexer that the scan stage put before a flop with
# set or clear
proc metal_only::data_pin {register pin} {
  set iterm [pin [instance $register] $pin]
  set net [$iterm getNet]
  if {$pin eq "D" && $net ne "NULL"} {
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && [string match scan_mux_* [$driver getName]]} {
        return [list [$driver getName] B2]
      }
    }
  }
  return [list $register $pin]
}

# Name the database net of a net of the changed cones, as eco/cones.py
# describes it: its driver's kind, and the name in the start design
proc metal_only::cone_net {net kind source pin} {
  variable block
  switch -- $kind {
    cone { return eco_[string trim $net _] }
    existing {
      if {[$block findNet $source] eq "NULL"} { error "metal-only: no net $source in the database" }
      return $source
    }
    register {
      set iterm [pin [instance $source] $pin]
      if {[$iterm getNet] eq "NULL"} { error "metal-only: $source/$pin is open" }
      return [[$iterm getNet] getName]
    }
    port {
      set bterm [$block findBTerm $source]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "metal-only: no port net $source" }
      return [[$bterm getNet] getName]
    }
    default { error "metal-only: net $net of the cones is $kind" }
  }
}

# Build the changed cones of eco/cones.py's Tcl lists in spares near the
# changed registers: a spare of the same function for each gate, the new nets
# made, each changed register pin (or its scan multiplexer's data input) moved
# to its new net. Registers are not mapped here, since a spare flop needs its
# clock gates named.
proc metal_only::build_cones {} {
  global eco_registers eco_removed eco_cells eco_changed eco_nets eco_dropped
  variable built
  if {[llength $eco_registers] || [llength $eco_removed]} {
    error "metal-only: the cones add or remove registers, which a change maps by hand"
  }
  if {![llength $eco_changed]} { error "metal-only: the cones change no register pin" }

  # Centre the search on the changed registers
  set xs {}
  set ys {}
  foreach change $eco_changed {
    lassign [centre [instance [lindex $change 0]]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {([join $xs +]) / double([llength $xs])}]
  set y [expr {([join $ys +]) / double([llength $ys])}]

  # Name each net in the database, and make the new ones
  set names {}
  foreach entry $eco_nets {
    lassign $entry net kind source pin
    dict set names $net [cone_net $net $kind $source $pin]
  }
  foreach entry $eco_nets {
    if {[lindex $entry 1] eq "cone"} { create_net [dict get $names [lindex $entry 0]] }
  }

  # Take a spare for each gate
  set spares {}
  set built {}
  foreach cell $eco_cells {
    lassign $cell name master
    lassign [nearest_spare [function_of $master] $x $y] spare distance
    take [list $spare]
    dict set spares $name $spare
    lappend built [list $name $master $spare [[[instance $spare] getMaster] getName] $distance]
    puts [format "metal-only: %s (%s) on %s (%s), %.1f um from the changed registers" \
      $name $master $spare [[[instance $spare] getMaster] getName] $distance]
  }

  # Connect the inputs, then the outputs
  foreach cell $eco_cells {
    lassign $cell name master pins
    set spare [dict get $spares $name]
    foreach {pin net} $pins {
      if {![[pin [instance $spare] $pin] isOutputSignal]} {
        free_input $spare $pin [dict get $names $net]
      }
    }
  }
  foreach cell $eco_cells {
    lassign $cell name master pins
    set spare [dict get $spares $name]
    foreach {pin net} $pins {
      if {[[pin [instance $spare] $pin] isOutputSignal]} {
        connect_output $spare $pin [dict get $names $net]
      }
    }
  }

  # Move each changed register pin to its new net
  foreach change $eco_changed {
    lassign $change register pin net
    lassign [data_pin $register $pin] target target_pin
    move_pin $target $target_pin [dict get $names $net]
  }

  # Leave the gates that drop out placed, with their inputs connected
  if {[llength $eco_dropped]} {
    puts "metal-only: [llength $eco_dropped] gates of the old cones stay placed: [join $eco_dropped { }]"
  }
  give_back
  return $built
}

# Write the change before routing, for the route with every other wire held:
# the wires of the nets routed anew taken off, and beside the DEF the touched
# nets, each routed anew or gaining a pin
proc metal_only::write_change {def} {
  variable block
  variable touched
  variable lost
  take_wires 1
  write_def $def
  set file [open [file rootname $def].nets w]
  foreach name $touched {
    puts $file "$name [expr {$name in $lost || [[$block findNet $name] getWire] eq "NULL" ? "anew" : "gains"}]"
  }
  close $file
  puts "metal-only: the change before routing written to $def, [llength $touched] nets to route"
}
