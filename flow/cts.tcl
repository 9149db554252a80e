# Clock tree

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(INPUT)
read_sdc $::env(SDC)
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# Trees of LVT buffers for both clocks, balanced against each other
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Setup, then hold at both corners
tool_hook repair
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v
