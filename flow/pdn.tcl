# Power grid

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the bottom of the SRAM row, above which the M8 straps are denser
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set sram_bottom [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set lower_height [expr {$sram_bottom - $core_bottom}]
set upper_height [expr {$core_height - $lower_height}]

# Rails on M1 and M2 along the rows, straps on M5 to M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# M8 every 25 um beneath the SRAM row and every 12.5 um over it
set lower_straps [expr {int($lower_height / 25.0)}]
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing [expr {12.5 - $top_strap_width}] \
  -pitch 25.0 -offset 4.0 -number_of_straps $lower_straps
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing [expr {6.25 - $top_strap_width}] \
  -pitch 12.5 -offset [expr {$lower_height + 2.0}] -number_of_straps [expr {int(($upper_height - 4.0) / 12.5)}]

# M9 under the bumps: each rail's straps on the bump pitch, half a pitch apart
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing [expr {$bump_pitch / 2 - $top_strap_width}] \
  -pitch $bump_pitch -offset [expr {$bump_offset - $core_margin}] -starts_with POWER

# Vias; the upper ones at wider cut pitches to keep the via spacing rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins on M4, joined to the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
