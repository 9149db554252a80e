# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)
set view $::env(VIEW)
set output $::env(OUTPUT)

# One corner a session, so that a view never mixes two corners' delays
foreach library $::env(LIBS) {
  read_liberty $library
}

# Read the layout: the final database, or for the parasitics the kit's LEFs
# and the final DEF
if {$view eq "spef"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_def $::env(INPUT)
} else {
  read_db $::env(INPUT)
}

switch $view {
  lef {
    # Options of the tool's own from the hooks folder
    set abstract_options {}
    if {[info exists ::env(HOOKS)] && [file exists [file join $::env(HOOKS) abstract.tcl]]} {
      source [file join $::env(HOOKS) abstract.tcl]
    }
    write_abstract_lef {*}$abstract_options $output
  }
  sdc {
    # Parasitics of the SPEF view ahead of the constraints, so that the port
    # budgets count from the clock arrivals on the routed wires
    read_spef $::env(SPEF)

    # The project's constraints after the tree, as sign-off reads them, with
    # the grade's period from CLK_PERIOD and the driving cells on every input,
    # the clock ports included, so that the clock arrivals that the port
    # budgets count from are sign-off's
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    write_sdc -digits 3 $output

    # Clock arrival, early and late, at each reference pin of a port delay
    set channel [open $output]
    set written [read $channel]
    close $channel
    set arrivals [open $::env(ARRIVALS) w]
    set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $written]]
    foreach reference $pins {
      regexp {\{([^\}]+)\}} $reference -> name
      with_output_to_variable text [list report_arrival -digits 3 [get_pins $name]]
      foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
          puts $arrivals "$name\t$clock\t$early\t$late"
        }
      }
    }
    close $arrivals
    puts "view: [llength $pins] reference pins"
  }
  liberty {
    # Parasitics of the SPEF view, and the SDC view of one mode without its
    # driving cells: the top drives the cell's pins from the shipped SDC, so a
    # driver that the writer counted into the arcs would count twice. The
    # library takes the file's name (focsani_SS, focsani_shift_SS).
    read_spef $::env(SPEF)
    set channel [open $::env(SDC)]
    set lines [split [read $channel] "\n"]
    close $channel
    set constraints [file join [file dirname $output] work [file rootname [file tail $output]]_liberty.sdc]
    set channel [open $constraints w]
    puts -nonewline $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
    close $channel
    read_sdc $constraints
    write_timing_model -library_name [file rootname [file tail $output]] $output
  }
  spef {
    # The technology LEF has no via resistance, so take the kit's from its
    # RC settings, as sign-off does. The rules hold one corner (model 0), so
    # every corner's view comes from it.
    source $platform/setRC.tcl
    define_process_corner -ext_model_index 0 $::env(CORNER)
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $output
  }
}
puts "view: $output"
