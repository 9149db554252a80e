# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF)

# Cells, SRAMs and pins; the grid and signal wires only where asked
proc draw {} {
  set wires [info exists ::env(SHOW_WIRES)]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible $wires
  gui::set_display_controls "Nets/*" visible $wires
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1200}] $::env(IMAGE)
}
gui::show draw false
