# Metal-only procedure test

source [file join [file dirname [info script]] .. .. eco metal_only.tcl]

set failures 0
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc dont_touch_of {names} {
  set states {}
  foreach name $names {
    dict set states $name [[[ord::get_db_block] findInst $name] isDoNotTouch]
  }
  return $states
}

proc flop_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential] && ![string match spare_* [$inst getName]]
        && [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# List the drivers up a clock net to its port, through clock gates and one-input cells
proc upstream {net} {
  set path {}
  while {$net ne "NULL"} {
    set next "NULL"
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [lappend path port:[$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend inputs $input }
      }
      if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        lappend path gate:[$inst getName]
        set next [[$inst findITerm CLK] getNet]
      } elseif {[llength $inputs] == 1} {
        lappend path cell:[$inst getName]
        set next [[lindex $inputs 0] getNet]
      } else {
        lappend path stop:[$inst getName]
      }
    }
    set net $next
  }
  return $path
}

read_db $::env(INPUT)
set block [ord::get_db_block]
puts "metal-only test: $::env(INPUT)"

# Read the spares' dont_touch as the database holds it
set spare_names {}
foreach inst [$block getInsts] {
  if {[llength [metal_only::parse [$inst getName]]]} {
    lappend spare_names [$inst getName]
  }
}
set spare_names [lsort $spare_names]
set before [dont_touch_of $spare_names]
check {[llength $spare_names] > 0} "[llength $spare_names] spare cells in the database"
set loose {}
dict for {name state} $before {
  set flop [metal_only::is_flop $name]
  if {$state == $flop} { lappend loose $name }
}
check {[llength $loose] == 0} "every spare gate is dont_touch and every spare flop free[expr {[llength $loose] ? ", not [join $loose { }]" : ""}]"

# Pick one group's spares: an inverter and a flop for the change, a second
# inverter left untaken
set tag [lindex [metal_only::parse [lindex $spare_names 0]] 0]
set inverter spare_${tag}_inverter0
set flop spare_${tag}_flop0
set untaken spare_${tag}_inverter1
set tie_low [$block findNet spare_${tag}_low]
foreach name [list $inverter $flop $untaken] {
  if {[$block findInst $name] eq "NULL"} {
    puts "FAIL: group $tag has no $name"
    exit 1
  }
}
set inverter_inst [$block findInst $inverter]
set flop_inst [$block findInst $flop]
set untaken_inst [$block findInst $untaken]

# Find the net to invert: the output of the logic cell nearest the inverter
lassign [centre $inverter_inst] x y
set logic ""
set nearest 1e30
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] || [$master isSequential] || [$master isBlock]} continue
  if {[regexp {^(TIE|FILLER|DECAP|TAPCELL)} [$master getName]] || [$master findMTerm GCLK] ne "NULL"} continue
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
  }
  if {[llength $outputs] != 1} continue
  lassign [centre $inst] cx cy
  set distance [expr {hypot($cx - $x, $cy - $y)}]
  if {$distance < $nearest} {
    set nearest $distance
    set logic $inst
    set target [lindex $outputs 0]
  }
}
if {$logic eq ""} {
  puts "FAIL: no logic cell near $inverter"
  exit 1
}
set target_name [$target getName]
set target_loads [llength [$target getITerms]]
set target_driver [metal_only::driver $target]
puts "metal-only test: invert $target_name, the output of [$logic getName] ([[$logic getMaster] getName])"

metal_only::begin

# Refuse a name that is no spare, and a tie, clearing nothing
check {[catch {metal_only::take [list $inverter [$logic getName]]}]} "take refuses [$logic getName], which is no spare"
check {[catch {metal_only::take [list spare_${tag}_tielow0]}]} "take refuses the group's tie cell"
check {[catch {metal_only::take [list spare_${tag}_clearflop0]} message] && [string match "*without its multiplexer*" $message]} "take refuses the clear flop without its multiplexer"
check {[dont_touch_of $spare_names] eq $before} "a refused take changes no dont_touch"

# Edit a spare that was not taken, which the database refuses
check {[catch {[$untaken_inst findITerm A] disconnect}]} "the database refuses to disconnect $untaken/A, not taken"
check {[catch {[$untaken_inst findITerm Y] connect $target}]} "the database refuses to connect $untaken/Y, not taken"
check {[catch {metal_only::free_input $untaken A $target_name}]} "free_input refuses $untaken, not taken"
check {[pin_net $untaken_inst A] eq "spare_${tag}_low"} "$untaken/A still on its tie"

# Take the inverter and the flop: dont_touch cleared on exactly these
metal_only::take [list $inverter $flop]
set during [dont_touch_of $spare_names]
check {[dict get $during $inverter] == 0} "dont_touch cleared on $inverter while taken"
check {[dict get $during $flop] == 0} "$flop free while taken"
set changed {}
foreach name $spare_names {
  if {$name ne $inverter && [dict get $during $name] != [dict get $before $name]} { lappend changed $name }
}
check {[llength $changed] == 0} "every other spare's dont_touch unchanged while taken ([llength $changed] changed)"

# Make the change: the inverter on the target net drives a new net, which the
# flop samples and drives another new net
set ties_before [llength [$tie_low getITerms]]
metal_only::create_net eco_test_inverted
metal_only::create_net eco_test_sampled
metal_only::free_input $inverter A $target_name
metal_only::connect_output $inverter Y eco_test_inverted
metal_only::free_input $flop D eco_test_inverted
metal_only::connect_output $flop QN eco_test_sampled
check {[catch {metal_only::connect_output $inverter Y $target_name}]} "connect_output refuses a net that has a driver"
check {[catch {metal_only::free_input $flop CLK clk}]} "free_input refuses a spare flop's clock pin"
check {[catch {metal_only::give_back} message] && [string match "*not clocked*" $message]} "give_back refuses a used flop that is not clocked"

# Clock the flop: first on the clock net of a named flop behind exactly one
# clock gate, then refused on a named flop behind a second gate when only the
# first is named, then on the nearest ungated leaf of clk
lassign [centre $flop_inst] x y
set single ""
set double ""
set single_distance 1e30
set double_distance 1e30
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm GCLK] ne "NULL" || [string match spare_* [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  lassign [centre $inst] cx cy
  set distance [expr {hypot($cx - $x, $cy - $y)}]
  if {$distance >= max($single_distance, $double_distance)} continue
  set path [upstream [$clock getNet]]
  if {[lindex $path end] ne "port:clk"} continue
  set gates [lmap item [lreverse [lsearch -all -inline -glob $path gate:*]] {string range $item 5 end}]
  if {[llength $gates] == 1 && $distance < $single_distance} {
    set single_distance $distance
    set single [list [$inst getName] $gates]
  } elseif {[llength $gates] == 2 && $distance < $double_distance} {
    set double_distance $distance
    set double [list [$inst getName] $gates]
  }
}
check {$single ne ""} "a flop of clk behind one clock gate"
check {$double ne ""} "a flop of clk behind two clock gates"
if {$single ne ""} {
  lassign $single named gates
  set gated [metal_only::clock_spare $flop clk $gates $named]
  set path [upstream [$block findNet $gated]]
  check {[pin_net $flop_inst CLK] eq $gated && $gated eq [pin_net [$block findInst $named] CLK]} \
    "$flop/CLK on $gated, the clock of $named, behind [lindex $gates 0]"
}
if {$double ne ""} {
  lassign $double named gates
  set before_clock [pin_net $flop_inst CLK]
  check {[catch {metal_only::clock_spare $flop clk [lrange $gates 0 0] $named} message] && [string match "*not from clk*" $message]} \
    "clock_spare refuses $named, behind [join $gates { and }], with only [lindex $gates 0] named"
  check {[pin_net $flop_inst CLK] eq $before_clock} "$flop/CLK unchanged by the refusal"
  check {![catch {metal_only::clock_spare $flop clk [lrange $gates 0 0]} nearest] && [pin_net $flop_inst CLK] ne [pin_net [$block findInst $named] CLK]} \
    "the nearest leaf behind exactly [lindex $gates 0] is not the clock of $named"
}
set leaf [metal_only::clock_spare $flop clk]
set leaf_net [$block findNet $leaf]
set path [upstream $leaf_net]
check {[pin_net $flop_inst CLK] eq $leaf} "$flop/CLK on $leaf"
check {[flop_loads $leaf_net] > 0} "$leaf clocks [flop_loads $leaf_net] other flops"
check {[lindex $path end] eq "port:clk" && ![llength [lsearch -all -glob $path gate:*]]} "$leaf comes from clk through no clock gate ([join $path { }])"
check {[catch {metal_only::clock_spare $flop no_such_clock}]} "clock_spare refuses a clock with no flops"
check {[catch {metal_only::give_back} message] && [string match "*scan reason*" $message]} "give_back refuses a used flop without a scan reason"
metal_only::leave_off_chains $flop "sampled only by the test, no scan path"

# Check the connections
check {[pin_net $inverter_inst A] eq $target_name} "$inverter/A on $target_name"
check {[pin_net $inverter_inst Y] eq "eco_test_inverted"} "$inverter/Y drives eco_test_inverted"
check {[pin_net $flop_inst D] eq "eco_test_inverted"} "$flop/D on eco_test_inverted"
check {[pin_net $flop_inst QN] eq "eco_test_sampled"} "$flop/QN drives eco_test_sampled"
check {[pin_net $flop_inst SE] eq "spare_${tag}_low" && [pin_net $flop_inst SI] eq "spare_${tag}_low"} "$flop/SE and SI still tied"
check {[llength [$tie_low getITerms]] == $ties_before - 3} "the tie net lost exactly three pins ([llength [$tie_low getITerms]] of $ties_before)"
check {[llength [$target getITerms]] == $target_loads + 1} "$target_name gained one load"
check {[metal_only::driver $target] eq $target_driver} "$target_name keeps its driver $target_driver"
set expected [list spare_${tag}_low eco_test_inverted eco_test_sampled $target_name $leaf]
foreach name {gated nearest} {
  if {[info exists $name]} { lappend expected [set $name] }
}
set expected [lsort -unique $expected]
check {[lsort -unique $metal_only::touched] eq [lsort -unique $expected]} "touched nets: [lsort $metal_only::touched]"

# Give the spares back: dont_touch again on the gate, the flop free, all else
# as before
metal_only::give_back
set after [dont_touch_of $spare_names]
check {[dict get $after $inverter] == 1} "dont_touch set again on $inverter"
check {[dict get $after $flop] == 0} "$flop free after"
check {$after eq $before} "every spare's dont_touch as before the change"
check {[catch {[$inverter_inst findITerm A] disconnect}]} "the database refuses to disconnect $inverter/A after give_back"

# Route the touched nets, only on a routed database
set result [metal_only::route [file rootname $::env(OUTPUT)]]
if {$metal_only::routed} {
  check {$result == 0} "touched nets routed again with $result violations"
  foreach name $metal_only::touched {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      check {[$net getWire] ne "NULL"} "$name has a wire"
    }
  }
} else {
  check {$result eq "skipped"} "routing skipped on the placed database"
}

if {$failures} {
  puts "metal-only test: FAIL, $failures checks"
  exit 1
}
puts "metal-only test: pass"
set file [open $::env(OUTPUT) w]
puts $file "pass"
close $file
