# Views and verdicts of the project's checks

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the kit's views, the SRAM and the layout at SS
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_def $::env(DEF)
read_sdc $::env(SDC)

# Print one item and count the failures
set failures 0
proc judge {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}
