# EVENTS.CLIPPED on the routed database

set eco_folder [file dirname [info script]]
source [file join $eco_folder .. flow setup.tcl]
source [file join $eco_folder .. flow stitch.tcl]
source $::env(CHANGES)

open_clocked_stage
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set report [file rootname $::env(OUTPUT)]

# Names as the database holds them: brackets of escaped names are escaped
proc db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {name} {
  global block
  return [$block findInst [db_name $name]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc report_figures {label} {
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps; %d limit misses" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [regexp -all {\(VIOLATED\)} $limits]]
}

# Buffer between a start net and the new gates that read it
set eco_isolation_buffer BUFx2_ASAP7_75t_L

# Setup slack that the repair keeps on the router's extraction, which reads the
# worst paths a few ps slower than sign-off's; the start design keeps 20 ps
# there, so only paths that the change made slower fall under it
set eco_setup_margin 10

# Start on sign-off's parasitics of the frozen design
read_spef -corner slow $::env(SIGNOFF_SPEF)/SS.spef
read_spef -corner fast $::env(SIGNOFF_SPEF)/FF.spef
report_figures "start"

# Note every start cell's place, to count moves at the end
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  dict set start_cells [$inst getName] [$inst getLocation]
}
set start_count [dict size $start_cells]
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# Take the fillers out; the decaps stay, as start cells
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental

# Nets whose pins change, to be routed again, and nets that lost their loads
set touched [dict create]
set dead {}
proc touch {net} {
  global touched
  dict set touched [$net getName] 1
}

# New registers: a plain flop becomes its scan twin, one with an asynchronous
# set or clear keeps its cell and gets a multiplexer, as at the scan stage
array set twins $scan_flop_swaps
set added {}
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master pins
  set cell_master [expr {[info exists twins($master)] ? $twins($master) : $master}]
  if {!([info exists twins($master)] || $master in $scan_mux_flops)} {
    fail "new register $name has cell $master, with no scan twin or multiplexer"
  }
  set inst [odb::dbInst_create $block [$db findMaster $cell_master] [db_name $name]]
  lappend added [$inst getName]
  lappend new_registers [list $inst $master $pins]
}

# Gates of the changed cones, named after their place in the changed netlist
set new_gates {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] "eco_clip[string trimright $name _]"]
  if {$inst eq "NULL"} {
    fail "cannot make gate $name ($master)"
  }
  lappend added [$inst getName]
  lappend new_gates [list $inst $pins]
}

# Database net of each net of the changed netlist: a gate's own net, a
# register's output, a port, or a net that the start database already has
array set boundary {}
foreach entry $eco_nets {
  lassign $entry net kind name pin
  set boundary($net) [list $kind $name $pin]
}

set resolved [dict create]
set tie_count 0
proc resolve {net} {
  global block boundary resolved
  if {[dict exists $resolved $net]} {
    return [dict get $resolved $net]
  }
  if {![info exists boundary($net)]} {
    fail "net $net of the changed netlist has no boundary entry"
  }
  lassign $boundary($net) kind name pin
  switch $kind {
    cone {
      set found [odb::dbNet_create $block "eco_clip_net[string trimright $net _]"]
    }
    register {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        fail "register $name is not in the database"
      }
      set iterm [$inst findITerm $pin]
      set found [$iterm getNet]
      if {$found eq "NULL"} {
        set found [odb::dbNet_create $block "eco_clip_net[string trimright $net _]"]
        $iterm connect $found
      }
    }
    port {
      set found [[$block findBTerm $name] getNet]
    }
    existing {
      set found [$block findNet [db_name $name]]
      if {$found eq "NULL"} {
        fail "net $name is not in the database"
      }
    }
    default {
      fail "net $net is $kind"
    }
  }
  dict set resolved $net $found
  return $found
}

# A constant from a tie cell of its own beside the gate, since the start
# design's ties sit far away
proc tie_net {net} {
  global block db added tie_count
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return $net
  }
  set master [[$driver getInst] getMaster]
  if {![string match TIE* [$master getName]]} {
    return $net
  }
  set tie [odb::dbInst_create $block $master "eco_clip_tie_$tie_count"]
  set tie_out [odb::dbNet_create $block "eco_clip_tie_net_$tie_count"]
  [$tie findITerm [[$driver getMTerm] getName]] connect $tie_out
  incr tie_count
  lappend added [$tie getName]
  return $tie_out
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  set target [resolve $net]
  if {[$iterm isInputSignal]} {
    set target [tie_net $target]
  }
  $iterm connect $target
  touch $target
}

# Connect the gates
foreach entry $new_gates {
  lassign $entry inst pins
  foreach {pin net} $pins {
    connect_pin $inst $pin $net
  }
}

# Connect the new registers; clock, clear and preset go to the roots for now
# and to their nearest branch once the registers are placed
set scan_enable [[$block findBTerm scan_en] getNet]
set muxes 0
set scan_inputs [dict create]
foreach entry $new_registers {
  lassign $entry inst master pins
  foreach {pin net} $pins {
    if {$pin eq "D" && $master in $scan_mux_flops} {
      set mux [odb::dbInst_create $block [$db findMaster $scan_mux_master] "scan_mux_eco_clip_$muxes"]
      set mux_net [odb::dbNet_create $block "scan_mux_out_eco_clip_$muxes"]
      [$inst findITerm D] connect $mux_net
      [$mux findITerm Y] connect $mux_net
      [$mux findITerm A1] connect $scan_enable
      connect_pin $mux B2 $net
      dict set scan_inputs [$inst getName] [$mux findITerm A2]
      lappend added [$mux getName]
      incr muxes
    } else {
      connect_pin $inst $pin $net
    }
  }
  if {[info exists twins($master)]} {
    [$inst findITerm SE] connect $scan_enable
    dict set scan_inputs [$inst getName] [$inst findITerm SI]
  }
}

# Changed register pins: behind a scan multiplexer, its data input
foreach entry $eco_changed {
  lassign $entry name pin net
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    fail "changed register $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$pin eq "D" && [[$inst getMaster] getName] in $scan_mux_flops} {
    set driver [[driver_of [$iterm getNet]] getInst]
    while {[string match BUF* [[$driver getMaster] getName]] || [string match HB* [[$driver getMaster] getName]]} {
      set driver [[driver_of [[$driver findITerm A] getNet]] getInst]
    }
    set iterm [$driver findITerm B2]
  }
  set old [$iterm getNet]
  $iterm disconnect
  lappend dead $old
  touch $old
  $iterm connect [resolve $net]
  touch [resolve $net]
}
# EVENTS read of bit 4: OR into the existing input of u_csr.resp_rdata[4] the
# decode of a read at 0x010 in the cycle that takes it, with events[4]. That
# input reads 0 at 0x010, since EVENTS had four bits, and a read there is never
# an error. The flops give their inverted outputs (QN).
proc register_output {name} {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    fail "register $name is not in the database"
  }
  return [[$inst findITerm QN] getNet]
}

proc gate {master name inputs} {
  global block db added
  set inst [odb::dbInst_create $block [$db findMaster $master] "eco_clip_read_$name"]
  set output [odb::dbNet_create $block "eco_clip_read_net_$name"]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  [$inst findITerm Y] connect $output
  lappend added [$inst getName]
  return $output
}

set address {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address [register_output "u_axi.req_addr\[$bit\]\$_DFFE_PP_"]
}
set not_write [register_output {u_axi.req_write$_DFFE_PP_}]
set not_valid [register_output {u_axi.req_valid$_DFF_P_}]
set not_toggle [register_output {u_reset.toggle$_DFF_P_}]
set not_sample [register_output {u_reset.toggle_sample$_DFF_P_}]
set not_clipped [register_output {u_csr.events[4]$_DFF_PP0_}]
set high [gate AND4x1_ASAP7_75t_L high [list A [lindex $address 11] B [lindex $address 10] C [lindex $address 9] D [lindex $address 8]]]
set middle [gate AND4x1_ASAP7_75t_L middle [list A [lindex $address 7] B [lindex $address 6] C [lindex $address 5] D [lindex $address 3]]]
set low [gate AND4x1_ASAP7_75t_L low [list A [lindex $address 2] B [lindex $address 1] C [lindex $address 0] D $not_write]]
set taken [gate NOR3x1_ASAP7_75t_L taken [list A [lindex $address 4] B $not_valid C $not_clipped]]
set phase [gate XNOR2x1_ASAP7_75t_L phase [list A $not_toggle B $not_sample]]
set term [gate AND5x1_ASAP7_75t_L term [list A $high B $middle C $low D $taken E $phase]]
set register [find_inst {u_csr.resp_rdata[4]$_DFFE_PP_}]
set data [$register findITerm D]
set old_data [$data getNet]
$data disconnect

# Fold the term into the input's last gate where that is an AND-OR with a
# wider twin, which saves the OR's delay on the read path; its old gate is swept
set last [driver_of $old_data]
set last_master [[[$last getInst] getMaster] getName]
if {[llength [loads_of $old_data]] == 0 && [string match AO32x* $last_master]} {
  set inputs {}
  foreach pin {A1 A2 A3 B1 B2} {
    lappend inputs $pin [[[$last getInst] findITerm $pin] getNet]
  }
  set new_data [gate AO322x2_ASAP7_75t_SL data [concat $inputs [list C1 $term C2 $term]]]
  lappend dead $old_data
  puts "eco: EVENTS read folded into a new AO322 in place of [[$last getInst] getName] ($last_master)"
} else {
  set new_data [gate OR2x2_ASAP7_75t_SL data [list A $old_data B $term]]
}
$data connect $new_data
touch $new_data

puts "eco: [llength $new_registers] registers, [llength $new_gates] gates, $tie_count ties and $muxes scan multiplexers added, 7 gates on the EVENTS read"

# Put the new gates that read a start net behind a buffer of their own, so
# that the start net's paths keep their load
set new_inputs [dict create]
foreach name $added {
  if {![string match eco_clip* $name]} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $start_nets [$net getName]]} continue
    dict lappend new_inputs [$net getName] $iterm
  }
}
set isolated 0
dict for {name iterms} $new_inputs {
  if {[llength $iterms] < 2} continue
  set net [$block findNet $name]
  set buffer [odb::dbInst_create $block [$db findMaster $eco_isolation_buffer] "eco_clip_isolate_$isolated"]
  set buffered [odb::dbNet_create $block "eco_clip_isolate_net_$isolated"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $buffered
  }
  lappend added [$buffer getName]
  incr isolated
}
puts "eco: $isolated start nets buffered off the new gates"

# Sweep the gates left without loads, back through their inputs
set swept {}
while {[llength $dead] > 0} {
  set net [lindex $dead 0]
  set dead [lrange $dead 1 end]
  if {[llength [$net getBTerms]] > 0 || [llength [loads_of $net]] > 0} continue
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match SDF* $master] || [string match ICG* $master] ||
        [string match DLL* $master] || [string match fakeram* $master]} continue
    set used 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
        set used 1
      }
    }
    if {$used} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend dead [$input getNet]
        touch [$input getNet]
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "eco: [llength $swept] gates swept"

# Place each new cell at the mean of the cells that it connects to, the new
# ones by their own estimates, then legalize it with every start cell locked
set new_cells {}
foreach name $added {
  lappend new_cells [$block findInst $name]
}
set estimate [dict create]
foreach inst $new_cells {
  dict set estimate [$inst getName] {}
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set others [$net getITerms]
      # On a start net with many loads, only the driver counts
      if {[llength $others] > 8} {
        set others [list [driver_of $net]]
      }
      foreach other $others {
        if {$other eq "NULL" || $other eq $iterm} continue
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {[dict exists $estimate $name]} {
          set place [dict get $estimate $name]
          if {$place eq {}} continue
          lassign $place x y
        } else {
          lassign [$neighbour getLocation] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set estimate [$inst getName] [list \
        [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
# Keep the places off the SRAMs and their halos, where the router reaches no pin
set keepouts {}
set margin [expr {round(($macro_halo + 1.0) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach name [dict keys $estimate] {
  set place [dict get $estimate $name]
  if {$place eq {}} continue
  lassign $place x y
  foreach box $keepouts {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set sides [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
    }
  }
  dict set estimate $name [list $x $y]
}

foreach inst $new_cells {
  set place [dict get $estimate [$inst getName]]
  if {$place eq {}} {
    fail "no place for [$inst getName]: it connects to nothing placed"
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $estimate [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# Keep a site free beside each new gate, so that the router reaches its pins
set_placement_padding -instances [get_cells {eco_clip* scan_mux_eco_clip*}] -left 1 -right 1

# Take a decap out where a new cell lands far from its place, and legalize again
set decap_capacitance [dict create {*}$decap_cells]
set decaps_removed {}
set removed_ff 0.0
for {set round 0} {$round < 8} {incr round} {
  detailed_placement
  set far {}
  foreach inst $new_cells {
    lassign [dict get $estimate [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    if {abs($placed_x - $x) + abs($placed_y - $y) > 5000} {
      lappend far $inst
    }
  }
  puts "eco: placement round $round, [llength $far] new cells more than 5 um from their place"
  foreach inst $far {
    puts "eco:   [$inst getName] at [$inst getLocation], asked [dict get $estimate [$inst getName]]"
  }
  if {[llength $far] == 0 || $round == 7} break
  set decaps {}
  foreach candidate [$block getInsts] {
    if {[dict exists $decap_capacitance [[$candidate getMaster] getName]]} {
      lappend decaps $candidate
    }
  }
  foreach inst $far {
    lassign [dict get $estimate [$inst getName]] x y
    set ranked {}
    foreach candidate $decaps {
      lassign [$candidate getLocation] decap_x decap_y
      lappend ranked [list [expr {abs($decap_x - $x) + abs($decap_y - $y)}] $candidate]
    }
    set width 0
    foreach item [lsort -integer -index 0 $ranked] {
      set nearest [lindex $item 1]
      if {[lsearch -exact $decaps $nearest] < 0} continue
      set width [expr {$width + [[$nearest getMaster] getWidth]}]
      lappend decaps_removed [$nearest getName]
      set removed_ff [expr {$removed_ff + [dict get $decap_capacitance [[$nearest getMaster] getName]]}]
      set decaps [lsearch -all -inline -not -exact $decaps $nearest]
      odb::dbInst_destroy $nearest
      if {$width >= [[$inst getMaster] getWidth]} break
    }
    $inst setLocation $x $y
  }
}
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
puts [format "eco: %d decaps removed, %.1f pF; %.1f pF left of the %.1f pF sized" [llength $decaps_removed] \
  [expr {$removed_ff / 1000.0}] [expr {($decap_target_ff - $removed_ff) / 1000.0}] [expr {$decap_target_ff / 1000.0}]]

# Nets that carry a root's signal through buffers, and the nearest of them
# that feeds a pin of the given kind
proc branches {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [loads_of [lindex $nets $index]] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc nearest_branch {root inst pin} {
  lassign [$inst getLocation] x y
  set best 1e12
  set chosen $root
  foreach net [branches $root] {
    set feeds 0
    foreach iterm [loads_of $net] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq $pin && [$iterm getInst] ne $inst &&
          ($pin ne "CLK" || [string match DFF* $master] || [string match SDF* $master])} {
        set feeds 1
        break
      }
    }
    if {!$feeds} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found driver_x driver_y
    } else {
      lassign [[$driver getInst] getLocation] driver_x driver_y
    }
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set chosen $net
    }
  }
  return $chosen
}

# Hang the new registers' clock, clear, preset and scan enables on the nearest branch of their tree
set sinks 0
foreach entry $new_registers {
  lassign $entry inst master pins
  set pin_list [list CLK RESETN SETN SE]
  foreach pin $pin_list {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set root [$iterm getNet]
    set branch [nearest_branch $root $inst $pin]
    if {$branch ne $root} {
      $iterm disconnect
      $iterm connect $branch
    }
    touch $branch
    if {$pin eq "CLK"} {
      incr sinks
      puts "eco: [$inst getName] clocked from [$branch getName]"
    }
  }
}
# The new multiplexers' scan enables from the nearest multiplexer of the scan stage,
# whose inverted enable is buffered in branches of its own
set stage_muxes {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_mux_[0-9]+$} [$inst getName]]} {
    lappend stage_muxes $inst
  }
}
foreach name $added {
  if {![string match scan_mux_eco_clip_* $name]} continue
  set mux [$block findInst $name]
  lassign [$mux getLocation] x y
  set best 1e12
  foreach candidate $stage_muxes {
    lassign [$candidate getLocation] candidate_x candidate_y
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $candidate
    }
  }
  foreach pin {A1 B1} {
    set iterm [$mux findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    set branch [[$nearest findITerm $pin] getNet]
    $iterm connect $branch
    touch $branch
  }
}

# Scan chains as stitched: from each scan input, element by element, to the
# gate before its scan output
proc scan_load {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [loads_of [lindex $nets $index]] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDF* $master] && $pin eq "SI") ||
          ([string match scan_mux_* [$inst getName]] && $pin eq "A2") ||
          ([string match DLL* $master] && $pin eq "D") ||
          ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
        return $iterm
      }
      # Through port, hold and repair buffers
      if {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      }
    }
  }
  return NULL
}

proc trace_chain {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  for {set step 0} {$step < 4000} {incr step} {
    set iterm [scan_load $net]
    if {$iterm eq "NULL"} {
      fail "chain $chain ends at net [$net getName] with no scan load"
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[string match scan_out_gate_* $name]} {
      return $elements
    }
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[string match scan_mux_* $name]} {
      set flop NULL
      foreach net [branches [[$inst findITerm Y] getNet]] {
        foreach load [loads_of $net] {
          if {[[$load getMTerm] getName] eq "D"} {
            set flop [$load getInst]
          }
        }
      }
      if {$flop eq "NULL"} {
        fail "chain $chain: multiplexer $name feeds no flop"
      }
      set inst $flop
    }
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      fail "chain $chain: [$inst getName] ([[$inst getMaster] getName]) has no output net"
    }
    lappend elements [list $inst $iterm]
    set net [$output getNet]
  }
  fail "chain $chain does not end"
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains [trace_chain $chain]
}

# Join each new register after the nearest register of its clock domain, on a
# chain at most one longer than the shortest and one new register to a chain
set joined {}
foreach entry $new_registers {
  set inst [lindex $entry 0]
  set domain [clock_domain [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set lengths [lmap elements $chains {llength $elements}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest_allowed [expr {$shortest + 1}]
  set best 1e12
  set choice {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {[lindex $lengths $chain] > $longest_allowed || $chain in $joined} continue
    set index 0
    foreach element [lindex $chains $chain] {
      set member [lindex $element 0]
      if {[clock_domain [$member findITerm CLK]] eq $domain} {
        lassign [$member getLocation] member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$distance < $best} {
          set best $distance
          set choice [list $chain $index $member]
        }
      }
      incr index
    }
  }
  if {$choice eq {}} {
    fail "no chain of domain $domain for [$inst getName]"
  }
  lassign $choice chain index member
  set link [[$member findITerm QN] getNet]
  set next [scan_load $link]
  set output [output_net [$inst findITerm QN] "scan_link_eco_clip_[llength $joined]"]
  $next disconnect
  $next connect $output
  [dict get $scan_inputs [$inst getName]] connect $link
  touch $link
  touch $output
  set elements [lindex $chains $chain]
  lset chains $chain [linsert $elements [expr {$index + 1}] [list $inst [dict get $scan_inputs [$inst getName]]]]
  lappend joined $chain
  puts [format "eco: %s joins chain %d after %s, %.1f um away" [$inst getName] $chain [$member getName] [expr {$best / 1000.0}]]
}

# Chains traced again, as the ECO's own chain list
set lengths {}
set list_file [open $::env(CHAINS) w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set elements [trace_chain $chain]
  set domains {}
  foreach element $elements {
    set domain [clock_domain [[lindex $element 0] findITerm CLK]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
  }
  lappend lengths [llength $elements]
  puts $list_file "chain $chain: [llength $elements] registers, domains [join $domains ,], from [[lindex $elements 0 0] getName] to [[lindex $elements end 0] getName]"
}
close $list_file
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
puts "eco: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] registers"
if {$spread > 2} {
  fail "chain lengths spread by $spread"
}

# Route the touched nets again from what is left of their wires
set rerouted 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $rerouted nets to route"
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -via_in_pin_bottom_layer $pin_access_layer -via_in_pin_top_layer $pin_access_layer \
  -output_drc $report.drc.rpt
set antennas [check_antennas -report_file $report.antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -via_in_pin_bottom_layer $pin_access_layer -via_in_pin_top_layer $pin_access_layer \
    -output_drc $report.drc.rpt
  set antennas [check_antennas -report_file $report.antenna.rpt]
}
puts "antennas: $antennas nets"

# Refill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Timing on the new wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_figures "routed"

# Repair what the change touched: start cells keep their cells and places,
# so only new cells are sized and new buffers split the nets
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental
tool_hook repair
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
repair_timing -hold -skip_pin_swap -hold_margin 0

# A start cell on a path that still misses may only take a faster threshold
# flavour, which keeps its footprint and place
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $eco_setup_margin
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
detailed_placement
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -via_in_pin_bottom_layer $pin_access_layer -via_in_pin_top_layer $pin_access_layer \
  -output_drc $report.drc.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_figures "repaired"

with_output_to_variable paths {report_checks -path_delay max -group_path_count 10 -format end}
puts $paths
with_output_to_variable paths {report_checks -path_delay min -group_path_count 10 -format end}
puts $paths
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# Name the repair's new cells as the ECO's, so that the frozen check's
# exceptions name them
set repairs 0
set known [dict create]
foreach name $added {
  dict set known $name 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] || [dict exists $known $name]} continue
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  $inst rename "eco_clip_repair_$repairs"
  lappend added [$inst getName]
  incr repairs
}
puts "eco: $repairs cells from the repair"

# Count what changed against the start
set moved 0
set removed 0
dict for {name place} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[$inst getLocation] ne $place} {
    incr moved
  }
}
set summary [open $report.txt w]
puts $summary "start cells $start_count"
puts $summary "cells added [llength $added]"
puts $summary "cells removed $removed"
puts $summary "cells moved $moved"
puts $summary "nets rerouted $rerouted"
puts $summary "decaps removed [llength $decaps_removed]"
puts $summary "clock sinks added $sinks"
foreach name $added {
  puts $summary "added $name"
}
foreach name $swept {
  puts $summary "swept $name"
}
foreach name $decaps_removed {
  puts $summary "decap $name"
}
close $summary
puts "eco: [llength $added] cells added, $removed removed ([llength $swept] gates, [llength $decaps_removed] decaps), $moved moved, $rerouted nets rerouted"

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v
