# Port timing of the hand-off views

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the libraries of one corner
foreach library $::env(LIBS) {
  read_liberty $library
}

# Read the design: the final database, the netlist view, or a wrapper
# that holds the block as one cell of its Liberty view
if {[info exists ::env(DB)]} {
  read_db $::env(DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}

# Read the constraints: the project's own after the tree, or a view's
if {[info exists ::env(SIGNOFF_MODE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics on every net that has a load: the extraction leaves out nets
# that only a driver touches
set figures [open $::env(OUTPUT) w]
if {[info exists ::env(SPEF)]} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    puts "views timing: FAIL, no parasitic annotation report"
    exit 1
  }
  set loaded 0
  set dangling 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      set net [get_nets -of_objects [get_pins $name]]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
      if {[llength $loads] + [llength $ports] > 0} {
        incr loaded
        puts "views timing: $name drives [llength $loads] pins without parasitics"
      } else {
        incr dangling
      }
    }
  }
  puts $figures "unannotated_loaded\t$loaded"
  puts $figures "unannotated_dangling\t$dangling"
}

# Worst slack, and at every port
proc slack {value} {
  if {$value eq "" || $value eq "INF" || $value eq "-INF" || abs($value) > 1e29} {
    return none
  }
  return [format %.3f $value]
}
puts $figures "setup_wns\t[slack [sta::worst_slack -max]]"
puts $figures "hold_wns\t[slack [sta::worst_slack -min]]"
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
foreach direction {input output} {
  set ports {}
  foreach object [all_${direction}s] {
    lappend ports [list [get_full_name $object] $object]
  }
  foreach entry [lsort -index 0 $ports] {
    lassign $entry port object
    set kind [expr {$port in $sources ? "clock" : $direction}]
    puts $figures "port\tsetup\t$kind\t$port\t[slack [get_property $object slack_max]]"
    puts $figures "port\thold\t$kind\t$port\t[slack [get_property $object slack_min]]"
  }
}

# Clock insertion at the flops, latches and SRAMs, with the derates (early
# and late) and without them (nominal)
proc insertion {figures label} {
  global sram_master
  foreach clock [lmap object [all_clocks] {get_full_name $object}] {
    set early {}
    set late {}
    foreach {kind pins} [list flop [all_registers -clock $clock -edge_triggered -clock_pins] \
                              latch [all_registers -clock $clock -level_sensitive -clock_pins]] {
      foreach pin $pins {
        set sink [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master ? "sram" : $kind}]
        set minimum [slack [get_property $pin arrival_min_rise]]
        set maximum [slack [get_property $pin arrival_max_rise]]
        if {$minimum eq "none" || $maximum eq "none"} continue
        dict lappend early $sink $minimum
        dict lappend late $sink $maximum
      }
    }
    dict for {sink values} $early {
      puts $figures "insertion\t$label\t$clock\t$sink\t[tcl::mathfunc::min {*}$values]\t[tcl::mathfunc::max {*}[dict get $late $sink]]\t[llength $values]"
    }
  }
}
insertion $figures derated
unset_timing_derate
insertion $figures nominal
close $figures
puts "views timing: $::env(OUTPUT)"
