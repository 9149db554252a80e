# Scan chain stitching by location

# The port and edge that clock a register, through buffers, inverters and clock gates
proc clock_domain {iterm} {
  set net [$iterm getNet]
  set inverted [string match SDFL* [[[$iterm getInst] getMaster] getName]]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inverted ? "fall" : "rise"}]]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set input [$cell findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [list unknown rise]
}

# Scan elements: name, x, y, domain, scan input pin, output pin, clock net
proc scan_elements {} {
  global block scan_mux_flops
  set elements {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set input [$inst findITerm SI]
    } elseif {$master in $scan_mux_flops} {
      set driver NULL
      foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match scan_mux_* [$driver getName]]} continue
      set input [$driver findITerm A2]
    } else {
      continue
    }
    set clock [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    lappend elements [list [$inst getName] $x $y [clock_domain $clock] $input [$inst findITerm QN] [$clock getNet]]
  }
  return $elements
}

# Take the constant drivers off a scan output, and return its net
proc free_output {name} {
  global block
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
      }
    }
  }
  return $net
}

proc output_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Cut the registers into stripes from west to east, one to a chain, and run each
# chain north along the west half of its stripe and back south along the east
# half, so that it starts and ends near the scan pins on the south edge. Within a
# chain the registers of each clock domain stay together, with a lockup latch
# where the domain changes.
proc stitch_chains {count} {
  global block scan_output_master lockup_master
  set db [ord::get_db]
  set elements [lsort -integer -index 1 [scan_elements]]
  set total [llength $elements]
  if {$total < $count} {
    fail "only $total scan registers for $count chains"
  }

  set ports {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      fail "no port scan_in\[$chain\]"
    }
    lassign [$bterm getFirstPinLocation] found x y
    lappend ports [list $chain $x]
  }
  set ports [lsort -integer -index 1 $ports]

  set scan_mode [[$block findBTerm scan_mode] getNet]
  set ::scan_links 0
  set latches 0
  set report {}
  set start 0
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set end [expr {($stripe + 1) * $total / $count}]
    set members [lrange $elements $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $members] / 2}]
    set west [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    set ordered [concat $west $east]

    # Smaller domains first
    set domains {}
    foreach element $ordered {
      dict lappend domains [lindex $element 3] $element
    }
    set sizes {}
    dict for {domain list} $domains {
      lappend sizes [list $domain [llength $list]]
    }
    set ordered {}
    foreach size [lsort -integer -index 1 $sizes] {
      lappend ordered {*}[dict get $domains [lindex $size 0]]
    }

    set chain [lindex $ports $stripe 0]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    set domain ""
    set clock NULL
    foreach element $ordered {
      lassign $element name x y element_domain input output element_clock
      if {$domain ne "" && $element_domain ne $domain} {
        set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$latches"]
        set latch_net [odb::dbNet_create $block "scan_lockup_out_$latches"]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect $clock
        [$latch findITerm Q] connect $latch_net
        set previous $latch_net
        incr latches
      }
      $input connect $previous
      set previous [output_net $output "scan_link_[incr ::scan_links]"]
      set domain $element_domain
      set clock $element_clock
    }

    set gate [odb::dbInst_create $block [$db findMaster $scan_output_master] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm Y] connect [free_output "scan_out\[$chain\]"]
    lappend report [list $chain [llength $ordered] [dict keys $domains] [lindex $ordered 0 0] [lindex $ordered end 0]]
  }
  global_connect
  return $report
}
