source [file join [file dirname [info script]] common.tcl]

# CLOCK TRIM ON THE ROUTED DESIGN
# The clock groups at the ports are placed on estimated wires, and on extracted ones they come out
# several ps off their targets, mostly early. Here each lane's group is brought back with its feed
# buffer, given another drive strength, or a trim buffer ahead of it, as sign-off reads the slow
# corner. It runs after routing, and again after the hold ECO, whose wires move the mean, from
# stage CLOCK_TRIM_FROM to CLOCK_TRIM_STAGE in two steps:
#   CLOCK_TRIM_STEP=plan: the slow corner alone; each edit is tried on the timing graph and the
#     one that brings the group's mean arrival nearest its target is kept, within the clock slew
#     limit. Only kinds of group whose mean over the lanes is more than CLOCK_TRIM_BAND ps off
#     are trimmed. The edits go into CLOCK_TRIM_STAGE.edits.
#   CLOCK_TRIM_STEP=fix: both corners; the edits are made, only changed cells are legalized, and
#     only their nets are routed again.
set step $::env(CLOCK_TRIM_STEP)
set from $::env(CLOCK_TRIM_FROM)
set stage $::env(CLOCK_TRIM_STAGE)
set edits_file $layout_dir/$stage.edits
set reports $layout_dir/reports

proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc clock_pin {inst name} {
  return [get_pins "[$inst getName]/$name"]
}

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
    error "clock trim: no instance matches $patterns"
  }
  return $found
}

# Registers behind a clock gate, through its clock buffers.
proc gate_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found $inst
      }
    }
  }
  return $found
}

# Groups as the clock tree stage made them: name, target, the registers whose mean is judged,
# and the clock pins that the group's feed drives.
proc lane_groups {} {
  global late_gates late_gate_group late_gate_offset register_groups
  set groups {}
  if {[info exists late_gates]} {
    set lanes {}
    foreach gate [matching_instances $late_gates] {
      regexp $late_gate_group [$gate getName] -> lane
      dict lappend lanes $lane $gate
    }
    dict for {lane gates} $lanes {
      set registers {}
      foreach gate $gates {
        lappend registers {*}[gate_registers $gate]
      }
      lappend groups [list "gates $lane" $late_gate_offset $registers $gates]
    }
  }
  foreach {patterns pattern offset} $register_groups {
    set lanes {}
    foreach inst [matching_instances $patterns] {
      regexp $pattern [$inst getName] -> lane
      dict lappend lanes $lane $inst
    }
    dict for {lane insts} $lanes {
      lappend groups [list "registers $lane [lindex $patterns 0]" $offset $insts $insts]
    }
  }
  return $groups
}

# The feed buffer of a group: the buffer that drives the clock pins of its first member, above
# any trim buffer of that member alone.
proc feed_buffer {members} {
  set driver [[[[lindex $members 0] findITerm CLK] getNet] getFirstOutput]
  set inst [$driver getInst]
  if {[string match clkbuf_trim* [$inst getName]] && [llength [[[$inst findITerm Y] getNet] getITerms]] == 2} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  return $inst
}

proc group_arrival {registers} {
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [rise_arrival [clock_pin $inst CLK]]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# The entries are a third of the top's registers, so a group's own move shifts the mean that it is
# judged against. That share is added to the mean as last read.
proc group_error {registers target} {
  set arrival [group_arrival $registers]
  set mean [expr {$::register_arrival + ($arrival - $::group_base) * [llength $registers] / $::register_count}]
  return [expr {$arrival - $mean - $target}]
}

proc worst_slew {members} {
  set worst 0.0
  foreach inst $members {
    set worst [expr {max($worst, [get_property [clock_pin $inst CLK] slew_max])}]
  }
  return $worst
}

if {$step eq "plan"} {
  read_tree_stage $from {slow}
  set_layer_ranges
  read_spef -corner slow $layout_dir/$from.spef
  set db [ord::get_db]
  set ::register_arrival [mean_clock_arrival clk]
  set ::register_count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      incr ::register_count
    }
  }
  set edits {}
  set candidates [open $reports/${stage}_candidates.rpt w]

  # A kind of group whose mean over the lanes is within CLOCK_TRIM_BAND ps of its target is left
  # as it is.
  set kinds {}
  foreach group [lane_groups] {
    lassign $group name target registers members
    set ::group_base [group_arrival $registers]
    dict lappend kinds [lreplace $name 1 1] [group_error $registers $target]
  }
  set trimmed_kinds {}
  dict for {kind errors} $kinds {
    set mean [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
    if {abs($mean) > $::env(CLOCK_TRIM_BAND)} {
      lappend trimmed_kinds $kind
    }
    puts [format "clock trim: %-40s %+6.1f ps off its target over the lanes%s" $kind $mean \
      [expr {$kind in $trimmed_kinds ? "" : ", left as it is"}]]
  }

  foreach group [lane_groups] {
    lassign $group name target registers members
    if {[lreplace $name 1 1] ni $trimmed_kinds} {
      continue
    }
    set feed [feed_buffer $members]
    set ::group_base [group_arrival $registers]
    set before [group_error $registers $target]
    set slew_limit [expr {max($clock_trim_slew, [worst_slew $members])}]

    # Each strength of the feed buffer, alone and behind each trim buffer.
    set original [[$feed getMaster] getName]
    set best [list [expr {abs($before)}] $original ""]
    foreach trim_master [concat [list ""] $clock_trim_buffers] {
      set trim ""
      if {$trim_master ne ""} {
        lassign [$feed getLocation] x y
        insert_buffer -buffer_cell $trim_master -load_pins [get_pins "[$feed getName]/A"] \
          -location [list [microns $x] [microns $y]] -buffer_name clkbuf_posttrim -net_name clknet_posttrim
        set trim [[[[$feed findITerm A] getNet] getFirstOutput] getInst]
      }
      foreach master $clock_trim_masters {
        $feed swapMaster [$db findMaster $master]
        set error [group_error $registers $target]
        set slew [worst_slew $members]
        puts $candidates [format "%-44s %-22s %-22s %+7.2f %6.1f" $name $trim_master $master $error $slew]
        if {$slew <= $slew_limit && abs($error) < [lindex $best 0]} {
          set best [list [expr {abs($error)}] $master $trim_master]
        }
      }
      if {$trim ne ""} {
        remove_buffers [$trim getName]
      }
    }
    lassign $best - master trim_master
    if {$trim_master ne ""} {
      lassign [$feed getLocation] x y
      insert_buffer -buffer_cell $trim_master -load_pins [get_pins "[$feed getName]/A"] \
        -location [list [microns $x] [microns $y]] -buffer_name clkbuf_posttrim -net_name clknet_posttrim
    }
    $feed swapMaster [$db findMaster $master]
    set after [group_error $registers $target]
    if {$master ne $original} {
      lappend edits [list swap [$feed getName] $master]
    }
    if {$trim_master ne ""} {
      lappend edits [list trim [$feed getName] $trim_master]
    }
    puts [format "clock trim: %-44s %+6.1f ps off its target, now %+6.1f ps, feed %s %s%s" $name $before $after \
      [$feed getName] $master [expr {$trim_master ne "" ? " behind $trim_master" : ""}]]
    set ::register_arrival [mean_clock_arrival clk]
  }
  puts [format "clock trim: %d registers, mean arrival %.1f ps at SS" $::register_count $::register_arrival]
  close $candidates

  set channel [open $edits_file w]
  foreach edit $edits {
    puts $channel $edit
  }
  close $channel
  puts "clock trim: [llength $edits] edits"
  exit 0
}

set flavors [read_tree_stage $from {slow fast}]
set_layer_ranges
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/$from.spef
}
set block [ord::get_db_block]
set db [ord::get_db]

set channel [open $edits_file]
set edits [split [string trim [read $channel]] "\n"]
close $channel

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
set nets {}
foreach edit $edits {
  if {$edit eq ""} {
    continue
  }
  lassign $edit action name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock trim: no cell $name"
  }
  if {$action eq "swap"} {
    $inst swapMaster [$db findMaster $master]
  } else {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $master -load_pins [get_pins "$name/A"] \
      -location [list [microns $x] [microns $y]] -buffer_name clkbuf_posttrim -net_name clknet_posttrim
    set trim [[[$inst findITerm A] getNet] getFirstOutput]
    [[$inst findITerm A] getNet] setSigType CLOCK
    set upstream [[[$trim getInst] findITerm A] getNet]
    dict set nets [$upstream getName] $upstream
  }
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    dict set nets [$net getName] $net
  }
}

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "clock trim: [llength $edits] edits, [llength $changed] cells new or resized, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
puts "route: [count_violations $reports/${stage}_drc.rpt] violations after the clock trim"
write_stage $stage

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/$stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/$stage.spef
}
report_corners $stage {slow fast}
