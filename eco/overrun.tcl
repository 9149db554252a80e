# EVENTS.OVERRUN in spare cells on release 2.0's routed database
#
# The gate-level change, written by hand on release 2.0's nets (the RTL is
# the patched copy's u_csr):
#
#   keep_n  = clear5 | ~overrun           AO21  (we & wdata[5]) | overrun_n
#   armed_n = clear0 | ~done_bit          AO32  (we & wdata[0] & 1) | (events0_n & 1)
#   next_n  = (~event_done | armed_n) & keep_n          OA22, B2 held low
#   next    = ~next_n                     INV
#   D       = next                        the clear flop's multiplexer, B1 high
#   overrun register: RESETN on the EVENTS reset, clock of u_csr.events[0]
#   read_n  = (~events_read | overrun_n) & old_term     OA21, into the bit-5
#             read term ahead of the last main-window gate
#
# so overrun' = event_done & events[0] & ~clear0 | overrun & ~clear5, and
# read_data[5] = events_read & overrun.
#
# Every net of release 2.0 that the change reads is named and then checked by
# its structure, so a base that differs stops the script.

source [file join [file dirname [info script]] metal_only.tcl]

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set group 3_1

proc fail {message} {
  puts "eco: FAIL, $message"
  exit 1
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { fail "no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "[$inst getName]/$pin is open" }
  return [[$iterm getNet] getName]
}

# Follow a net up through inverters and buffers to a register's output, and
# give the register, its pin and whether the net is inverted from its state
proc source_of {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set inverted 0
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[regexp {^INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^BUF} $master]} {
      if {$pin eq "QN"} { set inverted [expr {!$inverted}] }
      return [list [$inst getName] $pin $inverted]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc is_from {net register pin inverted} {
  lassign [source_of $net] found_register found_pin found_inverted
  return [expr {$found_register eq $register && $found_pin eq $pin && $found_inverted == $inverted}]
}

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} { fail "the base is not release 2.0's: $message" }
  puts "base: $message"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Name the nets of release 2.0 that the change reads
set events0 [find_inst {u_csr.events\[0\]$_DFF_PP0_}]
set scan_mux [[[$events0 findITerm D] getNet] getITerms]
set next0 ""
foreach iterm $scan_mux {
  if {[$iterm isOutputSignal]} { set next0 [$iterm getInst] }
}
set done_n _13071_
set write_events _15585_
set wdata0 net3821
set events0_n [pin_net $events0 QN]
set events_read_n _14525_
set join_gate [find_inst _49195_]
set join_pin C1
set join_net _14708_

# Check them: events[0]'s next state is ~(done_n & (we & wdata0 | ~events0))
# through an inverter and its scan multiplexer
set invert [[[$next0 findITerm B2] getNet] getITerms]
set next_gate ""
foreach iterm $invert {
  if {[$iterm isOutputSignal]} { set next_gate [[[[$iterm getInst] findITerm A] getNet] getITerms] }
}
set and_or ""
foreach iterm $next_gate {
  if {[$iterm isOutputSignal]} { set and_or [$iterm getInst] }
}
expect {$and_or ne "" && [string match AO32* [[$and_or getMaster] getName]]} "u_csr.events\[0\] takes its next state from [$and_or getName], an AO32"
expect {[pin_net $and_or A1] eq $done_n && [pin_net $and_or B1] eq $done_n} "$done_n is the AO32's hold term"
expect {[is_from $done_n {u_interleaver.out_done$_DFF_PP0_} QN 1]} "$done_n is ~event_done, from u_interleaver.out_done"
expect {[pin_net $and_or A2] eq $write_events} "$write_events is the EVENTS write decode"
expect {[pin_net $and_or A3] eq $wdata0 && [is_from $wdata0 {u_axi.req_wdata\[0\]$_DFFE_PP_} QN 0]} "$wdata0 is req_wdata\[0\]"
expect {[pin_net $and_or B2] eq $events0_n} "$events0_n is ~events\[0\]"

# Write data bit 5: the inverter on req_wdata[5]'s inverted output
set wdata5 ""
foreach iterm [[[[find_inst {u_axi.req_wdata\[5\]$_DFFE_PP_}] findITerm QN] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match INV* [[$inst getMaster] getName]]} { set wdata5 [pin_net $inst Y] }
}
expect {$wdata5 ne "" && [is_from $wdata5 {u_axi.req_wdata\[5\]$_DFFE_PP_} QN 0]} "$wdata5 is req_wdata\[5\]"

# The read decode of EVENTS that bits 2 and 4 take, and the bit-5 read term
set decoded {}
foreach iterm [[$block findNet $events_read_n] getITerms] {
  set inst [$iterm getInst]
  foreach other [$inst getITerms] {
    if {[$other getNet] ne "NULL" && [lindex [source_of [[$other getNet] getName]] 0] in {{u_csr.events\[2\]$_DFF_PP0_} {u_csr.events\[4\]$_DFF_PP0_}}} {
      lappend decoded [$inst getName]
    }
  }
}
expect {[llength [lsort -unique $decoded]] == 2} "$events_read_n is the EVENTS read decode of bits 2 and 4 ([join [lsort -unique $decoded] {, }])"
expect {[is_from [pin_net $join_gate A2] {u_csr.last_cfo\[5\]$_DFFE_PP0P_} QN 1]} "[$join_gate getName] is the main-window read term of bit 5 (LAST_CFO\[5\])"
expect {[pin_net $join_gate $join_pin] eq $join_net} "[$join_gate getName]/$join_pin is on $join_net"

# The EVENTS reset: the RESETN net shared by most of bits 0 to 4, the nearest
# driver on a tie
set resets {}
foreach bit {0 1 2 3 4} {
  dict incr resets [pin_net [find_inst "u_csr.events\\\[$bit\\\]\$_DFF_PP0_"] RESETN]
}
set reset ""
set reset_count 0
dict for {net count} $resets {
  if {$count > $reset_count} {
    set reset $net
    set reset_count $count
  }
}
puts "base: EVENTS bits 0 to 4 reset by [join [lmap {net count} $resets {format "%s (%d)" $net $count}] {, }]; the register takes $reset"

# Take group 3_1's spares by function and master
proc spare {function master} {
  global group block
  foreach inst [$block getInsts] {
    lassign [metal_only::parse [$inst getName]] tag kind
    if {$tag eq $group && $kind eq $function && [string match $master* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
  }
  fail "group $group has no $function $master"
}
set keep [spare andor AO21]
set armed [spare andor AO32]
set next [spare orand OA22]
set read [spare orand OA21]
set inverter [spare inverter INV]
set mux [spare mux AO22]
set register [spare clearflop DFFASRHQN]
set high spare_${group}_high

metal_only::begin M4
metal_only::take [list $keep $armed $next $read $inverter $mux $register]
foreach name {eco_overrun_n eco_overrun_keep_n eco_overrun_armed_n eco_overrun_next_n eco_overrun_next eco_overrun_read_n} {
  metal_only::create_net $name
}

# Set and clear terms
metal_only::free_input $keep A1 $write_events
metal_only::free_input $keep A2 $wdata5
metal_only::free_input $keep B eco_overrun_n
metal_only::connect_output $keep Y eco_overrun_keep_n
metal_only::free_input $armed A1 $write_events
metal_only::free_input $armed A2 $wdata0
metal_only::free_input $armed A3 $high
metal_only::free_input $armed B1 $events0_n
metal_only::free_input $armed B2 $high
metal_only::connect_output $armed Y eco_overrun_armed_n
metal_only::free_input $next A1 $done_n
metal_only::free_input $next A2 eco_overrun_armed_n
metal_only::free_input $next B1 eco_overrun_keep_n
metal_only::connect_output $next Y eco_overrun_next_n
metal_only::free_input $inverter A eco_overrun_next_n
metal_only::connect_output $inverter Y eco_overrun_next

# The register: its multiplexer passes the next state, reset with the other
# EVENTS bits, clocked on u_csr.events[0]'s leaf behind the root gate only
metal_only::free_input $mux B2 eco_overrun_next
metal_only::free_input $mux B1 $high
metal_only::free_input $register RESETN $reset
metal_only::connect_output $register QN eco_overrun_n
metal_only::clock_spare $register clk {u_csr.u_clock_gate.u_cell} {u_csr.events\[0\]$_DFF_PP0_}
metal_only::leave_off_chains $register \
  "holds EVENTS.OVERRUN, made in metal only; a chain through it would change the chain order and lengths that the scan views and checks read"

# Read of bit 5: the EVENTS decode and OVERRUN join the main-window term
metal_only::free_input $read A1 $events_read_n
metal_only::free_input $read A2 eco_overrun_n
metal_only::free_input $read B $join_net
metal_only::connect_output $read Y eco_overrun_read_n
metal_only::move_pin [$join_gate getName] $join_pin eco_overrun_read_n

metal_only::give_back

# Print each spare taken, the net it drives and how far its loads lie
foreach name [list $keep $armed $next $inverter $mux $register $read] {
  set inst [find_inst $name]
  lassign [centre $inst] x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set farthest 0
    set loads {}
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      lassign [centre [$load getInst]] lx ly
      set distance [expr {hypot($lx - $x, $ly - $y) / $dbu}]
      set farthest [expr {max($farthest, $distance)}]
      lappend loads [format "%s/%s %.1f um" [[$load getInst] getName] [[$load getMTerm] getName] $distance]
    }
    puts [format "spare: %s (%s) drives %s, farthest load %.1f um: %s" $name [[$inst getMaster] getName] [$net getName] \
      $farthest [join $loads {, }]]
  }
}

# Write the change before routing where asked, for the route with every other
# wire held: the wires of the nets routed anew taken off, and beside it the
# touched nets, each routed anew or gaining a pin
if {[info exists ::env(ECO_UNROUTED)]} {
  metal_only::take_wires 1
  write_def $::env(ECO_UNROUTED)
  set file [open [file rootname $::env(ECO_UNROUTED)].nets w]
  foreach name $metal_only::touched {
    puts $file "$name [expr {$name in $metal_only::lost || [[$block findNet $name] getWire] eq "NULL" ? "anew" : "gains"}]"
  }
  close $file
  puts "eco: the change before routing written to $::env(ECO_UNROUTED), [llength $metal_only::touched] nets to route"
  exit 0
}

# Or route the changed nets here, every other wire open to the router; nets
# that only gained a pin keep their wires
set violations [metal_only::route [file rootname $::env(OUTPUT)]]
puts "routed: [llength $metal_only::touched] nets touched, [llength $metal_only::lost] rerouted whole, $violations violations"
if {$violations != 0} { fail "$violations routing violations" }

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v
puts "eco: EVENTS.OVERRUN written to $::env(OUTPUT)"
