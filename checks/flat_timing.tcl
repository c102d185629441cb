set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set sdc_dir $::env(FLAT_SDC_DIR)
set top sja_top
set crossing_paths 5

sta::set_thread_count $::env(THREADS)

# REPORT
set report [open $out/$mode.$corner.rpt w]
fconfigure $report -buffering line
set paths_file $out/$mode.$corner.paths.rpt
close [open $paths_file w]

proc note {args} {
  puts $::report [join $args]
}

set lap_start [clock milliseconds]
proc lap {step} {
  set now [clock milliseconds]
  note time $step [format %.1f [expr {($now - $::lap_start) / 1000.0}]]
  set ::lap_start $now
}

proc captured {args} {
  sta::redirect_string_begin
  uplevel 1 $args
  return [sta::redirect_string_end]
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Inputs are listed, so that the judge can tell one that changed during the run.
proc require {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  note input $path
  return $path
}

note flat $top mode $mode corner $corner

# LIBRARIES
# Cell Liberty goes first because it sets the units (ps). The macros have one view for every corner.
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty [require $lib]
}
lap libraries

# NETLISTS
foreach netlist $::env(PARTITION_NETLISTS) {
  read_verilog [require $netlist]
  note netlist partition $netlist
}
read_verilog [require $::env(TOP_NETLIST)]
note netlist top $::env(TOP_NETLIST)
link_design $top

set instances {}
foreach instance [get_cells * -filter "is_hierarchical == 1"] {
  set name [get_full_name $instance]
  dict set instances $name [get_property $instance ref_name]
  note instance $name [dict get $instances $name]
}

proc level_of {name} {
  set head [lindex [split $name /] 0]
  if {[string first / $name] > 0 && [dict exists $::instances $head]} {
    return $head
  }
  return top
}

# Cells without Liberty stay black boxes. Only physical cells (taps, fillers, decaps) may be among them.
set boxes {}
foreach cell [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    dict incr boxes [get_property $cell ref_name]
  }
}
dict for {name count} $boxes {
  note blackbox $name $count
}
lap netlists

# PARASITICS
# The top's SPEF is read before the partitions' and before any timing is asked for. A boundary net
# has one half in each file, and sta joins the halves only in that order; read the other way round,
# or after a timing update, the top's half alone is kept.
if {$::env(TOP_SPEF) ne ""} {
  read_spef [require $::env(TOP_SPEF)]
  note parasitics top $::env(TOP_SPEF)
} else {
  note parasitics top none
}
foreach pair $::env(INSTANCE_SPEFS) {
  lassign [split $pair =] instance spef
  read_spef -path $instance [require $spef]
  note parasitics $instance $spef
}
lap parasitics

# One line of an SDC for each command, comments and blank lines left out.
proc sdc_commands {path} {
  set commands {}
  set command ""
  foreach line [split [read [set channel [open $path]]] "\n"] {
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    set command [string trim [regsub -all {\\\n} $command " "]]
    if {$command ne "" && ![string match "#*" $command]} {
      lappend commands [regsub -all {\s+} $command " "]
    }
    set command ""
  }
  close $channel
  return $commands
}

# PARTITION CONSTRAINTS
# Each partition's own SDC of the mode is sorted command by command.
# - Derates on library cells (the macros that have one view for every corner) time the same cells
#   flat, so they are applied as they stand, ahead of the top's SDC so that its first timing
#   update already holds them.
# - Clocks, clock uncertainty and global derates must equal the top's, which time the partition
#   flat. A difference would leave the flat run without one answer, so it fails.
# - Port budgets, driving cells and loads are dropped, because the real paths, drivers and wires
#   replace them.
# - Case analysis on a port is checked, not applied: the value must reach the instance's pin from
#   the top's own logic, since forcing it here would hide a top that does not drive it.
# - Any other command, such as a false path, is not handled and fails the run until it is carried here.
set top_sdc [require $sdc_dir/$top.$mode.sdc]
set top_commands [sdc_commands $top_sdc]
set mode_values {}
foreach level [lsort -unique [dict values $instances]] {
  set sdc [require $sdc_dir/$level.$mode.sdc]
  note sdc $level $sdc
  foreach command [sdc_commands $sdc] {
    switch -glob -- $command {
      {set_timing_derate * \[get_lib_cells *\]} {
        uplevel #0 $command
        note carried $level $command
      }
      "create_clock *" -
      "set_clock_uncertainty *" -
      "set_timing_derate *" {
        if {[lsearch -exact $top_commands $command] < 0} {
          note unmatched $level $command
        } else {
          note same $level $command
        }
      }
      {set_case_analysis * \[get_ports *\]} {
        regexp {^set_case_analysis (\S+) \[get_ports \{?([^\]\}]+)\}?\]$} $command -> value ports
        foreach port $ports {
          lappend mode_values $level $port $value
        }
        note checked $level $command
      }
      "set_input_delay *" -
      "set_output_delay *" -
      "set_driving_cell *" -
      "set_load *" {
        note dropped $level $command
      }
      "source *" -
      "set *" {
        note helper $level $command
      }
      default {
        note unhandled $level $command
      }
    }
  }
}

# TOP CONSTRAINTS
# The helpers that the SDC sources take the clocks as propagated once the tree is built.
set ::clock_tree_built 1
note sdc top $top_sdc
read_sdc $top_sdc

# In scan shift the test enable is left free. The kit's clock gate has only a falling-edge arc
# for a test enable held at 1, so the timer passes no rising clock edge through it and leaves
# the gated registers untimed (13,306 endpoints). Free, the enable is timed at both values,
# which covers the shift paths and the functional ones at the shift period. The enable itself
# is set before the shift and held through it, so its paths are timed for setup within one
# core clock and have no hold check.
set free_ports {}
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock clk [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
  lappend free_ports scan_en
  note freed scan_en
}

# The helpers propagate the clocks only where a port budget asks for the mean arrival. Every level
# has its clock tree, so the clocks are propagated here in any case.
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}

# Port budgets count from the register nearest the mean clock arrival. Flat, that mean is taken over
# the partitions' registers too, not over the top's alone as in the top's own sign-off.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  note reference $clock $pin [level_of $pin]
}
lap sdc

# CONSTANTS
# Case analysis that the top sets on a partition's pin must agree with the logic that drives the pin
# in the flat netlist. The partitions' own mode values must arrive from the top.
proc drivers {pin} {
  set found {}
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    return $found
  }
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf] && [$other is_driver]} {
      lappend found $other
    } elseif {[$other is_top_level_port] && [get_property $other direction] eq "input"} {
      lappend found $other
    }
  }
  $iterator finish
  return $found
}

proc driven_value {pin} {
  set values [lsort -unique [lmap driver [drivers $pin] {sta::pin_sim_logic_value $driver}]]
  if {[llength $values] != 1} {
    return X
  }
  return [lindex $values 0]
}

dict for {instance level} $instances {
  foreach pin [get_pins $instance/*] {
    set value [sta::pin_case_logic_value $pin]
    if {$value in {0 1}} {
      note case [get_full_name $pin] set $value driven [driven_value $pin]
    }
  }
  foreach {owner port value} $mode_values {
    if {$owner ne $level || $port in $free_ports} {
      continue
    }
    foreach pin [get_pins $instance/$port] {
      note mode_value [get_full_name $pin] want $value driven [driven_value $pin]
    }
  }
}
lap constants

# ANNOTATION
# A driver without parasitics counts unless its net has no load, as on a half adder's unused carry
# output or a macro's unused read bit.
proc loads {pin} {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  set count 0
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {([$other is_leaf] && [$other is_load]) || ([$other is_top_level_port] && [get_property $other direction] eq "output")} {
      incr count
    }
  }
  $iterator finish
  return $count
}

set annotation {}
foreach level [concat top [dict keys $instances]] {
  dict set annotation $level {loaded 0 dangling 0 partial 0 boundary 0}
}
proc count {level kind} {
  dict set ::annotation $level $kind [expr {[dict get $::annotation $level $kind] + 1}]
}

# A partly annotated driver lists its loads without parasitics below it. Where every such load is in
# another level, the missing part is the other half of a boundary net.
set part unannotated
set driver ""
foreach line [split "[captured report_parasitic_annotation -report_unannotated]\nFound end" "\n"] {
  if {[regexp {^ (\S.*)$} $line -> name] || [regexp {^Found } $line]} {
    if {$driver ne ""} {
      count [level_of $driver] [expr {$inner ? "partial" : "boundary"}]
      set driver ""
    }
  }
  if {[regexp {^Found \d+ partially unannotated} $line]} {
    set part partial
  } elseif {$part eq "partial" && [regexp {^ (\S.*)$} $line -> name]} {
    set driver $name
    set inner 0
  } elseif {$part eq "partial" && [regexp {^  (\S.*)$} $line -> name]} {
    if {[level_of $name] eq [level_of $driver]} {
      set inner 1
    }
  } elseif {$part eq "unannotated" && [regexp {^ (\S.*)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [[sta::top_instance] find_pin $name]
    }
    count [level_of $name] [expr {$pin ni {"" NULL} && [loads $pin] == 0 ? "dangling" : "loaded"}]
  }
}
dict for {level counts} $annotation {
  note annotation $level {*}$counts
}

# Wire capacitance of the flat net at each partition pin, to compare with the halves in the SPEFs.
set scene [lindex [sta::scenes] 0]
dict for {instance level} $instances {
  foreach pin [get_pins $instance/*] {
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
      note boundary [get_full_name $pin] open
    } else {
      note boundary [get_full_name $pin] [format %.4f [expr {[$net wire_capacitance $scene max] * 1e15}]]
    }
  }
}
lap annotation

# SLACK
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  note slack $check worst [ps $worst] total [ps [sta::total_negative_slack_cmd $side]] \
    violators [sta::endpoint_violation_count $side]
}
note endpoints [llength [sta::endpoints]]
lap slack

# CONSTRAINED
foreach line [split [captured check_setup -verbose] "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count kind]} {
    set kind [string map {" " _} $kind]
    note check_setup $kind count $count
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    set value [expr {$pin eq "" ? "port" : [sta::pin_sim_logic_value $pin]}]
    note check_setup_item $kind $name $value
  } elseif {[string trim $line] ne ""} {
    note check_setup_text $line
  }
}
lap constrained

# PATHS
# The worst path to every endpoint is sorted by the levels where it starts and ends, with the unit's
# ports as a level of their own. A pair of two levels gives the boundary paths, and a level with
# itself the paths inside it. A path that is not the worst to its endpoint is not seen here, so each
# pair's figure is the worst that it sets.
proc path_level {pin} {
  if {[$pin is_top_level_port]} {
    return ports
  }
  return [level_of [get_full_name $pin]]
}

proc report_ends {title path_ends} {
  set channel [open $::paths_file a]
  puts $channel "==== $title"
  close $channel
  sta::redirect_file_append_begin $::paths_file
  sta::report_path_ends $path_ends
  sta::redirect_file_end
}

foreach {check side} {setup max hold min} {
  set worst {}
  set counts {}
  set crossing 0
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
      -sort_by_slack] {
    set start_pin [[[$path_end path] start_path] pin]
    set start [get_full_name $start_pin]
    set end [get_full_name [$path_end pin]]
    set pair "[path_level $start_pin] [path_level [$path_end pin]]"
    dict incr counts $pair
    if {![dict exists $worst $pair]} {
      dict set worst $pair $path_end
      note pair $check $pair [ps [$path_end slack]] $start $end
    }
    if {[lindex $pair 0] ne [lindex $pair 1] && "ports" ni $pair && $crossing < $crossing_paths} {
      incr crossing
      note cross $check $pair [ps [$path_end slack]] $start $end
      report_ends "$check, path $crossing across a partition boundary" [list $path_end]
    }
  }
  dict for {pair count} $counts {
    note pair_count $check $pair $count
  }
  dict for {pair path_end} $worst {
    report_ends "$check, worst path from [lindex $pair 0] to [lindex $pair 1]" [list $path_end]
  }
}
lap paths

# PORT GROUPS
# The worst path from each group of input ports and to each group of output ports, as the unit's
# integrator sees them.
foreach {group pattern direction} {
  lane_valid lane_valid* from lane_key lane_key* from lane_payload lane_payload* from
  lane_credit lane_credit* to res_ready res_ready from res_valid res_valid to res_data res_data* to
  ring_in ring_in_* from ring_out ring_out_* to
} {
  foreach {check side} {setup max hold min} {
    set path_ends [find_timing_paths -$direction [get_ports $pattern] -path_delay $side -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $path_ends] == 0} {
      note port_group $check $group none
      continue
    }
    set path_end [lindex $path_ends 0]
    note port_group $check $group [ps [$path_end slack]] [get_full_name [[[$path_end path] start_path] pin]] \
      [get_full_name [$path_end pin]]
  }
}
# PARTITION BOUNDARIES
# The worst path into each partition instance, out of it, and from it straight to the unit's ports.
dict for {instance level} $instances {
  set inputs [get_pins $instance/* -filter "direction == input"]
  set outputs [get_pins $instance/* -filter "direction == output"]
  foreach {class options} [list into [list -through $inputs] out_of [list -through $outputs] \
      to_ports [list -through $outputs -to [all_outputs]]] {
    foreach {check side} {setup max hold min} {
      set path_ends [find_timing_paths {*}$options -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
      if {[llength $path_ends] == 0} {
        note boundary_class $check $instance $class none
        continue
      }
      set path_end [lindex $path_ends 0]
      note boundary_class $check $instance $class [ps [$path_end slack]] \
        [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]
    }
  }
}
lap ports

note end
close $report
