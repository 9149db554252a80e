# Scan flops

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc excluded {name} {
  global scan_excluded
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set scan_enable [port_net scan_en]

# Inverted scan enable for the multiplexers
set scan_enable_low [odb::dbNet_create $block scan_en_low]
set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter_master] scan_en_inverter]
[$inverter findITerm A] connect $scan_enable
[$inverter findITerm Y] connect $scan_enable_low

# Swap each plain flop for its scan twin, which keeps its name and pins (the two
# masters differ in pin count, so the instance is made anew); put a multiplexer before the data pin
# of each flop with an asynchronous set or clear, which has no twin
array set twins $scan_flop_swaps
set swapped 0
set muxed 0
set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![info exists twins($master)] && $master ni $scan_mux_flops} continue
  if {[excluded $name]} {
    incr left
    continue
  }
  if {[info exists twins($master)]} {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twins($master)] $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  } else {
    set data [$inst findITerm D]
    set data_net [$data getNet]
    set mux [odb::dbInst_create $block [$db findMaster $scan_mux_master] "scan_mux_$muxed"]
    set mux_net [odb::dbNet_create $block "scan_mux_out_$muxed"]
    $data disconnect
    $data connect $mux_net
    [$mux findITerm Y] connect $mux_net
    [$mux findITerm A1] connect $scan_enable
    [$mux findITerm B1] connect $scan_enable_low
    [$mux findITerm B2] connect $data_net
    incr muxed
  }
}

# Open the clock gates that synthesis inferred during shift. Their test enable
# is tied low, so the registers behind them would shift only while their
# functional enable happens to be high.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      $test_enable disconnect
      $test_enable connect $scan_enable
      incr opened
      break
    }
  }
}

global_connect
puts "scan: $swapped flops swapped, $muxed behind a multiplexer, $left synchronizer flops left off the chains, $opened clock gates opened by scan_en"

write_db $::env(OUTPUT)
