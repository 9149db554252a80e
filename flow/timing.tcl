# Timing of a placed design in one mode

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(INPUT)
read_sdc $::env(SDC)
set_wire_values
estimate_parasitics -placement
tool_hook timing

set mode $::env(MODE)
set report [file rootname $::env(OUTPUT)]

# Every endpoint timed. The tied clock pins of spare cells (flow/spare.tcl)
# are the only gaps left out: a pin of a spare instance on a spare tie net
proc tied_spare_pin {name} {
  if {![regexp {^(spare_[^/]+)/([^/]+)$} $name -> instance pin]} { return 0 }
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} { return 0 }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
  return [regexp {^spare_[0-9]+_[0-9]+_(low|high)$} [[$iterm getNet] getName]]
}
with_output_to_variable gaps {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
set left_out 0
set kept {}
set heading ""
set shown ""
foreach line [split $gaps "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^\s+(\S+)\s*$} $line -> name] && $heading ne "" && [tied_spare_pin $name]} {
    incr left_out
  } elseif {[regexp {^\s+\S+\s*$} $line] && $heading ne ""} {
    if {$shown ne $heading} {
      lappend kept $heading
      set shown $heading
    }
    lappend kept $line
  } else {
    set heading $line
    if {![regexp {^Warning: There (is|are) [0-9]+ } $line]} { lappend kept $line }
  }
}
puts "gaps: $left_out tied pins of spare cells left out"
if {[llength $kept]} {
  puts [join $kept "\n"]
  fail "$mode: constraints leave gaps"
}

# Figures
set setup_slack [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
set hold_slack [sta::worst_slack -min]
set hold_total [sta::total_negative_slack -min]
set figures [open $::env(OUTPUT) w]
puts $figures [format "mode %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
  $mode $setup_slack $setup_total $hold_slack $hold_total]
close $figures
puts [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  $mode $setup_slack $setup_total $hold_slack $hold_total]

# Failing endpoints by unit
with_output_to_variable ends {report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end}
set units {}
foreach line [split $ends "\n"] {
  if {[regexp {^(\S+)\s.*\s(-[0-9.]+)\s+\(VIOLATED\)} $line -> end slack]} {
    set unit [lindex [split $end ./] 0]
    if {![dict exists $units $unit]} {
      dict set units $unit [list 0 0.0 0.0]
    }
    lassign [dict get $units $unit] count worst total
    dict set units $unit [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
  }
}
set summary [open $report.units.txt w]
puts $summary [format "%-24s %8s %10s %12s" unit ends worst_ps total_ps]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count worst total
  puts $summary [format "%-24s %8d %10.1f %12.1f" $unit $count $worst $total]
}
close $summary

# Worst paths
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report.setup.txt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -digits 1 > $report.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.txt
