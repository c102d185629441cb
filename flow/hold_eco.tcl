source [file join [file dirname [info script]] common.tcl]

# HOLD ECO ON THE ROUTED DESIGN
# Sign-off times each corner in a session of its own. With both corners in one session, as the
# routing stages have them, hold on paths from ports that count from the mean clock arrival
# read some 14 ps better at the fast corner than sign-off reads it, so the last repair left a
# few of them short, and setup on lane input paths reads some 20 ps better there than alone.
# This stage reads both as sign-off does, from stage HOLD_ECO_FROM to HOLD_ECO_STAGE, in three
# steps:
#   HOLD_ECO_STEP=list: the fast corner alone; every register pin whose hold slack is under
#     hold_eco_margin ps, with that slack, into HOLD_ECO_STAGE.list. Output ports are left to
#     their own budgets.
#   HOLD_ECO_STEP=setup: the slow corner alone; each listed endpoint's setup slack is added, and
#     a slower master is listed for the hold cell of an endpoint that can't carry a buffer.
#   HOLD_ECO_STEP=fix: both corners; each listed endpoint whose setup slack at the slow corner
#     is at least hold_eco_setup_floor ps gets a hold_eco_buffer in front of its pin. Cells that
#     stand keep their places, only the new ones are legalized, and only their nets are routed
#     again.
set step $::env(HOLD_ECO_STEP)
set from $::env(HOLD_ECO_FROM)
set stage $::env(HOLD_ECO_STAGE)
set list_file $layout_dir/$stage.list
set reports $layout_dir/reports

if {$step eq "list"} {
  read_tree_stage $from {fast}
  set_layer_ranges
  read_spef -corner fast $layout_dir/$from.spef
  set channel [open $list_file w]
  set count 0
  foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $hold_eco_margin] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      continue
    }
    puts $channel [format "%s %.2f" [get_full_name $pin] [get_property $path slack]]
    incr count
  }
  close $channel
  puts "hold eco: $count endpoints under $hold_eco_margin ps of hold at the fast corner alone"
  exit 0
}

if {$step eq "setup"} {
  read_tree_stage $from {slow}
  set_layer_ranges
  read_spef -corner slow $layout_dir/$from.spef
  set channel [open $list_file]
  set listed [split [string trim [read $channel]] "\n"]
  close $channel
  set db [ord::get_db]
  set channel [open $list_file w]
  set slowed 0
  foreach line $listed {
    if {$line eq ""} {
      continue
    }
    lassign $line name hold
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    puts $channel [format "%s %s %.2f" $name $hold $setup]

    # An endpoint whose setup can't carry a buffer may take a slower master for the hold cell
    # that drives it, the slowest that keeps every path through that cell hold_eco_slow_floor ps
    # of setup.
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$hold >= 0.5 * $hold_eco_margin || $setup >= $hold_eco_setup_floor || $driver eq "NULL" || \
        ![string match hold* [[$driver getInst] getName]]} {
      continue
    }
    set cell [$driver getInst]
    set loads {}
    foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set original [[$cell getMaster] getName]
    set chosen $original
    set slower [lrange $hold_eco_slow_masters [expr {[lsearch -exact $hold_eco_slow_masters $original] + 1}] end]
    foreach master [lreverse $slower] {
      $cell swapMaster [$db findMaster $master]
      set worst Inf
      foreach load $loads {
        set worst [expr {min($worst, [get_property $load slack_max])}]
      }
      if {$worst >= $hold_eco_slow_floor} {
        set chosen $master
        break
      }
    }
    $cell swapMaster [$db findMaster $chosen]
    if {$chosen ne $original} {
      puts $channel "slower [$cell getName] $chosen"
      incr slowed
    }
  }
  close $channel
  puts "hold eco: setup of [llength $listed] listed endpoints read at the slow corner alone, $slowed hold cells to take a slower master"
  exit 0
}

set flavors [read_tree_stage $from {slow fast}]
set_layer_ranges
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/$from.spef
}
set block [ord::get_db_block]

set channel [open $list_file]
set listed [split [string trim [read $channel]] "\n"]
close $channel

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set added 0
set slowed 0
set skipped {}
foreach line $listed {
  if {$line eq ""} {
    continue
  }
  lassign $line name hold setup
  if {$name eq "slower"} {
    [$block findInst $hold] swapMaster [[ord::get_db] findMaster $setup]
    incr slowed
    continue
  }
  set pin [get_pins $name]
  if {$setup < $hold_eco_setup_floor} {
    lappend skipped "$name (hold $hold, setup $setup ps)"
    continue
  }
  set inst [get_cells -of_objects $pin]
  set dbinst [sta::sta_to_db_inst $inst]
  lassign [$dbinst getLocation] x y
  insert_buffer -buffer_cell $hold_eco_buffer -load_pins $pin -location [list [microns $x] [microns $y]] \
    -buffer_name hold_eco -net_name hold_eco_net
  incr added
}
puts "hold eco: [llength $listed] lines listed, $added buffers added, $slowed hold cells slower"
foreach entry $skipped {
  puts "hold eco: left, for its setup: $entry"
}

# Legalize the new cells alone, then route their nets again.
global_route -start_incremental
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

set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold eco: [llength $changed] cells new or slower, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
puts "route: [count_violations $reports/${stage}_drc.rpt] violations after the hold eco"
write_stage $stage

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/$stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/$stage.spef
}
report_corners $stage {slow fast}
