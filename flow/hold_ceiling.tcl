source [file join [file dirname [info script]] common.tcl]

# HOLD CEILING ON THE ROUTED DESIGN
# Hold repair with both corners loaded reads a need at the slow corner that sign-off does not,
# and leaves lane input paths with far more hold at the fast corner than they need, which their
# setup can't spare. This stage moves registers on the paths from hold_ceiling_ports ahead of
# their hold cells, or gives the cells a faster master, until no such path keeps more than
# hold_ceiling ps of hold at the fast corner, and none falls under hold_ceiling_floor ps. It
# runs in three steps:
#   HOLD_CEILING_STEP=plan: stage HOLD_CEILING_FROM (5_3_clock by default) at the fast corner alone, as sign-off reads it; each edit is
#     tried on the timing graph and kept if the paths that it touches stay above the floor. The
#     edits go into 5_4_ceiling.edits.
#   HOLD_CEILING_STEP=fix: both corners; the edits are made, only changed cells are legalized,
#     and only their nets are routed again. The result is 5_4_ceiling.
#   HOLD_CEILING_STEP=report: one corner alone, the hold of every lane input endpoint at a
#     stage (HOLD_CEILING_REPORT_STAGE), and the hold cells on its path.
set step $::env(HOLD_CEILING_STEP)
set from 5_3_clock
if {[info exists ::env(HOLD_CEILING_FROM)]} {
  set from $::env(HOLD_CEILING_FROM)
}
if {[info exists ::env(HOLD_CEILING_SETTINGS)]} {
  source $::env(HOLD_CEILING_SETTINGS)
}
set edits_file $layout_dir/5_4_ceiling.edits
set reports $layout_dir/reports

proc ceiling_ports {} {
  global hold_ceiling_ports
  set found {}
  foreach port [[ord::get_db_block] getBTerms] {
    foreach pattern $hold_ceiling_ports {
      if {[string match $pattern [$port getName]]} {
        lappend found $port
        break
      }
    }
  }
  return $found
}

# Hold cells between a port and its registers, nearest the port first. Other buffers on the
# way, the port buffer among them, are passed through and kept.
proc hold_cells_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
      if {[string match hold* [$inst getName]]} {
        lappend found $inst
      }
      lappend found {*}[hold_cells_below [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc output_pin {inst} {
  return [get_pins "[$inst getName]/Y"]
}

# Hold endpoints behind the ports: every register input reached through buffers.
proc ceiling_endpoints {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(HB|BUF)} [$master getName]]} {
      lappend found {*}[ceiling_endpoints [[$inst findITerm Y] getNet]]
    } elseif {[$master isSequential]} {
      lappend found [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $found
}

# The delay that a hold cell adds on the worst path through a pin: its input to its output.
proc cell_delay {cell pin} {
  set path [lindex [find_timing_paths -path_delay min -through $pin -scenes fast] 0]
  set name [$cell getName]
  set before ""
  foreach point [get_property $path points] {
    set point_name [get_full_name [get_property $point pin]]
    if {$point_name eq "$name/A"} {
      set before [get_property $point arrival]
    } elseif {$point_name eq "$name/Y" && $before ne ""} {
      return [expr {[get_property $point arrival] - $before}]
    }
  }
  return ""
}

# Pin slack on the way to an endpoint is not kept up to date through edits, so hold is read at
# the endpoints themselves.
proc worst_hold {endpoints} {
  set worst Inf
  foreach pin $endpoints {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  return $worst
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

if {$step eq "plan"} {
  read_tree_stage $from {fast}
  set_layer_ranges
  read_spef -corner fast $layout_dir/$from.spef
  set block [ord::get_db_block]
  set db [ord::get_db]
  set least [expr {$hold_ceiling_floor + $hold_ceiling_allowance}]
  set edits {}
  set moved 0
  set removed 0
  set swapped 0

  # MOVES
  # An endpoint with hold to spare is moved ahead of the hold cells that drive it, one at a time,
  # while it keeps the floor. A cell left without loads goes.
  set endpoints {}
  foreach port [ceiling_ports] {
    lappend endpoints {*}[lmap pin [ceiling_endpoints [$port getNet]] {get_full_name $pin}]
  }

  # Registers that a port reaches through logic, named in hold_ceiling_registers, have their hold
  # cells behind that logic.
  if {[info exists hold_ceiling_registers]} {
    foreach pattern $hold_ceiling_registers {
      lappend endpoints {*}[lmap pin [get_pins $pattern/D] {get_full_name $pin}]
    }
  }
  foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    while {[get_property $pin slack_min] > $hold_ceiling} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} {
        break
      }
      set cell [$driver getInst]
      set delay [cell_delay $cell $pin]
      if {$delay eq "" || [get_property $pin slack_min] - $delay < $least} {
        break
      }
      set upstream [[$cell findITerm A] getNet]
      $iterm disconnect
      $iterm connect $upstream
      lappend edits [list move $endpoint [$cell getName]]
      incr moved
      if {[llength [signal_loads [[$cell findITerm Y] getNet]]] == 0} {
        set name [$cell getName]
        set output [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
        lappend edits [list remove $name]
        incr removed
      }
    }
  }

  # FASTER MASTERS
  # A hold cell whose paths all keep more than the ceiling takes the master, of those below, that
  # leaves the least hold above the floor.
  set cells {}
  foreach port [ceiling_ports] {
    lappend cells {*}[hold_cells_below [$port getNet]]
  }
  foreach cell $cells {
    set below [ceiling_endpoints [[$cell findITerm Y] getNet]]
    set worst [worst_hold $below]
    if {$worst <= $hold_ceiling} {
      continue
    }
    set original [[$cell getMaster] getName]
    set chosen $original
    foreach master $hold_ceiling_masters {
      $cell swapMaster [$db findMaster $master]
      set hold [worst_hold $below]
      if {$hold >= $least && $hold < $worst} {
        set chosen $master
        set worst $hold
      }
    }
    $cell swapMaster [$db findMaster $chosen]
    if {$chosen ne $original} {
      lappend edits [list swap [$cell getName] $chosen]
      incr swapped
    }
  }

  set channel [open $edits_file w]
  foreach edit $edits {
    puts $channel $edit
  }
  close $channel
  puts "hold ceiling: [llength $endpoints] lane input endpoints, $moved moves ahead of a hold cell, $removed hold cells taken out, $swapped given a faster master"
  exit 0
}

if {$step eq "report"} {
  set corner $::env(HOLD_CEILING_CORNER)
  set stage $::env(HOLD_CEILING_REPORT_STAGE)
  read_tree_stage $stage [list $corner]
  set_layer_ranges
  read_spef -corner $corner $layout_dir/$stage.spef
  set above 0
  set above_behind_cells 0
  set under 0
  set worst Inf
  set most -Inf
  set channel [open $reports/${stage}_ceiling_$corner.rpt w]
  foreach port [ceiling_ports] {
    foreach pin [ceiling_endpoints [$port getNet]] {
      set slack [get_property $pin slack_min]
      set cells {}
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      while {$driver ne "NULL" && [regexp {^(HB|BUF)} [[[$driver getInst] getMaster] getName]]} {
        if {[string match hold* [[$driver getInst] getName]]} {
          lappend cells [[$driver getInst] getName]
        }
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
      }
      puts $channel [format "%-60s %-18s %8.2f %s" [get_full_name $pin] [$port getName] $slack $cells]
      set worst [expr {min($worst, $slack)}]
      set most [expr {max($most, $slack)}]
      if {$slack > $hold_ceiling} {
        incr above
        if {[llength $cells]} {
          incr above_behind_cells
        }
      }
      if {$slack < $hold_ceiling_floor} {
        incr under
      }
    }
  }
  close $channel
  puts [format "hold ceiling: %s at the %s corner, lane input endpoints hold %.1f to %.1f ps, %d above %.0f ps (%d of them behind hold cells), %d under %.0f ps" \
    $stage $corner $worst $most $above $hold_ceiling $above_behind_cells $under $hold_ceiling_floor]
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
  lassign $edit action name detail
  if {$action eq "move"} {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set cell [$block findInst $detail]
    set old [$iterm getNet]
    set upstream [[$cell findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upstream
    dict set nets [$old getName] $old
    dict set nets [$upstream getName] $upstream
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "hold ceiling: no cell $name"
  }
  if {$action eq "remove"} {
    set output [[$inst findITerm Y] getNet]
    if {[llength [signal_loads $output]] != 0} {
      error "hold ceiling: $name still has loads"
    }
    odb::dbInst_destroy $inst
    dict unset nets [$output getName]
    odb::dbNet_destroy $output
  } else {
    $inst swapMaster [$db findMaster $detail]
    foreach pin {A Y} {
      set net [[$inst findITerm $pin] getNet]
      dict set nets [$net getName] $net
    }
  }
}

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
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
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold ceiling: [llength $edits] edits, [llength $changed] cells resized, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/5_4_ceiling_drc.rpt -verbose 1
puts "route: [count_violations $reports/5_4_ceiling_drc.rpt] violations after the hold ceiling"
write_stage 5_4_ceiling

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/5_4_ceiling.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/5_4_ceiling.spef
}
report_corners 5_4_ceiling {slow fast}
