source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl

read_corner_libraries {slow fast}
read_db $layout_dir/3_place.odb
read_sdc $sdc
set_wire_values
set_cell_limits
set_layer_ranges
pad_eco_room

# MACRO TRACK ALIGNMENT
# The router reaches the pins of the east bank column cleanly only when that column mirrors the
# west one on the M5 track grid. Flush with the core's edge, it left violations at its pins.
# Each east macro is moved west by less than one track to the nearest such place.
set block [ord::get_db_block]
if {[info exists bank_master]} {
  set m5_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  lassign [$m5_tracks getGridX] track_offset next_track
  set track_pitch [expr {$next_track - $track_offset}]
  set banks [macro_instances $bank_master]
  foreach inst $banks {
    if {[$inst getOrient] eq "MY"} {
      set west_edge [[$inst getBBox] xMax]
    }
  }
  set residue [expr {(2 * $track_offset - $west_edge) % $track_pitch}]
  foreach inst $banks {
    if {[$inst getOrient] eq "R0"} {
      lassign [$inst getLocation] x y
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x - ($x - $residue) % $track_pitch}] $y
      $inst setPlacementStatus $status
    }
  }
}

# SRAM AND PARTITION CLOCK PINS
# The tree builder would give the macros and partitions a tree of their own, clocked far ahead
# of the registers. Their clock pins are taken off the clock before the tree is built and
# joined to it afterwards.
set clock_port [$block findBTerm $clock_port_name]
set partition_masters [lmap view $partition_views {file rootname [file tail [lindex $view 0]]}]
set macro_clock_pins {}
set partition_clock_pins {}
foreach iterm [[$clock_port getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] in $partition_masters} {
    dict set partition_clock_pins $inst $iterm
    $iterm disconnect
  } elseif {[[$inst getMaster] isBlock]} {
    dict lappend macro_clock_pins $inst $iterm
    $iterm disconnect
  }
}
puts "clock tree: [dict size $macro_clock_pins] macros and [dict size $partition_clock_pins] partitions set aside"

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer

# Leaf buffers of the register tree: reached from the clock port through buffers and inverters
# alone, and driving registers. Buffers behind a clock gate are left out.
set leaf_buffers {}
set tree_nets {}
set nets [list [$clock_port getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  lappend tree_nets $net
  set drives_registers 0
  set driver ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set drives_registers 1
    }
  }
  if {$drives_registers && $driver ne ""} {
    lappend leaf_buffers $driver
  }
}

# MACRO CLOCKS
# Each macro gets a leaf buffer of its own, since a macro clock pin loads as much as 30 flops
# and would make a leaf of registers late. The buffer stands beside the leaf buffer nearest to
# the macro's clock pins and is fed from the same net, so the macro is clocked with the
# registers around it.
dict for {macro pins} $macro_clock_pins {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set nearest ""
  set nearest_distance Inf
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }

  set pin_names {}
  foreach iterm $pins {
    $iterm connect [[$nearest findITerm A] getNet]
    lappend pin_names "[$macro getName]/[[$iterm getMTerm] getName]"
  }
  lassign [$nearest getLocation] buffer_x buffer_y
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $pin_names] \
    -location [list [microns $buffer_x] [microns $buffer_y]] -buffer_name clkbuf_macro -net_name clknet_macro
  set macro_net [[lindex $pins 0] getNet]
  $macro_net setSigType CLOCK
  puts [format "clock tree: %s on %s, beside %s" [$macro getName] [$macro_net getName] [$nearest getName]]
}

# PARTITION CLOCKS
# A partition's timing view carries its own tree's insertion delay, so its clock pin must be
# reached that much ahead of the top's registers. Each pin is fed by a chain of clock buffers
# of its own, one every feed_spacing um on the line from a tree net's driver to the pin, the
# last beside the pin. The tree net is the one whose arrival at the slow corner, with
# feed_stage_delay for each buffer of the chain, comes closest to the top's mean register
# arrival less the partition's insertion delay.
proc view_insertion {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type;" $text]
    if {$at < 0 || ![regexp -start $at {values\("([0-9.]+)} $text -> delay]} {
      error "no $type in $path"
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

if {[dict size $partition_clock_pins]} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set register_arrival [mean_clock_arrival $clock_port_name slow]
  set feed_spacing 60.0
  set feed_stage_delay 30.0

  set taps {}
  foreach net $tree_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set arrival 0.0
      set box [$clock_port getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set arrival [rise_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slow]
      lassign [[$driver getInst] getLocation] x y
    }
    lappend taps [list $net $arrival [microns $x] [microns $y]]
  }

  dict for {partition iterm} $partition_clock_pins {
    set master [[$partition getMaster] getName]
    set view [lsearch -inline -index 0 -glob $partition_views "*/$master.lef"]
    set insertion [view_insertion [format [lindex $view 1] slow]]
    set wanted [expr {$register_arrival - $insertion}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [microns $pin_x]
    set pin_y [expr {[microns $pin_y] - 1.0}]

    set best ""
    set best_error Inf
    foreach tap $taps {
      lassign $tap net arrival x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set stages [expr {max(1, int(ceil($distance / $feed_spacing)))}]
      set error [expr {abs($arrival + $stages * $feed_stage_delay - $wanted) + 0.01 * $distance}]
      if {$error < $best_error} {
        set best $tap
        set best_error $error
        set best_stages $stages
      }
    }

    lassign $best net arrival x y
    $iterm connect $net
    set load $iterm
    for {set stage 0} {$stage < $best_stages} {incr stage} {
      set share [expr {double($stage) / $best_stages}]
      set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
      insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $load_name] \
        -location [list [expr {$pin_x + ($x - $pin_x) * $share}] [expr {$pin_y + ($y - $pin_y) * $share}]] \
        -buffer_name clkbuf_partition -net_name clknet_partition
      [$load getNet] setSigType CLOCK
      set load [[[$load getNet] getFirstOutput] getInst]
      set load [$load findITerm A]
    }
    estimate_parasitics -placement
    set pin_name "[$partition getName]/[[$iterm getMTerm] getName]"
    set arrival_at_pin [rise_arrival [get_pins $pin_name] slow]
    puts [format "clock tree: %s from %s through %d buffers, insertion %.1f ps, pin at %.1f ps, its registers %+.1f ps from the top's mean of %.1f ps" \
      [$partition getName] [$net getName] $best_stages $insertion $arrival_at_pin \
      [expr {$arrival_at_pin + $insertion - $register_arrival}] $register_arrival]
  }
}

# CLOCK GROUPS AT THE PORTS
# Levels that name them move two kinds of sinks off the tree as built; others are not changed.
# - late_gates (patterns of instance names): a clock gate whose enable comes from a port late in
#   the cycle drives its registers itself, or through one late_gate_buffer, without a tree of
#   its own below it, as late_gate_master. It is then clocked later by what its own tree took,
#   and its enable gains that time. Its registers are set late_gate_offset ps from the mean.
# - register_groups (triples of patterns, group pattern and offset): registers set that many ps
#   from the mean register arrival, such as registers that take a port straight from its pin,
#   which hold from a zero minimum input delay wants early, or registers behind logic from a
#   port, which setup wants late.
# The sinks of one group (a pattern whose first match names the group) share one feed: a chain
# of clock buffers, one every feed_spacing um, from the tree net whose slow-corner arrival with
# the chain comes closest to the wanted one less feed_aim, ending in a buffer at the sinks'
# centre. A group that comes more than 8 ps off that is moved once to a better tap nearby. Then
# small trim_buffer cells in front of a group's feed buffer, and in front of a single gate, bring
# the registers to within trim ps of the target.
proc matching_instances {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  if {[llength $found] == 0} {
    error "clock groups: no instance matches $patterns"
  }
  return $found
}

proc group_by {insts pattern} {
  set groups {}
  foreach inst $insts {
    if {![regexp $pattern [$inst getName] -> group]} {
      error "clock groups: [$inst getName] matches no group in $pattern"
    }
    dict lappend groups $group $inst
  }
  return $groups
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc mean_rise_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [rise_arrival [pin_of $iterm] slow]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc gate_loads {gate} {
  set loads {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Feeds the clock pins of one group from the best tap, and returns the tap's net and the number
# of buffers in the chain. The old nets' names are added to the caller's old_nets.
proc feed_group {clock_pins wanted taps old_nets_name} {
  upvar $old_nets_name old_nets
  global clock_buffer feed_spacing feed_stage_delay
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $clock_pins {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
  }
  set pin_x [expr {$sum_x / [llength $clock_pins]}]
  set pin_y [expr {$sum_y / [llength $clock_pins]}]

  # A long chain of wires is slower against the tree at the fast corner than at the slow one,
  # so a tap more than two stages away is taken only where no nearer one serves.
  set best ""
  set best_error Inf
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set stages [expr {max(1, int(ceil($distance / $feed_spacing)))}]
    set error [expr {abs($arrival + $stages * $feed_stage_delay - $wanted) + 0.01 * $distance + ($stages > 2 ? 1000.0 : 0.0)}]
    if {$error < $best_error} {
      set best $tap
      set best_error $error
      set best_stages $stages
    }
  }
  lassign $best net arrival x y
  foreach iterm $clock_pins {
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
  }
  insert_buffer -buffer_cell $clock_buffer -load_pins [lmap iterm $clock_pins {pin_of $iterm}] \
    -location [list $pin_x $pin_y] -buffer_name clkbuf_group -net_name clknet_group
  set load [[[[lindex $clock_pins 0] getNet] getFirstOutput] getInst]
  [[$load findITerm Y] getNet] setSigType CLOCK
  set load [$load findITerm A]
  for {set stage 1} {$stage < $best_stages} {incr stage} {
    set share [expr {double($stage) / $best_stages}]
    insert_buffer -buffer_cell $clock_buffer -load_pins [pin_of $load] \
      -location [list [expr {$pin_x + ($x - $pin_x) * $share}] [expr {$pin_y + ($y - $pin_y) * $share}]] \
      -buffer_name clkbuf_group -net_name clknet_group
    [$load getNet] setSigType CLOCK
    set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
  }
  return [list [$net getName] $best_stages $load $arrival]
}

# Moves a fed group's chain to the tap that comes closest to correcting the group's error, as
# measured at its sinks: a group error ps late wants a tap that much earlier.
# Moves a fed group's chain to the tap nearby whose arrivals best correct the group's errors at
# both corners (fast-corner ps count at the slow corner's scale, ratio), lateness twice, since
# trim buffers can only add delay. Stays where no tap would gain 3 ps.
proc retap_group {head errors taps ratio} {
  lassign [[$head getInst] getLocation] head_x head_y
  set head_x [microns $head_x]
  set head_y [microns $head_y]
  lassign $errors slow_error fast_error
  set current ""
  set nearest Inf
  foreach tap [lsearch -all -inline -index 0 $taps [$head getNet]] {
    set distance [expr {abs([lindex $tap 2] - $head_x) + abs([lindex $tap 3] - $head_y)}]
    if {$distance < $nearest} {
      set current $tap
      set nearest $distance
    }
  }
  if {$current eq ""} {
    return ""
  }
  lassign $current - slow_now - - fast_now
  proc score {slow fast ratio} {
    set worst -Inf
    foreach value [list $slow [expr {$fast / $ratio}]] {
      set worst [expr {max($worst, $value > 0 ? 2.0 * $value : -$value)}]
    }
    return $worst
  }
  set best ""
  set best_score [expr {[score $slow_error $fast_error $ratio] - 3.0}]
  foreach tap $taps {
    lassign $tap net slow x y fast
    set distance [expr {abs($x - $head_x) + abs($y - $head_y)}]
    if {$distance > 80.0} {
      continue
    }
    set value [expr {[score [expr {$slow_error + $slow - $slow_now}] [expr {$fast_error + $fast - $fast_now}] $ratio] \
      + 0.05 * $distance}]
    if {$value < $best_score} {
      set best $tap
      set best_score $value
    }
  }
  if {$best eq ""} {
    return ""
  }
  set net [lindex $best 0]
  $head disconnect
  $head connect $net
  return [$net getName]
}

if {[info exists late_gates] || [info exists register_groups]} {
  set db [ord::get_db]
  set feed_spacing 60.0
  set feed_stage_delay 30.0
  # Feeds aim this much ahead of the target, since trim buffers can only add delay.
  set feed_aim 15.0

  # Each late gate drives its registers itself.
  set gates {}
  set removed 0
  if {[info exists late_gates]} {
    set gates [matching_instances $late_gates]
    foreach gate $gates {
      set gated_net [[$gate findITerm GCLK] getNet]
      set sinks {}
      set buffers {}
      set nets [list $gated_net]
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match BUF* $master]} {
            lappend buffers $inst
            lappend nets [[$inst findITerm Y] getNet]
          } elseif {[string match INV* $master]} {
            error "clock groups: [$gate getName] has an inverter below it"
          } else {
            lappend sinks $iterm
          }
        }
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $sinks {
        if {[$iterm getNet] ne $gated_net} {
          $iterm disconnect
          $iterm connect $gated_net
        }
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      foreach buffer $buffers {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if {[llength [$net getITerms]] == 0} {
          odb::dbNet_destroy $net
        }
        incr removed
      }
      $gate swapMaster [$db findMaster $late_gate_master]
      $gate setPlacementStatus PLACED
      $gate setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
      # A gate too weak for sharp edges at all its registers drives them through one clock
      # buffer (late_gate_buffer) at their centre.
      if {[info exists late_gate_buffer]} {
        insert_buffer -buffer_cell $late_gate_buffer -net [get_nets [$gated_net getName]] \
          -location [list [microns [expr {$sum_x / [llength $sinks]}]] [microns [expr {$sum_y / [llength $sinks]}]]] \
          -buffer_name clkbuf_gated -net_name clknet_gated
        foreach net [list [[$gate findITerm GCLK] getNet]] {
          $net setSigType CLOCK
          foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
              [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
            }
          }
        }
      }
    }
  }

  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set register_arrival [mean_clock_arrival $clock_port_name slow]
  # A tree net is tapped where it passes: at its driver, or at the input of a tree buffer that
  # it feeds, with the arrival there.
  proc tap_points {tree_nets} {
    set taps {}
    foreach net $tree_nets {
      if {[catch {$net getFirstOutput} driver] || $driver eq "NULL"} {
        continue
      }
      set points [list $driver]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          lappend points $iterm
        }
      }
      foreach point $points {
        lassign [[$point getInst] getLocation] x y
        lappend taps [list $net [rise_arrival [pin_of $point] slow] [microns $x] [microns $y] \
          [rise_arrival [pin_of $point] fast]]
      }
    }
    return $taps
  }
  set taps [tap_points $tree_nets]

  set old_nets {}
  set report {}
  if {[info exists late_gates]} {
    dict for {group members} [group_by $gates $late_gate_group] {
      set own_delay 0.0
      foreach gate $members {
        set own_delay [expr {$own_delay + [mean_rise_arrival [gate_loads $gate]] \
          - [rise_arrival [pin_of [$gate findITerm CLK]] slow]}]
      }
      set own_delay [expr {$own_delay / [llength $members]}]
      set wanted [expr {$register_arrival + $late_gate_offset - $own_delay - $feed_aim}]
      set names [lmap gate $members {$gate getName}]
      lassign [feed_group [lmap gate $members {$gate findITerm CLK}] $wanted $taps old_nets] tap stages head arrival
      lappend report [list gates $group $names $tap $stages $head $arrival [expr {$register_arrival + $late_gate_offset}]]
    }
  }
  if {[info exists register_groups]} {
    foreach {patterns pattern offset} $register_groups {
      dict for {group members} [group_by [matching_instances $patterns] $pattern] {
        set wanted [expr {$register_arrival + $offset}]
        set names [lmap inst $members {$inst getName}]
        lassign [feed_group [lmap inst $members {$inst findITerm CLK}] [expr {$wanted - $feed_aim}] $taps old_nets] \
          tap stages head arrival
        lappend report [list registers $group $names $tap $stages $head $arrival $wanted]
      }
    }
  }
  estimate_parasitics -placement

  proc group_sinks {kind names} {
    set sinks {}
    foreach name $names {
      set inst [[ord::get_db_block] findInst $name]
      if {$kind eq "gates"} {
        lappend sinks {*}[gate_loads $inst]
      } else {
        lappend sinks [$inst findITerm CLK]
      }
    }
    return $sinks
  }

  proc group_sinks_feed {kind names} {
    set pins {}
    foreach name $names {
      lappend pins [[[ord::get_db_block] findInst $name] findITerm CLK]
    }
    return $pins
  }

  # Up to three rounds of correction: the taps' arrivals are read again with the new loads, at
  # both corners, and each group is moved to the tap nearby that best corrects its errors at
  # both. A chain of long wires keeps its slow-corner delay at the fast corner, where the tree's
  # cells are faster, so a target met at one corner alone can be far off at the other.
  proc group_errors {kind names target ratio} {
    set sinks [group_sinks $kind $names]
    set slow 0.0
    set fast 0.0
    foreach iterm $sinks {
      set slow [expr {$slow + [rise_arrival [pin_of $iterm] slow]}]
      set fast [expr {$fast + [rise_arrival [pin_of $iterm] fast]}]
    }
    set slow [expr {$slow / [llength $sinks]}]
    set fast [expr {$fast / [llength $sinks]}]
    return [list [expr {$slow - $target}] [expr {$fast - $::fast_register_arrival - ($target - $::register_arrival) * $ratio}]]
  }
  set ::register_arrival $register_arrival
  set ::fast_register_arrival [mean_clock_arrival $clock_port_name fast]
  set ratio [expr {$::fast_register_arrival / $register_arrival}]
  set retapped 0
  for {set round 0} {$round < 3} {incr round} {
    set taps [tap_points $tree_nets]
    set corrected {}
    set moved 0
    foreach entry $report {
      lassign $entry kind group names tap stages head arrival target
      set new_tap [retap_group $head [group_errors $kind $names $target $ratio] $taps $ratio]
      if {$new_tap ne ""} {
        set tap $new_tap
        incr moved
      }
      lappend corrected [list $kind $group $names $tap $stages $head $arrival $target]
    }
    set report $corrected
    incr retapped $moved
    estimate_parasitics -placement
    if {$moved == 0} {
      break
    }
  }

  # Trim: a group whose sinks come more than trim ps ahead of its target gets a trim buffer in
  # front of its feed buffer, and then a gate whose registers still do gets one of its own, up
  # to six rounds each.
  set trimmed 0
  foreach entry $report {
    lassign $entry kind group names tap stages head arrival target
    set feed [[[lindex [group_sinks_feed $kind $names] 0] getNet] getFirstOutput]
    for {set round 0} {$round < 6} {incr round} {
      lassign [group_errors $kind $names $target $ratio] slow_error fast_error
      if {$slow_error >= -$trim || $fast_error / $ratio >= -$trim} {
        break
      }
      set buffer [$feed getInst]
      lassign [$buffer getLocation] x y
      insert_buffer -buffer_cell $trim_buffer -load_pins [pin_of [$buffer findITerm A]] \
        -location [list [microns $x] [microns $y]] -buffer_name clkbuf_trim -net_name clknet_trim
      [[$buffer findITerm A] getNet] setSigType CLOCK
      incr trimmed
      estimate_parasitics -placement
    }
  }
  set target [expr {$register_arrival + $late_gate_offset}]
  for {set round 0} {$round < 6 && [llength $gates]} {incr round} {
    set early {}
    foreach gate $gates {
      if {[mean_rise_arrival [gate_loads $gate]] < $target - $trim} {
        lappend early $gate
      }
    }
    if {[llength $early] == 0} {
      break
    }
    foreach gate $early {
      lassign [$gate getLocation] x y
      insert_buffer -buffer_cell $trim_buffer -load_pins [pin_of [$gate findITerm CLK]] \
        -location [list [microns $x] [microns $y]] -buffer_name clkbuf_trim -net_name clknet_trim
      [[$gate findITerm CLK] getNet] setSigType CLOCK
      incr trimmed
    }
    estimate_parasitics -placement
  }

  foreach entry $report {
    lassign $entry kind group names tap stages
    set sinks [group_sinks $kind $names]
    set arrivals [lsort -real [lmap iterm $sinks {rise_arrival [pin_of $iterm] slow}]]
    set fast_arrivals [lsort -real [lmap iterm $sinks {rise_arrival [pin_of $iterm] fast}]]
    puts [format "clock groups: %s %s, %d from %s, %d registers at %+.1f to %+.1f ps from the mean of %.1f ps (slow), %+.1f to %+.1f from %.1f (fast)" \
      $kind $group [llength $names] $tap [llength $arrivals] [expr {[lindex $arrivals 0] - $register_arrival}] \
      [expr {[lindex $arrivals end] - $register_arrival}] $register_arrival \
      [expr {[lindex $fast_arrivals 0] - $::fast_register_arrival}] [expr {[lindex $fast_arrivals end] - $::fast_register_arrival}] \
      $::fast_register_arrival]
  }

  # Tree buffers left without a load go.
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_dangling_net $net
    }
  }
  puts "clock groups: [llength $gates] late gates, $removed buffers below them removed, $retapped groups moved to another tap, $trimmed trim buffers"
}

# SCAN CHAIN ORDER
# The chains were stitched by location before the tree was built, so that neighbours in a
# chain often hang on different leaves, and nearly every shift path then needed a hold cell.
# Each chain keeps its flops and ports, and is ordered again in runs of scan_window flops:
# within a run, leaf by leaf in the order in which the chain first reaches them. Longer runs
# save more hold cells but lengthen the scan wires.
set scan_window 32
# A scan input may hang behind buffers or inverter pairs that repairs put on the chain, clock
# inverters among them (placement repair used a CKINVDC cell on a chain at the 900 ps grade).
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      set found [scan_successor [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Only the level's own chains are ordered. At the top, the partitions' chains only pass through.
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set flops {}
  set flop [scan_successor [$scan_in getNet]]
  while {$flop ne ""} {
    lappend flops $flop
    set flop [scan_successor [[$flop findITerm QN] getNet]]
  }

  set order {}
  set runs 0
  for {set first 0} {$first < [llength $flops]} {incr first $scan_window} {
    set leaves {}
    foreach flop [lrange $flops $first [expr {$first + $scan_window - 1}]] {
      dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }
    lappend order {*}[concat {*}[dict values $leaves]]
    incr runs [dict size $leaves]
  }
  set order [move_ends_inward $order]

  set previous [$scan_in getNet]
  foreach flop $order {
    set input [$flop findITerm SI]
    set old_net [$input getNet]
    $input disconnect
    $input connect $previous
    set previous [[$flop findITerm QN] getNet]

    # Buffers and inverters that served only this scan input go.
    remove_dangling_net $old_net
  }
  # The port's old net must not keep a name that reads as the port's, and a buffer left
  # with no load goes.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old_net ne "NULL" && $old_net ne $previous} {
    set name [$old_net getName]
    remove_dangling_net $old_net
    set left [$block findNet $name]
    if {$left ne "NULL"} {
      $left rename "scan_tail_$chain"
    }
  }
  puts "scan: chain $chain, [llength $flops] flops in $runs runs of one leaf"
}

# PORT BUFFERS
# A port that switches must reach logic through a buffer. An input may feed registers, buffers
# and inverters, and an output needs a net of its own, driven by a buffer or an inverter. The
# scan outputs lost their buffers when the chains were stitched, and an input may feed gates
# directly (such as the ready of the result stream). Each of these gets a buffer. A level that
# sets keep_port_buffers gives every input that is not a clock a buffer and keeps all of them
# with their port nets out of later repairs, which at the top took some of them out again.
if {![info exists keep_port_buffers]} {
  set keep_port_buffers 0
}
# A level may give some ports a buffer of their own (port_buffers: pairs of a port pattern and a
# cell); the others take port_buffer.
proc port_buffer_of {name} {
  global port_buffer port_buffers
  if {[info exists port_buffers]} {
    foreach {pattern cell} $port_buffers {
      if {[string match $pattern $name]} {
        return $cell
      }
    }
  }
  return $port_buffer
}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

set db [ord::get_db]
set buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || $port eq $clock_port} {
    continue
  }
  lassign [$port getFirstPinLocation] found x y
  if {[$port getIoType] eq "INPUT"} {
    set gates [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      expr {![[$inst getMaster] isSequential] && ![is_buffer $inst]}
    }]
    if {[$port getName] in $clock_sources || (1 ni $gates && !$keep_port_buffers)} {
      continue
    }
    insert_buffer -buffer_cell [port_buffer_of [$port getName]] -net [get_nets [$net getName]] \
      -location [list [microns $x] [microns $y]] -buffer_name port_buffer -net_name port_net
    set buffer [[lindex [$net getITerms] 0] getInst]
  } else {
    set driver [$net getFirstOutput]
    if {[llength [$net getITerms]] == 1 && $driver ne "NULL" && [is_buffer [$driver getInst]]} {
      continue
    }
    # The port keeps its own net, which the netlist writes under the port's name, and the
    # driver and the other loads move to a new net. Moving the port instead would leave a
    # net named like the port on the driver side, which reads as a second driver of it.
    set suffix [string map {[ _ ] ""} [$port getName]]
    set buffer [odb::dbInst_create $block [$db findMaster [port_buffer_of [$port getName]]] port_buffer_$suffix]
    set source_net [odb::dbNet_create $block port_source_$suffix]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $source_net
    }
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  if {$keep_port_buffers} {
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [$net getName]]
  }
  incr buffers
}
puts "ports: $buffers buffers added"

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_corners 4_1_tree {slow fast}

# REPAIR
# Every input port, many shift paths and every macro input (50 ps at each corner) need hold
# cells, more than the default cap on them allows. Hold repair alone may use the delay cells,
# which give that delay in fewer cells than buffers do.
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_cell_limits

# LEGALIZATION
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 4_cts {slow fast}
write_stage 4_cts
