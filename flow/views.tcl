# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)
set view $::env(VIEW)
set output $::env(OUTPUT)

# One corner a session, so that a view never mixes two corners' delays
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(INPUT)

switch $view {
  lef {
    write_abstract_lef $output
  }
  liberty {
    # Constraints without the driving cells, which would count into every arc
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    write_timing_model -library_name ${design_top}_$::env(CORNER) $output
  }
  spef {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $output
  }
}
puts "view: $output"
