# Clock edges at the clock pins

# Read the libraries of one corner and the netlist and SPEF views
foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# Read the project's constraints after the tree without their driving cells,
# and keep the driver and the derates for the steps below
set channel [open $::env(SDC)]
set lines [split [read $channel] "\n"]
close $channel
set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $drivers] != 1 || ![regexp {\-lib_cell\s+(\S+)} [lindex $drivers 0] -> driver]
    || ![regexp {\-pin\s+(\S+)} [lindex $drivers 0] -> driver_pin]} {
  puts "clock edges: FAIL, the constraints hold [llength $drivers] driving cell lines, not one with -lib_cell and -pin"
  exit 1
}
set derates [lsearch -all -inline -regexp $lines {^\s*set_timing_derate\s}]
set constraints [file rootname $::env(OUTPUT)].sdc
set channel [open $constraints w]
puts -nonewline $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $channel
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Drive every input but the clock pins from sign-off's driving cell
set clocks {clk aclk}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clocks} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell $driver -pin $driver_pin $data_inputs

# A pin's edge is sharp or the driving cell's. The timer cannot take a driving
# cell off a port, so each session fixes the edge at clk and sets aclk's sharp
# first.
proc drive {port edge} {
  global driver driver_pin
  if {$edge eq "sharp"} {
    set_input_transition 0 [get_ports $port]
  } else {
    set_driving_cell -lib_cell $driver -pin $driver_pin [get_ports $port]
  }
}

proc slack {value} {
  if {$value eq "" || $value eq "INF" || $value eq "-INF" || abs($value) > 1e29} {
    return none
  }
  return [format %.3f $value]
}

set figures [open $::env(OUTPUT) w]
set clk_edge $::env(CLK_EDGE)
drive clk $clk_edge
foreach aclk_edge {sharp buffer} {
  drive aclk $aclk_edge
  puts "clock edges: clk $clk_edge, aclk $aclk_edge"

  # Find the worst path between the clocks, each way, setup and hold
  foreach {from to} {aclk clk clk aclk} {
    foreach {side delay} {setup max hold min} {
      set path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
      if {[llength $path] == 0} {
        puts $figures "slack\t$clk_edge\t$aclk_edge\t$from\t$to\t$side\tnone\t-\t-"
        continue
      }
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts $figures "slack\t$clk_edge\t$aclk_edge\t$from\t$to\t$side\t[slack [get_property $path slack]]\t$start\t$end"
    }
  }

  # Measure the nominal insertion at every register and SRAM, then set the
  # derates again
  unset_timing_derate
  foreach clock $clocks {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set early [slack [get_property $pin arrival_min_rise]]
      set late [slack [get_property $pin arrival_max_rise]]
      if {$early ne "none" && $late ne "none"} {
        lappend arrivals [list $early $late]
      }
    }
    if {[llength $arrivals] == 0} {
      puts $figures "insertion\t$clk_edge\t$aclk_edge\t$clock\tnone\tnone\tnone\t0"
      continue
    }
    set sum 0.0
    foreach entry $arrivals {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    set minimum [tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 0}]]
    set maximum [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
    puts $figures "insertion\t$clk_edge\t$aclk_edge\t$clock\t$minimum\t[format %.3f [expr {$sum / [llength $arrivals]}]]\t$maximum\t[llength $arrivals]"
  }
  foreach line $derates {
    eval $line
  }
}
close $figures
puts "clock edges: $::env(OUTPUT)"
