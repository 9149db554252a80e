# Worst paths of a corner on sign-off's parasitics
#
# Reads the final layout, the sign-off run's SPEF of the corner (SPEF) and the
# func constraints after the tree, and prints the COUNT worst setup or hold
# paths (CHECK = max or min) over all path groups, one endpoint each: start,
# end, slack, and the stage that takes the most time, a cell or a wire.

source [file join [file dirname [info script]] views.tcl]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set check $::env(CHECK)
set count $::env(COUNT)
set paths [find_timing_paths -path_delay $check -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  puts "worst paths: FAIL, no path found"
  exit 1
}
set listed 0
foreach path [lrange $paths 0 [expr {$count - 1}]] {
  set points [get_property $path points]
  set worst_delay -1.0
  set worst_text ""
  set previous_arrival ""
  set previous_pin ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_arrival ne ""} {
      set delay [expr {$arrival - $previous_arrival}]
      if {$delay > $worst_delay} {
        set worst_delay $delay
        set cell [get_cells -of_objects $pin]
        set same [expr {$previous_pin ne "" && [get_full_name [get_cells -of_objects $previous_pin]] eq [get_full_name $cell]}]
        if {$same} {
          set worst_text [format "cell %s (%s)" [get_full_name $cell] [get_property $cell ref_name]]
        } else {
          set worst_text [format "wire to %s" [get_full_name $pin]]
        }
      }
    }
    set previous_arrival $arrival
    set previous_pin $pin
  }
  puts [format "path | %s | %s | %.1f | %.1f ps in %s" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack] $worst_delay $worst_text]
  incr listed
}
puts "worst paths: $listed $check paths"
