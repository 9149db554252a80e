# Leakage recovery on the routed design

# The kit draws each cell alike in every threshold flavour, so a swap moves no
# pin and needs no routing. Cells that drive a clock net, clock gates and
# lockups keep theirs, so that the trees keep their balance, and so do the
# reset synchronizers, whose settling time a slower flop would shorten. Spare
# cells keep the masters that the spare stage gave them.
proc leakage_candidate {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {_75t_(L|SL)$} $master]} { return 0 }
  if {[regexp {^(ICG|DLL|DHL|TIE|FILLER|DECAP|TAPCELL)} $master]} { return 0 }
  if {[regexp {^(clkbuf_|clkload|clock_balance_|spare_)|_sync\.} [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

# The next flavour up: SLVT to LVT, LVT to RVT
proc leakage_target {master} {
  set db [ord::get_db]
  if {[regsub {_75t_SL$} $master {_75t_L} name] || [regsub {_75t_L$} $master {_75t_R} name]} {
    set target [$db findMaster $name]
    if {$target ne "NULL"} { return $target }
  }
  return ""
}

proc instance_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc output_slew {inst} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

# Pins of the cells that a cell drives: a slower edge at one input slows the
# paths through their other inputs too
proc load_pins {cell} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend loads {*}[get_pins -quiet -of_objects [get_cells -of_objects $load]]
      }
    }
  }
  return $loads
}

proc flavour_counts {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    if {[regexp {_75t_(L|R|SL)$} $master -> flavour]} { dict incr counts $flavour }
  }
  return [format "LVT %d, RVT %d, SLVT %d" [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
}

# Swap cells whose worst slack clears each threshold in turn, then take back
# every swap that a path within the tolerance of the floors passes through or
# starts behind, so that the rounds end above the floors. A slower flavour
# drives about a quarter slower edges, so cells whose output edge is already
# near the slew limit keep theirs.
proc recover_leakage {thresholds setup_floor hold_floor slew_ceiling flavour} {
  set limit_floor [limit_misses]
  puts [format "leakage: floors setup %.1f ps, hold %.1f ps; %s" $setup_floor $hold_floor [flavour_counts]]
  set block [ord::get_db_block]

  foreach threshold $thresholds {
    # Swap every candidate above the threshold
    set swapped {}
    foreach inst [$block getInsts] {
      if {![string match *_75t_$flavour [[$inst getMaster] getName]] || ![leakage_candidate $inst]} continue
      set target [leakage_target [[$inst getMaster] getName]]
      if {$target eq "" || [instance_slack $inst] < $threshold || [output_slew $inst] > $slew_ceiling} continue
      lappend swapped [list $inst [$inst getMaster]]
      $inst swapMaster $target
    }

    # Take back those on paths under the floors
    for {set round 0} {$round < 6} {incr round} {
      set setup [sta::worst_slack -max]
      set hold [sta::worst_slack -min]
      if {$setup >= $setup_floor && $hold >= $hold_floor} break
      set kept {}
      foreach entry $swapped {
        lassign $entry inst master
        set cell [get_cells [$inst getName]]
        set late 0
        foreach pin [concat [get_pins -quiet -of_objects $cell] [load_pins $cell]] {
          set slack [get_property $pin slack_max]
          set early [get_property $pin slack_min]
          if {($slack ne "" && $slack < $setup_floor + $::leakage_tolerance)
              || ($early ne "" && $early < $hold_floor + $::leakage_tolerance)} { set late 1 }
        }
        if {$late} {
          $inst swapMaster $master
        } else {
          lappend kept $entry
        }
      }
      set swapped $kept
    }

    # Take the whole step back if the floors still miss, or a slew,
    # capacitance or fanout limit newly misses
    if {[sta::worst_slack -max] < $setup_floor || [sta::worst_slack -min] < $hold_floor
        || [limit_misses] > $limit_floor} {
      puts [format "leakage: %s above %s ps taken back whole: setup %.1f ps, hold %.1f ps, %d limit misses" $flavour $threshold \
        [sta::worst_slack -max] [sta::worst_slack -min] [limit_misses]]
      foreach entry $swapped {
        lassign $entry inst master
        $inst swapMaster $master
      }
      set swapped {}
    }
    puts [format "leakage: %s above %s ps, %d cells swapped; setup %.1f ps, hold %.1f ps; %s" $flavour $threshold \
      [llength $swapped] [sta::worst_slack -max] [sta::worst_slack -min] [flavour_counts]]
  }
}
