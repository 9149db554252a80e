# Leakage of the spare cells at SS, against the whole block's cells
#
# Reads the slow libraries and a netlist; the spares' inputs are tied, so the
# timer takes each spare's leakage in its tied state. Prints one line a figure.

foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design focsani

# Sum the leakage column of the power report of some cells
proc leakage_of {cells} {
  sta::redirect_string_begin
  report_power -instances $cells -digits 9
  set report [sta::redirect_string_end]
  set total 0.0
  set rows 0
  foreach line [split $report "\n"] {
    if {[regexp {^\s*([-+0-9.e]+)\s+([-+0-9.e]+)\s+([-+0-9.e]+)\s+([-+0-9.e]+)\s+(\S+)\s*$} $line -> internal switching leakage row_total name]} {
      set total [expr {$total + $leakage}]
      incr rows
    }
  }
  if {$rows != [llength $cells]} {
    puts "FAIL: spare leakage: $rows rows read for [llength $cells] cells"
    exit 1
  }
  return $total
}

set spares [get_cells spare_*]
if {[llength $spares] == 0} {
  puts "FAIL: spare leakage: no spare cells in $::env(NETLIST)"
  exit 1
}
set spare_leakage [leakage_of $spares]
sta::redirect_string_begin
report_power -digits 9
set report [sta::redirect_string_end]
set cells_leakage 0.0
foreach group {Sequential Combinational Clock} {
  if {![regexp "\n$group\\s+\\S+\\s+\\S+\\s+(\\S+)\\s" $report -> leakage]} {
    puts "FAIL: spare leakage: no $group row in the power report"
    exit 1
  }
  set cells_leakage [expr {$cells_leakage + $leakage}]
}
puts [format "spare leakage: %d cells, %.2f uW at SS, %.1f%% of the %.1f uW of the block's standard cells" \
  [llength $spares] [expr {$spare_leakage * 1e6}] [expr {100 * $spare_leakage / $cells_leakage}] [expr {$cells_leakage * 1e6}]]
