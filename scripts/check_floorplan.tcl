# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# Read the layout without its signal wires. A wire's shapes cannot be listed
# from Tcl, so each routed path is counted by layer from the DEF's text and
# left out of the copy that is read.
proc route_layers {text} {
  foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\s+(\S+)} $text] {
    dict incr ::wire_paths $layer
  }
}
proc strip_routes {line} {
  set kept ""
  while {$line ne ""} {
    if {$::in_route} {
      if {[regexp -indices {[+;]} $line where]} {
        set end [lindex $where 0]
        route_layers [string range $line 0 [expr {$end - 1}]]
        set line [string range $line $end end]
        set ::in_route 0
      } else {
        route_layers $line
        set line ""
      }
    } elseif {[regexp -indices {\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\M} $line where]} {
      set start [lindex $where 0]
      append kept [string range $line 0 [expr {$start - 1}]]
      set line [string range $line [expr {$start + 1}] end]
      set ::in_route 1
    } else {
      append kept $line
      set line ""
    }
  }
  return $kept
}
if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} {
  puts "FAIL  no readable layout in DEF"
  puts "floorplan check: 1 failed"
  exit 1
}
set wire_paths {}
set in_route 0
set section before
set source [open $::env(DEF) r]
set copy [file tempfile copy_path /tmp/floorplan_check.def]
while {[gets $source line] >= 0} {
  if {$section eq "nets"} {
    if {[regexp {^\s*END\s+NETS\M} $line]} {
      set section after
    } else {
      set line [strip_routes $line]
      if {[string trim $line] eq ""} continue
    }
  } elseif {$section eq "before" && [regexp {^\s*NETS\s+[0-9]+} $line]} {
    set section nets
  }
  puts $copy $line
}
close $source
close $copy
if {$section ne "after"} {
  file delete $copy_path
  puts "FAIL  $::env(DEF) has no complete NETS section"
  puts "floorplan check: 1 failed"
  exit 1
}
read_def $copy_path
file delete $copy_path

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc judge {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set measured_width [microns [$die dx]]
set measured_height [microns [$die dy]]
judge [expr {abs($measured_width - $die_width) < 0.001 && abs($measured_height - $die_height) < 0.001}] \
  [format "outline %.3f x %.3f um, frozen at %.3f x %.3f um" $measured_width $measured_height $die_width $die_height]
judge [expr {abs($measured_width / $measured_height - $die_aspect) < 0.01}] \
  [format "outline %.3f times as wide as tall" [expr {$measured_width / $measured_height}]]
set core_margins [list [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$core yMin] - [$die yMin]}]] \
  [microns [expr {[$die xMax] - [$core xMax]}]] [microns [expr {[$die yMax] - [$core yMax]}]]]
judge [expr {[tcl::mathfunc::max {*}[lmap m $core_margins {expr {abs($m - $core_margin)}}]] < 0.001}] \
  "core margins $core_margins um, frozen at $core_margin um"

# Utilization of the core by cells, taps and SRAMs, spares counted. The
# target holds at placement, so a layout with fill, decaps or signal wires
# only reports it.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
set counts [dict create all 0 SLVT 0 spare 0 fill 0 decap 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name]} {
    dict incr counts fill
    continue
  }
  if {[string match DECAP* $name]} {
    dict incr counts decap
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![$master isBlock] && ![string match TAPCELL* $name]} {
    dict incr counts all
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts SLVT
    }
    if {[string match spare_* [$inst getName]]} {
      dict incr counts spare
    }
  }
}
set utilization [expr {100 * $used / $core_area}]
set placed_only [expr {[dict get $counts fill] == 0 && [dict get $counts decap] == 0 && [dict size $wire_paths] == 0}]
set utilization_text [format "utilization %.1f%% by cells, taps and SRAMs with %d spares" $utilization [dict get $counts spare]]
if {$placed_only} {
  judge [expr {abs($utilization - 100 * $utilization_target) <= 1.0}] \
    [format "%s, within a point of %.0f%%" $utilization_text [expr {100 * $utilization_target}]]
} else {
  puts [format "floorplan check: %s, %d decaps and %d fill cells left out; judged at placement only" \
    $utilization_text [dict get $counts decap] [dict get $counts fill]]
}
set slvt [expr {100.0 * [dict get $counts SLVT] / [dict get $counts all]}]
judge [expr {$slvt <= 32.0}] [format "SLVT %.1f%% of %d cells with %d spares, fill and decaps left out" \
  $slvt [dict get $counts all] [dict get $counts spare]]

# SRAMs: one row against the north core edge, four facing pairs from west to east
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {u_sram_b([01])_([0-9]+)[./]u_macro$} [$inst getName] -> bank index]} {
    judge 0 "SRAM [$inst getName] is named u_sram_b<bank>_<index>"
    continue
  }
  dict set srams $index $bank $inst
}
judge [expr {[dict size $srams] == 4}] "[dict size $srams] SRAM pairs"
set previous_east -1
foreach index [lsort -integer [dict keys $srams]] {
  foreach bank {0 1} {
    if {![dict exists $srams $index $bank]} {
      judge 0 "SRAM u_sram_b${bank}_$index is there"
      continue
    }
    set inst [dict get $srams $index $bank]
    set box [$inst getBBox]
    set wanted [expr {$bank == 0 ? "MY" : "R0"}]
    judge [expr {[$inst getOrient] eq $wanted && [$inst isFixed]}] \
      "u_sram_b${bank}_$index placed and fixed in [$inst getOrient], pins facing the channel ($wanted)"
    judge [expr {[$core yMax] - [$box yMax] < 0.3 * $dbu && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}] \
      [format "u_sram_b%d_%d against the north core edge, %.2f um below it" $bank $index [microns [expr {[$core yMax] - [$box yMax]}]]]
  }
  if {[dict exists $srams $index 0] && [dict exists $srams $index 1]} {
    set west [[dict get $srams $index 0] getBBox]
    set east [[dict get $srams $index 1] getBBox]
    set channel [microns [expr {[$east xMin] - [$west xMax]}]]
    judge [expr {abs($channel - $sram_channel) <= 1.0}] [format "pair %d channel %.2f um" $index $channel]
    judge [expr {[$west xMin] > $previous_east}] "pair $index east of the pair before it"
    set previous_east [$east xMax]
  }
}

# Channel registers: every register on an SRAM's signal pins, through buffers and
# inverters, lies in its pair's channel
proc pin_registers {sram} {
  set found {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set nets [list $net]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst eq $sram || [$other isInputSignal] == [$iterm isInputSignal]} continue
          set master [[$inst getMaster] getName]
          if {[regexp {^(SDF|DFF)} $master]} {
            lappend found $inst
          } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
            lappend next [[$inst findITerm [expr {[$iterm isInputSignal] ? "A" : "Y"}]] getNet]
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $found]
}
foreach index [lsort -integer [dict keys $srams]] {
  if {![dict exists $srams $index 0] || ![dict exists $srams $index 1]} continue
  set west [[dict get $srams $index 0] getBBox]
  set east [[dict get $srams $index 1] getBBox]
  set registers [lsort -unique [concat [pin_registers [dict get $srams $index 0]] [pin_registers [dict get $srams $index 1]]]]
  set outside 0
  foreach inst $registers {
    set box [$inst getBBox]
    if {[$box xMin] < [$west xMax] || [$box xMax] > [$east xMin] || [$box yMin] < [$west yMin]} {
      incr outside
    }
  }
  judge [expr {[llength $registers] > 0 && $outside == 0}] \
    "pair $index: [llength $registers] address, write data and capture registers, $outside outside the channel"
}

# Keep-outs: no cell within the halo of an SRAM
set intruders 0
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set cell [$other getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
}
judge [expr {$intruders == 0}] "$intruders cells within $macro_halo um of an SRAM"

# Pins by interface
proc edge_of {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
  }
  return none
}
set misplaced {}
set far {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    tone_* { set wanted west }
    grid_* { set wanted east }
    default { set wanted south }
  }
  if {[edge_of $bterm] ne $wanted} {
    lappend misplaced $name
  }
  if {$name in {clk aclk rst_n aresetn}} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {abs([microns [expr {[$box xMin] + [$box xMax]}]] / 2 - $die_width / 2) > 10} {
      lappend far $name
    }
  }
}
judge [expr {[llength $misplaced] == 0}] "pins on their edges: tone west, grid east, AXI4-Lite and scan south [lrange $misplaced 0 4]"
judge [expr {[llength $far] == 0}] "clocks and resets within 10 um of the south centre $far"

# Routing layers of the flow's settings
judge [expr {[lindex [split $signal_layers -] end] eq "M7" && [lindex [split $clock_layers -] end] eq "M7"}] \
  "signals and clocks route up to M7 ($signal_layers, clocks $clock_layers)"
set wires_above 0
set paths 0
dict for {layer count} $wire_paths {
  incr paths $count
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL"} {
    judge 0 "$count signal wire paths on $layer, a layer the kit does not have"
    continue
  }
  if {[$tech_layer getRoutingLevel] > 7} {
    incr wires_above $count
  }
}
if {$paths} {
  judge [expr {$wires_above == 0}] "$wires_above of $paths signal wire paths above M7 ([lsort [dict keys $wire_paths]])"
} else {
  puts "floorplan check: no signal wires in this layout, wire layers not judged"
}

# Scan chains. Each scan input, lockup latch and output gate is traced back
# through buffers and inverters to the register or port that feeds it; then each
# chain is walked from its scan input to its output gate.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc upstream {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return none
}
proc downstream {net pin} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq $pin} {
        return [[$iterm getInst] getName]
      }
      if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      return none
    }
    set net $next
  }
  return none
}
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return unknown
}
proc excluded {name} {
  foreach pattern $::scan_excluded {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Successors: what each register, latch or port feeds on the chains
set next {}
set outputs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SI] getNet]
  } elseif {[string match scan_mux_* $name]} {
    set net [[$inst findITerm A2] getNet]
    set name [downstream [[$inst findITerm Y] getNet] D]
  } elseif {[string match scan_lockup_* $name]} {
    set net [[$inst findITerm D] getNet]
  } elseif {[string match scan_out_gate_* $name]} {
    foreach pin {A B} {
      set source [upstream [[$inst findITerm $pin] getNet]]
      if {$source eq "scan_mode"} {
        dict set outputs $name [downstream [[$inst findITerm Y] getNet] none]
      } else {
        set net [[$inst findITerm $pin] getNet]
      }
    }
  } else {
    continue
  }
  dict lappend next [expr {$net eq "NULL" ? "none" : [upstream $net]}] $name
}

set lengths {}
set on_chains 0
set chained {}
set bad_links {}
set synchronizers {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set current "scan_in\[$chain\]"
  set length 0
  set domain ""
  set latched 0
  set ended 0
  while {1} {
    set successors [expr {[dict exists $next $current] ? [dict get $next $current] : {}}]
    if {[llength $successors] != 1} {
      lappend bad_links "chain $chain after $current: [llength $successors] successors"
      break
    }
    set current [lindex $successors 0]
    if {[string match scan_out_gate_* $current]} {
      set ended [expr {[dict exists $outputs $current] && [dict get $outputs $current] eq "scan_out\[$chain\]"}]
      break
    }
    if {[string match scan_lockup_* $current]} {
      set latched 1
      continue
    }
    set inst [$block findInst $current]
    if {$inst eq "NULL"} {
      lappend bad_links "chain $chain: $current is no register"
      break
    }
    if {[excluded $current]} {
      lappend synchronizers $current
    }
    set source [clock_source $inst]
    if {$domain ne "" && $source ne $domain && !$latched} {
      lappend bad_links "chain $chain: $domain to $source without a lockup latch at $current"
    }
    set domain $source
    set latched 0
    dict set chained $current $chain
    incr length
    if {$length > 100000} break
  }
  judge $ended "chain $chain: $length registers, ends in scan_out\[$chain\] gated by scan_mode"
  lappend lengths $length
  incr on_chains $length
}

# Scan flops of the design: every scan twin and every flop behind a scan
# multiplexer. Spare flops (spare_*) are left out of the chains on purpose and
# counted apart, and none of them may be on a chain.
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name]} {
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend spare_flops $name
    }
  } elseif {[string match SDF* $master]} {
    lappend scan_flops $name
  } elseif {[string match scan_mux_* $name]} {
    set flop [downstream [[$inst findITerm Y] getNet] D]
    if {$flop ne "none"} {
      lappend scan_flops $flop
    }
  }
}
set scan_flops [lsort -unique $scan_flops]
set off_chains [lmap name $scan_flops {if {[dict exists $chained $name]} continue; set name}]
set spares_on_chains [lmap name $spare_flops {if {![dict exists $chained $name]} continue; set name}]
set spare_twins [llength [lmap name $spare_flops {if {![string match SDF* [[[$block findInst $name] getMaster] getName]]} continue; set name}]]
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  judge [expr {$longest - $shortest <= 2}] "chain lengths $shortest to $longest"
}
judge [expr {[llength $bad_links] == 0}] "every link a scan input, latches at clock changes [lrange $bad_links 0 3]"
judge [expr {[llength $synchronizers] == 0}] "no synchronizer flop on a chain [lrange $synchronizers 0 3]"
judge [expr {[llength $off_chains] == 0}] \
  "$on_chains registers on chains, [llength $scan_flops] scan flops, [llength $off_chains] of them off the chains [lrange $off_chains 0 3]"
judge [expr {[llength $spares_on_chains] == 0}] \
  "[llength $spare_flops] spare flops set apart ($spare_twins scan, [expr {[llength $spare_flops] - $spare_twins}] with clear), [llength $spares_on_chains] of them on a chain [lrange $spares_on_chains 0 3]"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
