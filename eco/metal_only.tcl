# Metal-only change on spare cells

source [file join [file dirname [info script]] .. flow settings.tcl]

namespace eval metal_only {
  variable block ""
  variable routed 0
  variable taken {}
  variable touched {}
  variable lost {}
  variable off_chains {}
}

# List the spare functions that a change may use: every gate and flop of a
# group, not its ties
proc metal_only::functions {} {
  global spare_gates spare_fixed
  set functions {}
  foreach {function kind} [concat $spare_gates $spare_fixed] {
    if {$function ni {tiehigh tielow} && $function ni $functions} {
      lappend functions $function
    }
  }
  return $functions
}

# Split a spare name (spare_<column>_<row>_<function><n>) into group tag and function
proc metal_only::parse {name} {
  if {![regexp {^spare_([0-9]+_[0-9]+)_([a-z]+)([0-9]+)$} $name -> tag function]} {
    return {}
  }
  return [list $tag $function]
}

proc metal_only::is_flop {name} {
  return [expr {[lindex [parse $name] 1] in {flop clearflop}}]
}

proc metal_only::is_clocked {name} {
  return [expr {[lindex [parse $name] 1] in {flop clearflop clockgate}}]
}

proc metal_only::is_tie {name net} {
  lassign [parse $name] tag
  return [expr {$net ne "NULL" && [$net getName] in [list spare_${tag}_high spare_${tag}_low]}]
}

proc metal_only::net_name {net} {
  return [expr {$net eq "NULL" ? "(open)" : [$net getName]}]
}

proc metal_only::instance {name} {
  variable block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "metal-only: no instance $name" }
  return $inst
}

proc metal_only::pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal-only: [$inst getName] has no pin $pin" }
  return $iterm
}

proc metal_only::net {name} {
  variable block
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "metal-only: no net $name" }
  return $net
}

# Record a net whose pins change; a net that loses a pin is rerouted whole,
# one that only gains a pin may keep its wires
proc metal_only::touch {net {lost_pin 0}} {
  variable touched
  variable lost
  if {$net eq "NULL"} return
  if {[$net getName] ni $touched} {
    lappend touched [$net getName]
  }
  if {$lost_pin && [$net getName] ni $lost} {
    lappend lost [$net getName]
  }
}

proc metal_only::check_taken {name} {
  variable taken
  if {[llength [parse $name]] && ![dict exists $taken $name]} {
    error "metal-only: spare $name is not taken"
  }
}

# Find the driver of a net: an input port or an output pin
proc metal_only::driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  return ""
}

# Start on the database that the caller has read: on a routed one the global
# router starts its incremental mode now, so that it sees every edit, with its
# routes of new wires up to the top layer given
proc metal_only::begin {{top ""}} {
  variable block [ord::get_db_block]
  variable routed 0
  variable top_layer $top
  global route_bottom_layer route_top_layer
  variable taken {}
  variable touched {}
  variable lost {}
  variable off_chains {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    if {$top_layer eq ""} { set top_layer $route_top_layer }
    set_routing_layers -signal $route_bottom_layer-$top_layer
    global_route -start_incremental
    puts "metal-only: routed database, incremental global routing started"
  } else {
    puts "metal-only: placed database, not routed"
  }
}

# Take spares for the change: dont_touch cleared on exactly these
proc metal_only::take {names} {
  variable block
  variable taken
  if {$block eq ""} { error "metal-only: begin first" }
  set functions [functions]
  foreach name $names {
    set parts [parse $name]
    if {![llength $parts] || [lindex $parts 1] ni $functions} {
      error "metal-only: $name is not a spare gate or flop"
    }
    instance $name
  }
  # Take a clear flop only with its group's multiplexer, which drives its D
  foreach name $names {
    lassign [parse $name] tag function
    if {$function eq "clearflop" && "spare_${tag}_mux[string range $name [string length spare_${tag}_clearflop] end]" ni $names} {
      error "metal-only: $name is taken without its multiplexer spare_${tag}_mux[string range $name [string length spare_${tag}_clearflop] end]"
    }
  }
  foreach name $names {
    set inst [instance $name]
    dict set taken $name 1
    $inst setDoNotTouch 0
  }
  puts "metal-only: took [llength $names] spares: [join $names { }]"
}

# Free a spare input from its tie and connect it to a net
proc metal_only::free_input {spare pin net_name} {
  check_taken $spare
  set inst [instance $spare]
  set iterm [pin $inst $pin]
  set old [$iterm getNet]
  if {![is_tie $spare $old]} {
    error "metal-only: $spare/$pin is on [net_name $old], not its group's tie"
  }
  if {[is_clocked $spare] && $pin eq "CLK"} {
    error "metal-only: $spare/CLK goes on a clock leaf by clock_spare"
  }
  set net [net $net_name]
  $iterm disconnect
  $iterm connect $net
  touch $old 1
  touch $net
  puts "metal-only: $spare/$pin from [net_name $old] to $net_name"
}

# Connect an open spare output to a net that has no driver yet
proc metal_only::connect_output {spare pin net_name} {
  check_taken $spare
  set inst [instance $spare]
  set iterm [pin $inst $pin]
  if {![$iterm isOutputSignal]} { error "metal-only: $spare/$pin is not an output" }
  if {[$iterm getNet] ne "NULL"} { error "metal-only: $spare/$pin already drives [net_name [$iterm getNet]]" }
  set net [net $net_name]
  set driver [driver $net]
  if {$driver ne ""} { error "metal-only: $net_name is already driven by $driver" }
  $iterm connect $net
  touch $net
  puts "metal-only: $spare/$pin drives $net_name"
}

# Move a pin of the existing logic to another net, or leave it open with an
# empty name
proc metal_only::move_pin {name pin net_name} {
  check_taken $name
  set inst [instance $name]
  set iterm [pin $inst $pin]
  set old [$iterm getNet]
  if {$net_name ne ""} {
    set net [net $net_name]
    if {[$iterm isOutputSignal] && [driver $net] ne ""} {
      error "metal-only: $net_name is already driven by [driver $net]"
    }
  }
  if {$old ne "NULL"} { $iterm disconnect }
  touch $old 1
  if {$net_name ne ""} {
    $iterm connect $net
    touch $net
  }
  puts "metal-only: $name/$pin from [net_name $old] to [expr {$net_name eq "" ? "(open)" : $net_name}]"
}

proc metal_only::create_net {name} {
  variable block
  if {[$block findNet $name] ne "NULL"} { error "metal-only: net $name exists" }
  touch [odb::dbNet_create $block $name]
  puts "metal-only: new net $name"
}

# Trace a net to the input port at the root of its clock tree, through buffers,
# inverters and clock gates, and list the gates; empty off a clock tree
proc metal_only::clock_source {net} {
  variable sources
  set key [$net getName]
  if {[info exists sources($key)]} { return $sources($key) }
  set sources($key) {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set sources($key) [list [$bterm getName] {}]
      return $sources($key)
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend inputs $input }
    }
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      set input [$inst findITerm CLK]
      set gate [$inst getName]
    } elseif {[llength $inputs] == 1 && ![[$inst getMaster] isSequential]} {
      set input [lindex $inputs 0]
      set gate ""
    } else {
      break
    }
    if {[$input getNet] eq "NULL"} break
    set above [clock_source [$input getNet]]
    if {[llength $above]} {
      lassign $above port gates
      if {$gate ne ""} { lappend gates $gate }
      set sources($key) [list $port $gates]
    }
    break
  }
  return $sources($key)
}

# Put the clock pin of a spare flop or clock gate on a leaf net of its clock
# domain whose path from the port passes exactly the clock gates named, in
# order from the port: the clock net of the flop named, or else of the nearest
# flop with that path. A leaf behind a further gate opens only when that gate
# does, so gates are named, never found, and a named flop behind any other gate
# is refused.
proc metal_only::clock_spare {spare port {gates {}} {flop ""}} {
  variable block
  variable sources
  check_taken $spare
  if {![is_clocked $spare]} { error "metal-only: $spare is not a spare flop or clock gate" }
  array unset sources
  set inst [instance $spare]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {$flop ne ""} {
    set candidates [list [instance $flop]]
  } else {
    set candidates [$block getInsts]
  }
  set best ""
  set best_distance 1e30
  set refused ""
  foreach candidate $candidates {
    set master [$candidate getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} continue
    if {[string match spare_* [$candidate getName]]} continue
    set clock [$candidate findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set box [$candidate getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance >= $best_distance} continue
    set source [clock_source [$clock getNet]]
    if {![llength $source] || [lindex $source 0] ne $port || [lindex $source 1] ne $gates} {
      if {$flop ne ""} {
        set refused [expr {[llength $source] ? "from [lindex $source 0] through [expr {[llength [lindex $source 1]] ? [join [lindex $source 1] {, }] : {no clock gate}}]" : "on no clock tree"}]
      }
      continue
    }
    set best $candidate
    set best_distance $distance
  }
  set path [expr {[llength $gates] ? "through exactly [join $gates {, }]" : "through no clock gate"}]
  if {$best eq "" && $flop ne ""} {
    error "metal-only: $flop is clocked $refused, not from $port $path"
  }
  if {$best eq ""} {
    error "metal-only: no flop of $port $path"
  }
  set leaf [[$best findITerm CLK] getNet]
  set iterm [$inst findITerm CLK]
  set old [$iterm getNet]
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $leaf
  touch $old 1
  touch $leaf
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "metal-only: %s/CLK on %s, the clock of %s %.1f um away, from %s %s" $spare [$leaf getName] [$best getName] \
    [expr {$best_distance / $dbu}] $port $path]
  return [$leaf getName]
}

# Leave a used spare flop off the scan chains, its scan pins on their tie, with
# the reason printed. Joining a chain is not offered here: it changes the chain
# order, lengths and chain list that the scan checks read.
proc metal_only::leave_off_chains {spare reason} {
  variable off_chains
  check_taken $spare
  if {![is_flop $spare]} { error "metal-only: $spare is not a spare flop" }
  set inst [instance $spare]
  foreach pin {SE SI} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && ![is_tie $spare [$iterm getNet]]} {
      error "metal-only: $spare/$pin is on [net_name [$iterm getNet]], not its tie"
    }
  }
  dict set off_chains $spare $reason
  puts "metal-only: $spare off the scan chains: $reason"
}

# Give the spares back: dont_touch set again on exactly the gates taken; flops
# stay free. A flop or clock gate that drives a net must be clocked, and a
# flop must have its scan reason.
proc metal_only::give_back {} {
  variable taken
  variable off_chains
  foreach name [dict keys $taken] {
    if {![is_clocked $name]} continue
    set inst [instance $name]
    set drives 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set drives 1 }
    }
    if {!$drives} continue
    if {[is_tie $name [[$inst findITerm CLK] getNet]]} {
      error "metal-only: spare $name drives a net but is not clocked"
    }
    if {[is_flop $name] && ![dict exists $off_chains $name]} {
      error "metal-only: spare flop $name has no scan reason"
    }
  }
  set gates 0
  set flops 0
  foreach name [dict keys $taken] {
    set inst [instance $name]
    if {[is_flop $name]} {
      $inst setDoNotTouch 0
      incr flops
    } else {
      $inst setDoNotTouch 1
      incr gates
    }
  }
  set taken {}
  puts "metal-only: gave back $gates gates, dont_touch again, and $flops flops, free"
}

# Take the wires off the touched nets that are routed anew: new nets, nets
# that lost a pin, and with keep 0 every touched net; give the kept ones
proc metal_only::take_wires {keep} {
  variable block
  variable touched
  variable lost
  set kept {}
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    if {$keep && $name ni $lost} {
      lappend kept $name
      continue
    }
    odb::dbWire_destroy [$net getWire]
  }
  return $kept
}

# Route the touched nets on a routed database: the wires of new nets and of
# nets that lost a pin taken out (of every touched net with keep 0), those of
# nets that only gained a pin kept, then global and detailed routing of what
# changed, the global routes of its new wires up to begin's top layer (the
# detailed router keeps the flow's layers, since a lower top layer reroutes
# every net that has wires above it); cells and fill stay. Gives the router's violation count, or
# "skipped" on a placed database.
proc metal_only::route {report {keep 1}} {
  variable top_layer
  variable block
  variable routed
  variable touched
  variable lost
  global route_bottom_layer route_top_layer pin_access_layer
  if {!$routed} {
    puts "metal-only: placed database, routing of the [llength $touched] touched nets skipped"
    return skipped
  }
  set kept [take_wires $keep]
  puts "metal-only: [llength $kept] nets that only gained a pin keep their wires: [join $kept { }]"
  global_route -end_incremental
  puts "metal-only: global routes of the new wires on $route_bottom_layer to $top_layer"
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -via_in_pin_bottom_layer $pin_access_layer -via_in_pin_top_layer $pin_access_layer \
    -output_drc $report.drc.rpt
  set antennas [check_antennas -report_file $report.antenna.rpt]

  # Mend antennas with metal bridges only, as the flow's routing does, since a
  # diode would be a new cell
  if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
      -via_in_pin_bottom_layer $pin_access_layer -via_in_pin_top_layer $pin_access_layer \
      -output_drc $report.drc.rpt
    set antennas [check_antennas -report_file $report.antenna.rpt]
  }
  set open {}
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open $name
    }
  }
  set file [open $report.drc.rpt]
  set text [read $file]
  close $file
  set violations [regexp -all -line {^\s*violation type} $text]
  if {$violations == 0 && [string trim $text] ne ""} { error "metal-only: $report.drc.rpt holds no violation that this reads" }
  puts "metal-only: [llength $touched] nets routed again, $violations violations, $antennas antenna nets, [llength $open] left without wires"
  if {[llength $open]} { error "metal-only: nets without wires: [join $open { }]" }
  return $violations
}
