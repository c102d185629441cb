# Scan flop of the same drive and threshold voltage. SDFH has QN only, like DFFHQN, so the
# function is kept and every chain inverts at each stage.
proc scan_master_name {master_name} {
  if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> suffix]} {
    return SDFH$suffix
  }
  return ""
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  set left {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set scan_name [scan_master_name [$master getName]]
    if {$scan_name eq ""} {
      lappend left "[$inst getName] [$master getName]"
      continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    dict for {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    incr swapped
  }

  puts "scan: $swapped flops swapped to SDFH, [llength $left] sequential cells left as they are"
  foreach entry $left {
    puts "scan: not swapped $entry"
  }
  return $swapped
}

# Clock port that reaches a pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return [$inst getName]
    }
  }
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
  }
  return [$iterm getNet]
}

proc is_first_stage {inst} {
  return [string match *first_stage* [$inst getName]]
}

# A net that no port and no load uses any more goes, with the buffers, inverters and ties
# that drove only it.
proc remove_dangling_net {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      odb::dbNet_destroy $net
      return
    }
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
      return
    }
    set inst [[lindex $iterms 0] getInst]
    set master [[$inst getMaster] getName]
    set next "NULL"
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set next [[$inst findITerm A] getNet]
    } elseif {![string match TIE* $master]} {
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Keep a synchronizer's first stage off both ends of a chain, so that no port sees it directly.
# Such flops follow the chain's first ordinary flop.
proc move_ends_inward {flops} {
  set first_stages {}
  set others {}
  foreach flop $flops {
    if {[is_first_stage $flop]} {
      lappend first_stages $flop
    } else {
      lappend others $flop
    }
  }
  if {[llength $others] < 2} {
    return $flops
  }
  return [concat [lrange $others 0 0] $first_stages [lrange $others 1 end]]
}

# Chains are cut from the flops of one clock, sorted into vertical stripes by x. Each stripe
# runs north on its west half and back south on its east half, so that both of its ends lie
# near the south edge, where the scan ports are. Stripes go to chains in the order of their
# scan_in pins along that edge.
proc stitch_scan_chains {chain_clocks limit} {
  set block [ord::get_db_block]

  set by_clock {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    dict lappend by_clock $root $inst
  }
  foreach root [dict keys $by_clock] {
    if {$root ni $chain_clocks} {
      error "scan: [llength [dict get $by_clock $root]] flops on clock '$root', which has no chain"
    }
  }

  set scan_enable [[$block findBTerm scan_en] getNet]
  set lengths {}
  foreach root [lsort -unique $chain_clocks] {
    set chains {}
    for {set i 0} {$i < [llength $chain_clocks]} {incr i} {
      if {[lindex $chain_clocks $i] eq $root} {
        set pin_x [lindex [[$block findBTerm "scan_in\[$i\]"] getFirstPinLocation] 1]
        lappend chains [list $i $pin_x]
      }
    }
    set chains [lsort -real -index 1 $chains]

    set flops {}
    foreach inst [dict get $by_clock $root] {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set count [llength $chains]
    # A chain over the limit is still stitched, so that the layout goes on, and the floorplan
    # check fails on it.
    if {$total > $count * $limit} {
      puts "scan: WARNING $total flops on $root need more than $count chains of $limit"
    }

    for {set c 0} {$c < $count} {incr c} {
      set first [expr {$c * $total / $count}]
      set last [expr {($c + 1) * $total / $count - 1}]
      set stripe [lrange $flops $first $last]
      set half [expr {[llength $stripe] / 2}]
      set north [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
      set south [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
      set chain [move_ends_inward [lmap entry [concat $north $south] {lindex $entry 0}]]

      set index [lindex $chains $c 0]
      set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
      foreach flop $chain {
        [$flop findITerm SI] connect $previous
        [$flop findITerm SE] connect $scan_enable
        set previous [output_net $flop]
      }

      # The scan output is tied low in the netlist: drop the tie and its buffers, which would
      # keep a net named like the port, and drive the port from the chain.
      set port [$block findBTerm "scan_out\[$index\]"]
      set tie_net [$port getNet]
      $port disconnect
      remove_dangling_net $tie_net
      $port connect $previous
      dict set lengths $index [llength $chain]
    }
  }

  foreach index [lsort -integer [dict keys $lengths]] {
    puts [format "scan: chain %d on %s, %d flops" $index [lindex $chain_clocks $index] [dict get $lengths $index]]
  }
  return $lengths
}
