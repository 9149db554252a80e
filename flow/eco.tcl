# Timing repair on the routed design

source [file join [file dirname [info script]] setup.tcl]

open_clocked_stage
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set report [file rootname $::env(OUTPUT)]
source [file join [file dirname [info script]] clock_balance.tcl]

# Parasitics of the sign-off run where its folder is given, else extracted here
proc read_parasitics {} {
  global platform
  if {[info exists ::env(SIGNOFF_SPEF)] && [file exists $::env(SIGNOFF_SPEF)/SS.spef]} {
    read_spef -corner slow $::env(SIGNOFF_SPEF)/SS.spef
    read_spef -corner fast $::env(SIGNOFF_SPEF)/FF.spef
    puts "parasitics: sign-off's, from $::env(SIGNOFF_SPEF)"
  } else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    puts "parasitics: extracted"
  }
}

proc limit_misses {} {
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [regexp -all {\(VIOLATED\)} $limits]
}

proc report_figures {label} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps; %d limit misses" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [limit_misses]]
}

# Route the changed nets, fill the rows anew and extract again
proc route_changes {} {
  global route_bottom_layer route_top_layer pin_access_layer report fill_cells platform
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -via_in_pin_bottom_layer $pin_access_layer -via_in_pin_top_layer $pin_access_layer \
    -output_drc $report.drc.rpt
  filler_placement $fill_cells
  global_connect
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

# Masters of every cell, to tell the cells that a change adds or resizes
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalize only the cells added or resized since the masters were taken. A
# free legalization of the routed layout moved 14,785 cells by up to 155 um.
proc legalize_changes {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before [channel_cells]
  detailed_placement
  report_channel_moves $before "the routed repair"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Take out the fill cells, never the decaps, before cells move
proc remove_fill {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Time every output also as the hand-off views do. A view gives an output's
# budget as a number against the clock port, counted from the reference
# register's early arrival at SS, and so loses the reconvergence credit that
# the reference pin earns here (about 20 ps at SS). Repair and leakage
# recovery then keep that credit and a margin on every output path, so that no
# view reads an output below the floors.
proc time_outputs_as_views {} {
  set written [file rootname $::env(OUTPUT)].written.sdc
  write_sdc -digits 3 $written
  set channel [open $written]
  set lines [split [read $channel] "\n"]
  close $channel
  set count 0
  foreach line $lines {
    if {![regexp {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -max -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
          $line -> budget clock reference ports]} continue
    with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $reference]}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):" $text -> early]} {
      fail "no arrival of $clock at $reference"
    }
    set_output_delay [expr {$budget - $early + $::view_output_margin}] -clock [get_clocks $clock] -max -add_delay [get_ports $ports]
    incr count
  }
  if {$count == 0} {
    fail "no output budget with a reference pin in $written"
  }
  puts [format "outputs as the views time them, %.0f ps over: %d budgets; setup WNS %.1f ps" $::view_output_margin $count [sta::worst_slack -max]]
}

read_parasitics
report_figures "routed"
report_free_sites "for the routed repair"
hold_spares

# Drive the SRAM clock trees from stronger gates
# Each SRAM bank's clock gate feeds a tree across the die from the top of the
# tone buffer's branch. At FF the SRAMs led their earliest write register by
# as little as -0.1 ps with ICGx1 gates; an ICGx4 gains about 1.4 ps there.
set sram_gate_master ICGx4_ASAP7_75t_L
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set net [[$inst findITerm clk] getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      lappend sram_gates $driver
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
remove_fill
set masters [cell_masters]
foreach gate [lsort -unique $sram_gates] {
  replace_cell [$gate getName] $sram_gate_master
  puts "sram clock: [$gate getName] now $sram_gate_master"
}
legalize_changes $masters
foreach gate [lsort -unique $sram_gates] {
  foreach pin [$gate getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -start_incremental
global_route -end_incremental
route_changes
report_figures "sram gates"

# Balance aclk's tree against clk's on the extracted wires: a buffer at aclk's
# root added or taken off a round, the changed nets routed again. A buffer
# moves aclk by about 24 ps, so a step that leaves the clocks further apart is
# taken back, and the balance ends there.
set lag [clock_lag]
puts [format "clock balance: aclk %.1f ps ahead of clk on the extracted wires" $lag]
set undo 0
set last ""
for {set round 0} {($round < 3 || $undo) && ($undo || abs($lag) > $clock_balance_tolerance)} {incr round} {
  remove_fill
  set masters [cell_masters]
  set before $lag
  if {$undo} {
    set action [expr {$last eq "add" ? "remove" : "add"}]
  } else {
    set action [expr {$lag > 0 ? "add" : "remove"}]
  }
  if {$action eq "add"} {
    set nets [add_balance_buffer]
  } elseif {[llength [balance_buffers]] > 0} {
    set nets [remove_balance_buffer]
  } else {
    puts "clock balance: aclk later than clk with no buffer to take off"
    break
  }
  set last $action
  legalize_changes $masters
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -start_incremental
  global_route -end_incremental
  route_changes
  set lag [clock_lag]
  puts [format "clock balance: %d buffers, aclk %.1f ps ahead of clk on the extracted wires" [llength [balance_buffers]] $lag]
  report_figures "balanced"
  if {$undo} {
    break
  }
  if {abs($lag) >= abs($before)} {
    puts "clock balance: the step left the clocks further apart, taking it back"
    set undo 1
  }
}

# The views' budgets after the balance, which moves aclk's arrivals
time_outputs_as_views

# One round of repair where setup, hold or a limit misses: the repaired nets are
# routed again from what is left of their wires, and the rows filled anew
set rounds 0
while {$rounds < $eco_rounds && ([sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0 || [limit_misses] > 0)} {
  incr rounds
  remove_fill
  set masters [cell_masters]
  global_route -start_incremental
  tool_hook repair
  repair_design
  repair_timing -setup -skip_pin_swap
  repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
  legalize_changes $masters
  check_placement -verbose
  global_route -end_incremental
  route_changes
  report_figures "round $rounds"
}
puts "eco: $rounds rounds"

# Recover leakage where paths have slack to spare: SLVT cells first, each of
# which leaks about eight times an LVT cell at SS, then LVT
source [file join [file dirname [info script]] leakage.tcl]
# Both passes keep the same floors, so that the tolerance is spent once, and
# never below zero
set setup_floor [expr {min([sta::worst_slack -max], $leakage_setup_margin)}]
set hold_floor [expr {min([sta::worst_slack -min], $hold_margin)}]
set setup_floor [expr {$setup_floor - $leakage_tolerance >= 0 ? $setup_floor - $leakage_tolerance : $setup_floor}]
set hold_floor [expr {$hold_floor - $leakage_tolerance >= 0 ? $hold_floor - $leakage_tolerance : $hold_floor}]
recover_leakage $leakage_thresholds $setup_floor $hold_floor $leakage_slew_ceiling SL
recover_leakage $leakage_thresholds $setup_floor $hold_floor $leakage_slew_ceiling L
report_figures "recovered"
check_antennas

# Decaps of the final layout against the specification's sizing
lassign [decap_capacitance] count capacitance
puts [format "decaps: %d cells, %.1f pF of the sized %.1f pF" $count [expr {$capacitance / 1000}] [expr {$decap_target_ff / 1000.0}]]
report_free_sites "after the routed repair"
free_spares
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v
