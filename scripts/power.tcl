# Standard-cell power of the bench workloads

package require json

source [file join [file dirname [info script]] views.tcl]
puts "power: $::env(DEF), SS libraries (0.63 V, 100 C)"

# Propagate the clocks once a tree drives them, before the parasitics, which
# leave out the wires of ideal clocks; before the tree the port would drive
# every clock pin at once
set clock_loads [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]]
if {$clock_loads <= 4} {
  set_propagated_clock [all_clocks]
  puts "power: clock tree built, clocks propagated"
} else {
  puts "power: no clock tree ($clock_loads pins on the clk net), clocks ideal"
}

# Parasitics: a SPEF file, or extracted here from a routed layout, else the
# flow's estimate from placement
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$parasitics eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules

  # The timer takes the extracted values only from a SPEF file
  set extracted [file join [file dirname $::env(OUTPUT)] extracted.spef]
  write_spef $extracted
  read_spef $extracted
  puts "power: parasitics extracted from the routed layout"
} elseif {$parasitics ne ""} {
  read_spef $parasitics
  puts "power: parasitics from $parasitics"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  puts "power: parasitics estimated from placement, clock wires on $clock_wire_layer"
}

# Power of each workload's window, total less the SRAMs
set report_folder [file dirname $::env(OUTPUT)]
set figures [open $::env(OUTPUT) w]
set cell_power {}
foreach {workload saif} $::env(WORKLOADS) {
  puts "power: $workload activity from $saif"
  read_saif -scope $::env(SAIF_SCOPE) $saif
  report_activity_annotation > $report_folder/$workload.annotation.txt
  set channel [open $report_folder/$workload.annotation.txt]
  set annotation [read $channel]
  close $channel
  if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    set annotated 0
    set unannotated 1
  }
  set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  judge [expr {$share >= 95.0}] [format "%s: activity on %d of %d pins (%.1f%%), at least 95%%" \
    $workload $annotated [expr {$annotated + $unannotated}] $share]
  report_power -format json -digits 6 > $report_folder/$workload.json
  report_power -digits 4 > $report_folder/$workload.txt
  set channel [open $report_folder/$workload.json]
  set groups [json::json2dict [read $channel]]
  close $channel

  set parts {}
  foreach part {internal switching leakage total} {
    dict set parts $part [expr {1000.0 * ([dict get $groups Total $part] - [dict get $groups Macro $part])}]
  }
  dict set cell_power $workload [dict get $parts total]
  set macro [expr {1000.0 * [dict get $groups Macro total]}]
  puts [format "power: %-8s cells %.3f mW (internal %.3f, switching %.3f, leakage %.3f), SRAMs %.3f mW left out" \
    $workload [dict get $parts total] [dict get $parts internal] [dict get $parts switching] [dict get $parts leakage] $macro]
  puts $figures [format "%s_mw %.4f" $workload [dict get $parts total]]
  puts $figures [format "%s_leakage_mw %.4f" $workload [dict get $parts leakage]]
}
puts "note: the SRAM Liberty is typical-only, so the SRAMs' pin loads in these figures are estimates"

# Ratios to full load
set full [dict get $cell_power workload]
foreach {workload limit} {idle 15 quarter 40} {
  set share [expr {100.0 * [dict get $cell_power $workload] / $full}]
  puts $figures [format "%s_pct %.2f" $workload $share]
  judge [expr {$share <= $limit}] [format "%s %.1f%% of full load, at most %d%%" $workload $share $limit]
}

# Flops behind clock gates: follow each clock pin back through buffers and
# inverters to a clock gate or a port
set block [ord::get_db_block]
proc clock_origin {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return undriven
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return gate
    }
    if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
      return logic
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return undriven
}
set origins [dict create gate 0 port 0 logic 0 undriven 0]
set ungated {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} { incr spare_flops }
  set origin [clock_origin [$inst findITerm CLK]]
  dict incr origins $origin
  if {$origin ne "gate"} {
    dict incr ungated [expr {[string match spare_* [$inst getName]] ? "spare" : [lindex [split [$inst getName] .] 0]}]
  }
}
set flops [expr {[dict get $origins gate] + [dict get $origins port] + [dict get $origins logic] + [dict get $origins undriven]}]
set gated [expr {100.0 * [dict get $origins gate] / $flops}]
puts $figures [format "gated_flops_pct %.2f" $gated]
puts "power: ungated flops by unit: $ungated"
judge [expr {$gated >= 90.0}] [format "%d of %d flops behind clock gates (%.1f%%), %d of the %d spare flops ungated; at least 90%%" \
  [dict get $origins gate] $flops $gated [expr {[dict exists $ungated spare] ? [dict get $ungated spare] : 0}] $spare_flops]

# Vt mix and utilization of the core
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
set utilization [expr {100.0 * $used / $core_area}]
puts $figures [format "slvt_pct %.2f" $slvt_share]
puts $figures [format "utilization_pct %.2f" $utilization]
judge [expr {$slvt_share <= 32.0}] [format "SLVT %.1f%% of %d cells, at most 32%%" $slvt_share $cells]
puts [format "power: utilization %.1f%% of the core (cells, taps and SRAMs, without fill)" $utilization]
close $figures

if {$failures == 0} {
  puts "power check: PASS"
} else {
  puts "power check: FAIL, $failures failed"
  exit 1
}
