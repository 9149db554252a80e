# Top-level routing to the LEF view

source [file join [file dirname [info script]] .. flow settings.tcl]
set platform $::env(PLATFORM_DIR)

# Read the kit, the abstract and a wrapper that holds the block as one cell
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(LEF)
read_liberty $::env(LIBERTY)
read_verilog $::env(WRAPPER)
link_design ${design_top}_top

# Place the block in a die with a ring of free rows around it, on a point
# that every layer's track grid shares (8.64 um), so its pins stay on track
set ring 25.92
set master [[ord::get_db] findMaster $design_top]
set width [expr {[ord::dbu_to_microns [$master getWidth]] + 2 * $ring}]
set height [expr {[ord::dbu_to_microns [$master getHeight]] + 2 * $ring}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 8.64 8.64 [expr {$width - 8.64}] [expr {$height - 8.64}]] \
  -site $site_name
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location [list $ring $ring] -orientation R0

# Route every port of the top to its pin of the block
set_routing_layers -signal $signal_layers
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
global_route
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -output_drc $::env(DRC)
write_def $::env(OUTPUT)
puts "views route: $::env(OUTPUT)"
