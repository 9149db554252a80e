# The ECO's final database: the spliced DEF read back, checked and written

source [file join [file dirname [info script]] .. flow settings.tcl]

set platform $::env(PLATFORM_DIR)
set report [file rootname $::env(OUTPUT)]

# Read the views and the DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(INPUT)

# Check antennas, then the wiring with the tool's own checks
set antennas [check_antennas -report_file $report.antenna.rpt]
puts "final: $antennas antenna nets"
if {$antennas != 0} {
  puts "eco: FAIL, $antennas antenna nets in $::env(INPUT)"
  exit 1
}
if {![info exists ::env(HOOKS)] || ![file exists [file join $::env(HOOKS) eco_check.tcl]]} {
  puts "eco: FAIL, no wiring check (HOOKS/eco_check.tcl)"
  exit 1
}
source [file join $::env(HOOKS) eco_check.tcl]

write_db $::env(OUTPUT)
write_def $report.def
write_verilog $report.v
puts "eco: the change written to $::env(OUTPUT)"
