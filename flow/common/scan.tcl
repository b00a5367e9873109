# The layout tool has no scan commands, so flops are swapped for their scan
# twins by odb after the floorplan, and stitched by location after a first
# global placement. ASAP7's SDFH has only QN, so each link inverts.
proc scan_swap_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive suffix
    set master [$db findMaster SDFHx${drive}_$suffix]
    if {$master eq "NULL"} {
      error "no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $master "${name}__scan"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan rename $name
  }
  return [llength $flops]
}

# the port whose clock reaches a net, through buffers and clock gates
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[regsub -all {[][]} $name _]net"]
    $bterm connect $net
  }
  return $net
}

# A port tied low in the rtl gets a net of its own, and tie cells left
# without loads are removed.
proc scan_free_output {block name} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
  }
  set net [odb::dbNet_create $block "[regsub -all {[][]} $name _]net"]
  $bterm connect $net
  return $net
}

proc scan_output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]__qn"]
    $iterm connect $net
  }
  return $net
}

# Orders flops in bands along y, one band a chain, and in each band out along
# the lower half and back along the upper half, so chains start and end near
# the edge at x = 0. With group_of, a band then takes one group after another,
# each in that order and the groups in the order of their first flop, so
# that a link joins flops of one clock root but at the few group changes.
proc scan_order {flops chains {group_of ""}} {
  set by_y [lsort -real -index 1 [lmap inst $flops {
    lassign [$inst getLocation] x y
    list $inst $y $x
  }]]
  set count [llength $by_y]
  set bands {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band [lrange $by_y $first $last]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -real -index 2 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -real -decreasing -index 2 [lrange $band $half end]]
    set ordered [lmap item [concat $lower $upper] { lindex $item 0 }]
    if {$group_of ne ""} {
      set first {}
      set keyed {}
      foreach inst $ordered {
        set group [$group_of $inst]
        if {![dict exists $first $group]} {
          dict set first $group [dict size $first]
        }
        lappend keyed [list $inst [dict get $first $group]]
      }
      set ordered [lmap item [lsort -integer -index 1 $keyed] { lindex $item 0 }]
    }
    lappend bands $ordered
  }
  return $bands
}

# Stitches every scan flop clocked from clock_port into the chains numbered
# in chain_ids, between ports named by in_format and out_format. A chain
# never ends on a flop whose name matches avoid_last (a synchronizer's first
# stage), nor on one of the instances in keep_off_ends, which are moved to
# their pins later, and holds at most max_flops.
proc scan_stitch {clock_port chain_ids in_format out_format max_flops avoid_last buffer {keep_off_ends {}} {group_of ""}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[scan_clock_root [[$inst findITerm CLK] getNet]] eq $clock_port} {
      lappend flops $inst
    }
  }
  set chains [llength $chain_ids]
  if {[llength $flops] > $chains * $max_flops} {
    error "[llength $flops] flops on $clock_port do not fit $chains chains of $max_flops"
  }

  # chains in the order of their input pins along y
  set ids [lsort -real -index 1 [lmap id $chain_ids {
    set pin [$block findBTerm [format $in_format $id]]
    lassign [$pin getFirstPinLocation] found x y
    list $id $y
  }]]
  set bands [scan_order $flops $chains $group_of]
  set buffer_master [$db findMaster $buffer]
  set lengths {}
  set off_ends [dict create]
  foreach inst $keep_off_ends {
    dict set off_ends $inst 1
  }

  foreach entry $ids band $bands {
    set id [lindex $entry 0]
    set last [expr {[llength $band] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      set inst [lindex $band $index]
      if {![string match $avoid_last [$inst getName]] && ![dict exists $off_ends $inst]} break
    }
    if {$index < 0} {
      error "chain $id has no flop that may end it"
    }
    set band [concat [lreplace $band $index $index] [list [lindex $band $index]]]
    for {set index 0} {$index < [llength $band]} {incr index} {
      if {![dict exists $off_ends [lindex $band $index]]} break
    }
    set band [concat [list [lindex $band $index]] [lreplace $band $index $index]]

    set net [scan_port_net $block [format $in_format $id]]
    foreach inst $band {
      [$inst findITerm SI] connect $net
      set net [scan_output_net $block [$inst findITerm QN]]
    }

    set out_name [format $out_format $id]
    set out_net [scan_free_output $block $out_name]
    set driver [odb::dbInst_create $block $buffer_master "[regsub -all {[][]} $out_name _]buf"]
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $out_net
    lassign [[lindex $band end] getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    lappend lengths [llength $band]
    puts "scan chain $id: [llength $band] flops, last [[lindex $band end] getName]"
  }
  return $lengths
}
