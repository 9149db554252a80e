# Metal-only route test: the test change in spares on a copy of the routed database

source [file join [file dirname [info script]] .. .. eco spare_cones.tcl]

read_db $::env(INPUT)
puts "route test: $::env(INPUT), cones of $::env(CONES)"
source $::env(CONES)

# Build the change with the new wires' global routes held to M4, as release
# 2.1's change was
metal_only::begin M4
if {[catch {metal_only::build_cones} built]} {
  puts "route test: FAIL, $built"
  exit 1
}
puts "route test: [llength $built] spares taken, [llength $metal_only::touched] nets touched, [llength $metal_only::lost] of them lost a pin"

metal_only::write_change $::env(OUTPUT)
