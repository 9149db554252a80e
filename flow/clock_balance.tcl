# Balance of aclk's tree against clk's
#
# The tree builder balances each clock alone, and aclk's small tree arrives
# earlier than clk's. Buffers at aclk's root, beside its pin, named
# clock_balance_N (nets clock_balance_net_N) from the register side to the
# pin, delay it. The measure is the mean nominal insertion delay at the
# registers, SRAMs apart, with the constraints' derates left out.

# Mean insertion delay of a clock at its registers, SRAMs apart
proc mean_insertion {clock} {
  global sram_master
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} continue
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} continue
    set total [expr {$total + $value}]
    incr count
  }
  if {$count == 0} {
    fail "$clock: no register clock pin has an arrival"
  }
  expr {$total / $count}
}

# How far aclk's mean arrival lies ahead of clk's, in ps
proc clock_lag {} {
  unset_timing_derate
  set lag [expr {[mean_insertion clk] - [mean_insertion aclk]}]
  read_sdc $::env(SDC)
  return $lag
}

# Balance buffers standing at aclk's root, from the register side to the pin
proc balance_buffers {} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_balance_([0-9]+)$} [$inst getName] -> index]} {
      lappend names [list $index [$inst getName]]
    }
  }
  return [lmap pair [lsort -integer -index 0 $names] {lindex $pair 1}]
}

# Add one buffer between aclk's pin and the buffers there; returns the nets
# whose wires changed
proc add_balance_buffer {} {
  global block clock_balance_buffer
  set port [$block findBTerm aclk]
  set box [[lindex [$port getBPins] 0] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] 3.0]
  set index [llength [balance_buffers]]
  set net [[$port getNet] getName]
  set inst [insert_buffer -net $net -buffer_cell $clock_balance_buffer -location $location \
    -buffer_name clock_balance_$index -net_name clock_balance_net_$index]
  if {[catch {$inst getName}]} {
    set inst [$block findInst [get_full_name $inst]]
  }
  # Name the buffer and its net by their place in the chain
  $inst rename clock_balance_$index
  set output [[$inst findITerm Y] getNet]
  $output rename clock_balance_net_$index
  puts "clock balance: added [$inst getName]"
  return [list $net [$output getName]]
}

# Take off the buffer nearest aclk's pin: its loads join the pin's net;
# returns the nets whose wires changed
proc remove_balance_buffer {} {
  global block
  set name [lindex [balance_buffers] end]
  if {$name eq ""} {
    fail "no balance buffer to take off"
  }
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  return [list [$input getName]]
}

# Add buffers on the estimate until aclk's lag falls to the target, within
# half a buffer; returns the number added
proc balance_clocks {target} {
  set lag [clock_lag]
  set step 0.0
  set added 0
  puts [format "clock balance: aclk %.1f ps ahead of clk, target %.1f ps" $lag $target]
  while {$added < $::clock_balance_limit && $lag - $target > $step / 2} {
    add_balance_buffer
    estimate_parasitics -global_routing
    set before $lag
    set lag [clock_lag]
    set step [expr {$before - $lag}]
    incr added
    puts [format "clock balance: buffer %d adds %.1f ps, aclk %.1f ps ahead of clk" $added $step $lag]
  }
  puts "clock balance: $added buffers at the aclk root"
  return $added
}
