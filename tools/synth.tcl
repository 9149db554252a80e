# Synthesis of focsani

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# Slow libraries, LVT first, the SRAM last
read_liberty $::env(SYNTH_LIBS)
set_thread_count $::env(SYNTH_THREADS)

# Keep out cells without a scan twin, the other Vt flavours of flops and gates,
# and the weak cells that crowd routing
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# Read the file list; its paths count from the copy of the sources that the
# flow takes at the start of the run
set root $::env(SYNTH_ROOT)
set files {}
set includes {}
set listed [open [file join $root $::env(SYNTH_FILES)]]
foreach line [split [read $listed] "\n"] {
  set line [string trim [regsub {(//|#).*$} $line ""]]
  if {$line eq ""} continue
  if {[regexp {^\+incdir\+(.*)$} $line -> folders]} {
    foreach folder [split [string trimright $folders +] +] {
      lappend includes [file join $root $folder]
    }
  } elseif {[regexp {^-I(.*)$} $line -> folder]} {
    lappend includes [file join $root [string trim $folder]]
  } else {
    lappend files [file join $root $line]
  }
}
close $listed

set options [list -top $top -parameter LANES=$::env(SYNTH_LANES)]
foreach folder $includes {
  lappend options -include $folder
}
read_rtl {*}$options {*}$files

# Registers as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates from register enables, beside the instantiated ones
set_clock_gating -cells ICGx1_ASAP7_75t_L

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Endpoints whose paths miss the clock by far are left untimed here, so that
# synthesis builds the rest for the clock instead of relaxing it whole (FLOW-042).
# Layout and sign-off time them in full.
foreach pattern $::env(SYNTH_LATE_ENDS) {
  set_false_path -to [get_cells $pattern]
}
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/$top.v
write_hints $out/hints
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

# Count cells by kind and Vt
set counts [dict create all 0 LVT 0 RVT 0 SLVT 0 flops 0 gates 0 macros 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts all
  switch -glob $master {
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
    default { dict incr counts macros }
  }
  if {[string match DFF* $master]} {
    dict incr counts flops
  } elseif {[string match ICG* $master]} {
    dict incr counts gates
  }
}
set report [open $out/counts.txt w]
dict for {kind count} $counts {
  puts $report [format "%-8s %8d" $kind $count]
}
puts $report [format "%-8s %8.1f" SLVT_pct [expr {100.0 * [dict get $counts SLVT] / [dict get $counts all]}]]
close $report
puts "cells [dict get $counts all], SLVT [dict get $counts SLVT], flops [dict get $counts flops], clock gates [dict get $counts gates]"
