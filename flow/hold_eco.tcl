source [file join [file dirname [info script]] common.tcl]

# HOLD ECO ON THE ROUTED DESIGN
# Sign-off times each corner in a session of its own. With both corners in one session, as the
# routing stages have them, hold on paths from ports that count from the mean clock arrival
# read some 14 ps better at the fast corner than sign-off reads it, so the last repair left a
# few of them short. This stage reads them as sign-off does, in two steps:
#   HOLD_ECO_STEP=list: the fast corner alone; every endpoint whose hold slack is under
#     hold_eco_margin ps, with that slack, into 5_3_hold.list.
#   HOLD_ECO_STEP=fix: both corners; each listed endpoint whose setup slack at the slow corner
#     is at least hold_eco_setup_floor ps gets a hold_eco_buffer in front of its pin. Cells that
#     stand keep their places, only the new ones are legalized, and only their nets are routed
#     again. The result is 5_3_hold, which the final stage takes in place of 5_2_fix.
set step $::env(HOLD_ECO_STEP)
set list_file $layout_dir/5_3_hold.list
set reports $layout_dir/reports

if {$step eq "list"} {
  read_tree_stage 5_2_fix {fast}
  set_layer_ranges
  read_spef -corner fast $layout_dir/5_2_fix.spef
  set channel [open $list_file w]
  set count 0
  foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $hold_eco_margin] {
    set pin [get_property $path endpoint]
    puts $channel [format "%s %.2f" [get_full_name $pin] [get_property $path slack]]
    incr count
  }
  close $channel
  puts "hold eco: $count endpoints under $hold_eco_margin ps of hold at the fast corner alone"
  exit 0
}

set flavors [read_tree_stage 5_2_fix {slow fast}]
set_layer_ranges
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/5_2_fix.spef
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
set skipped {}
foreach line $listed {
  if {$line eq ""} {
    continue
  }
  lassign $line name hold
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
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
puts "hold eco: [llength $listed] endpoints listed, $added buffers added"
foreach entry $skipped {
  puts "hold eco: left, for its setup: $entry"
}

# Legalize the new cells alone, then route their nets again.
global_route -start_incremental
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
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
puts "hold eco: [llength $changed] cells new, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/5_3_hold_drc.rpt -verbose 1
puts "route: [count_violations $reports/5_3_hold_drc.rpt] violations after the hold eco"
write_stage 5_3_hold

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/5_3_hold.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/5_3_hold.spef
}
report_corners 5_3_hold {slow fast}
