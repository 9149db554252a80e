# Placement: global, chains, global for timing, repair

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_folder stitch.tcl]

read_db $::env(INPUT)
read_sdc $::env(SDC)
set_wire_values
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Registers on an SRAM's signal pins, through buffers and inverters
proc sram_registers {sram} {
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
          set master [[$inst getMaster] getName]
          if {$inst eq $sram} continue
          if {[regexp {^(SDF|DFF)} $master]} {
            lappend found $inst
          } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
            set pin [expr {[$iterm isInputSignal] ? "A" : "Y"}]
            if {[$other isInputSignal] != [$iterm isInputSignal]} {
              lappend next [[$inst findITerm $pin] getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $found]
}

# Keep each SRAM pair's address, write data and read capture registers in the
# channel between its pin edges, so that their paths to the SRAM pins stay
# short. The region is inclusive: its members must stay inside, and detailed
# placement keeps the placed logic out, but the cells that the clock tree and
# repair add for the members may stand in it. An exclusive region pushed
# those out and took the clock tree from about 370 to 670 buffers. The spare
# groups of the channel join the region in the spare stage.
set pairs {}
foreach inst [$block getInsts] {
  if {[regexp {u_sram_b([01])_([0-9]+)[./]u_macro$} [$inst getName] -> bank index]} {
    dict set pairs $index $bank $inst
  }
}
dict for {index banks} $pairs {
  set west [[dict get $banks 0] getBBox]
  set east [[dict get $banks 1] getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set region [odb::dbRegion_create $block "sram_channel_$index"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$west xMax] + $halo}] [$west yMin] [expr {[$east xMin] - $halo}] [$west yMax]
  set group [odb::dbGroup_create $region "sram_channel_$index"]
  set members [lsort -unique [concat [sram_registers [dict get $banks 0]] [sram_registers [dict get $banks 1]]]]
  foreach inst $members {
    $group addInst $inst
  }
  puts "channel $index: [llength $members] registers"
}

# Room for the spare groups: a blockage at each group's centre, which the
# spare stage takes out before it fills the room. At the compact outline's
# density, global placement leaves no free run wide enough for a spare flop
# within reach of a grid point.
if {[llength $spare_room]} {
  lassign $spare_room room_width room_height
  foreach centre [spare_centres] {
    lassign $centre kind x y
    odb::dbBlockage_create $block \
      [expr {round(($x - $room_width / 2) * $dbu)}] [expr {round(($y - $room_height / 2) * $dbu)}] \
      [expr {round(($x + $room_width / 2) * $dbu)}] [expr {round(($y + $room_height / 2) * $dbu)}]
  }
  puts "spares: room kept at [llength $::centres] group centres"
}

# Rough placement to find where the registers lie
global_placement -skip_io -density $place_density

# Scan chains by location
set chains [stitch_chains $scan_chains]
set report [open [file join [file dirname $::env(OUTPUT)] chains.txt] w]
foreach chain $chains {
  lassign $chain index length domains first last
  puts $report "chain $index: $length registers, domains [join $domains ,], from $first to $last"
}
close $report

# Placement for timing
global_placement -timing_driven -routability_driven -density $place_density

# A buffer on every port but the clocks, then slew and load repair
buffer_ports
estimate_parasitics -placement
repair_design

# Repair every path within reach, though some end misses by far
tool_hook repair
repair_timing -setup -skip_pin_swap

# Spares and detailed placement follow in the spare stage (flow/spare.tcl)
report_worst_slack -max
write_db $::env(OUTPUT)
