# Clock tree report

source [file join [file dirname [info script]] views.tcl]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
puts "clock report: $::env(DEF), $corner libraries"

# Propagated clocks before the parasitics, which leave out the wires of
# ideal clocks
set_propagated_clock [all_clocks]

# Parasitics: a SPEF file, or extracted here from a routed layout, else the
# flow's estimate from placement
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$parasitics eq "extract"} {
  # Take the kit's via resistances from its RC settings, as sign-off and the
  # SPEF views do: the technology LEF has none
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules

  # The timer takes the extracted values only from a SPEF file
  set extracted [file join [file dirname $::env(OUTPUT)] extracted.spef]
  write_spef $extracted
  read_spef $extracted
  puts "clock report: parasitics extracted from the routed layout"
} elseif {$parasitics ne ""} {
  read_spef $parasitics
  puts "clock report: parasitics from $parasitics"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  puts "clock report: parasitics estimated from placement, clock wires on $clock_wire_layer"
}

# Every clock net with parasitics
report_parasitic_annotation > [file join [file dirname $::env(OUTPUT)] annotation.txt]
set channel [open [file join [file dirname $::env(OUTPUT)] annotation.txt]]
set annotation [read $channel]
close $channel
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
puts "clock report: $unannotated nets without parasitics"

# Nominal arrivals: the derates of the constraints left out
unset_timing_derate

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return $value
}

proc summary {values} {
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}

set figures [open $::env(OUTPUT) w]

# Insertion delay and skew of each clock at its registers, SRAMs apart
set means {}
foreach clock {clk aclk} {
  set port_loads [llength [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms]]
  judge [expr {$port_loads <= 4}] "$clock: the port drives $port_loads cell [expr {$port_loads == 1 ? "pin" : "pins"}], the root of a tree"

  set registers {}
  set srams {}
  set missing 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set value [arrival $pin]
    if {$value eq ""} {
      incr missing
      continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
      lappend srams $value
    } else {
      lappend registers $value
    }
  }
  judge [expr {$missing == 0 && [llength $registers] > 0}] \
    "$clock: [llength $registers] register clock pins and [llength $srams] SRAM clock pins with an arrival, $missing without"
  if {[llength $registers] == 0} continue

  lassign [summary $registers] earliest mean latest
  dict set means $clock $mean
  puts [format "clock report: %-4s insertion delay %.1f to %.1f ps (mean %.1f), skew %.1f ps over %d registers" \
    $clock $earliest $latest $mean [expr {$latest - $earliest}] [llength $registers]]
  puts $figures [format "%s_insertion_min_ps %.1f" $clock $earliest]
  puts $figures [format "%s_insertion_mean_ps %.1f" $clock $mean]
  puts $figures [format "%s_insertion_max_ps %.1f" $clock $latest]
  puts $figures [format "%s_skew_ps %.1f" $clock [expr {$latest - $earliest}]]
  if {[llength $srams] > 0} {
    lassign [summary $srams] earliest mean latest
    puts [format "clock report: %-4s SRAM clock pins %.1f to %.1f ps" $clock $earliest $latest]
  }
}
if {[dict exists $means clk] && [dict exists $means aclk]} {
  set balance [expr {[dict get $means aclk] - [dict get $means clk]}]
  puts [format "clock report: aclk mean arrival %+.1f ps from clk's" $balance]
  puts $figures [format "aclk_minus_clk_ps %.1f" $balance]
  # The trees are balanced to 10 ps at SS; other corners are reported
  if {$corner eq "SS"} {
    judge [expr {abs($balance) <= 10.0}] [format "aclk and clk mean insertion delays %.1f ps apart, at most 10 ps at SS" [expr {abs($balance)}]]
  }
}

# Registers on the data ports against their clock's mean arrival. Sign-off
# holds them within 5% of the clock's period of the mean; this report holds
# them within three quarters of that, so that the next layout's tree has room.
set period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 904.0}]
set windows [dict create clk [expr {0.05 * $period}] aclk [expr {0.05 * 2 * $period}]]
set names [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]
set data_ports [lsearch -all -inline -not -regexp $names {^(clk|aclk|rst_n|aresetn|scan_.*)$}]
set port_pins {}
foreach port $data_ports {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set side endpoint
  } else {
    set paths [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 100000 -unique_paths_to_endpoint]
    set side startpoint
  }
  foreach path $paths {
    set cell [get_cells -quiet -of_objects [get_property $path $side]]
    if {$cell eq "" || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
    dict lappend port_pins [get_full_name $cell] $port
  }
}
set table [open [file join [file dirname $::env(OUTPUT)] port_registers_$corner.txt] w]
puts $table "register\tclock\tarrival_ps\toffset_ps\tports"
dict for {clock window} $windows {
  if {![dict exists $means $clock]} continue
  set worst 0.0
  set worst_name ""
  set count 0
  foreach name [lsort [dict keys $port_pins]] {
    set pin [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
    if {$clock ni [lmap object [get_property $pin clocks] {get_full_name $object}]} continue
    set value [arrival $pin]
    if {$value eq ""} {
      judge 0 "$name: a port register without a $clock arrival"
      continue
    }
    set offset [expr {$value - [dict get $means $clock]}]
    puts $table [format "%s\t%s\t%.1f\t%+.1f\t%s" $name $clock $value $offset [join [lsort -unique [dict get $port_pins $name]] " "]]
    incr count
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  puts $figures [format "%s_port_register_offset_ps %.1f" $clock $worst]
  judge [expr {$count > 0 && abs($worst) <= 0.75 * $window}] [format \
    "%s: %d port registers, farthest %s at %+.1f ps from the mean, at most %.1f ps (sign-off's window %.1f ps)" \
    $clock $count $worst_name $worst [expr {0.75 * $window}] $window]
}
close $table

# Each SRAM's clock against the registers on its pins: those that drive its
# inputs (hold at the SRAM) and those that capture its read data
set block [ord::get_db_block]
proc pin_registers {sram direction} {
  set found {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal] != ($direction eq "input")} continue
    if {[[$iterm getMTerm] getName] eq "clk"} continue
    set nets [list $net]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst eq $sram || [$other isInputSignal] == [$iterm isInputSignal]} continue
          set master [[$inst getMaster] getName]
          if {[regexp {^(SDF|DFF)} $master]} {
            lappend found [$inst getName]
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
proc register_arrivals {names} {
  set values {}
  foreach name $names {
    set value [arrival [get_pins -of_objects [get_cells $name] -filter "name == CLK"]]
    if {$value ne ""} {
      lappend values $value
    }
  }
  return $values
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    dict set srams [$inst getName] $inst
  }
}
set leads {}
foreach name [lsort [dict keys $srams]] {
  set inst [dict get $srams $name]
  set sram_arrival [arrival [get_pins -of_objects [get_cells $name] -filter "name == clk"]]
  set writers [register_arrivals [pin_registers $inst input]]
  set readers [register_arrivals [pin_registers $inst output]]
  if {$sram_arrival eq "" || [llength $writers] == 0 || [llength $readers] == 0} {
    judge 0 "$name: clock arrival and channel registers found"
    continue
  }
  lassign [summary $writers] write_earliest write_mean write_latest
  lassign [summary $readers] read_earliest read_mean read_latest
  set lead [expr {$write_earliest - $sram_arrival}]
  lappend leads $lead
  puts [format "clock report: %-32s clk %.1f ps, %d input registers %.1f to %.1f ps, %d capture registers %.1f to %.1f ps" \
    $name $sram_arrival [llength $writers] $write_earliest $write_latest [llength $readers] $read_earliest $read_latest]
  judge [expr {$lead > 0}] [format "%s clocked %.1f ps before its earliest input register" $name $lead]
}
if {[llength $leads] > 0} {
  lassign [summary $leads] earliest mean latest
  puts [format "clock report: SRAM clocks lead their input registers by %.1f to %.1f ps (the plan taps them about 50 ps earlier)" \
    $earliest $latest]
  puts $figures [format "sram_lead_min_ps %.1f" $earliest]
  puts $figures [format "sram_lead_max_ps %.1f" $latest]
}
close $figures

# Skew as the timer reports it
report_clock_skew -setup -digits 1

if {$failures == 0} {
  puts "clock report: PASS"
} else {
  puts "clock report: FAIL, $failures failed"
  exit 1
}
