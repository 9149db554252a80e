# Clock tree

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(INPUT)
read_sdc $::env(SDC)
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# Trees of LVT buffers for both clocks, balanced against each other
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
set_propagated_clock [all_clocks]

# Clock the SRAMs ahead of the registers that write them: each SRAM clock gate
# moves from the leaf of its branch to the top of that branch, skipping the
# branch's buffers. The SRAM inputs' 50 ps of hold time then needs no hold
# buffers, and the read data leaves earlier.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks $inst
    }
  }
  return $sinks
}
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set net [[$inst findITerm clk] getNet]
  for {set driver [net_driver $net]} {$driver ne "NULL"} {set driver [net_driver $net]} {
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      lappend sram_gates $cell
      break
    }
    set net [[$cell findITerm A] getNet]
  }
}
foreach gate [lsort -unique $sram_gates] {
  set others 0
  foreach sink [clock_sinks [[$gate findITerm GCLK] getNet]] {
    if {[[$sink getMaster] getName] ne $sram_master} {
      incr others
    }
  }
  if {$others} {
    puts "sram clock: [$gate getName] also clocks $others other cells, left in place"
    continue
  }
  set pin [$gate findITerm CLK]
  set net [$pin getNet]
  set skipped 0
  for {set driver [net_driver $net]} {$driver ne "NULL"} {set driver [net_driver $net]} {
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} break
    set net [[$cell findITerm A] getNet]
    incr skipped
  }
  $pin disconnect
  $pin connect $net
  puts "sram clock: [$gate getName] moved up $skipped buffers to [$net getName]"
}
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    puts [format "sram clock: %s at %.1f ps" [$inst getName] [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
  }
}

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Setup, then hold at both corners, the spares held
hold_spares
tool_hook repair
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
set channel_before [channel_cells]
detailed_placement
report_channel_moves $channel_before "the clock tree stage"
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

free_spares
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v
