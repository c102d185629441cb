set corner $::env(GROUPS_CORNER)
set out $::env(GROUPS_OUT)
set top sja_top
set clock_name clk

sta::set_thread_count $::env(THREADS)

# RESULT
set result [open $out/$corner.result w]
fconfigure $result -buffering line

proc note {args} {
  puts $::result [join $args]
}

proc require {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  note input $path
  return $path
}

proc captured {args} {
  sta::redirect_string_begin
  uplevel 1 $args
  return [sta::redirect_string_end]
}

note corner $corner

# LIBRARIES
# Cell Liberty goes first because it sets the units. Every cell of the macro and partition views
# is a hard macro.
if {![llength $::env(CELL_LIBS)]} {
  error "no cell Liberty for the $corner corner"
}
foreach lib $::env(CELL_LIBS) {
  read_liberty [require $lib]
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "the time unit of the cell Liberty is not 1 ps"
}
foreach cell [get_lib_cells */*] {
  set standard([get_name $cell]) 1
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty [require $lib]
}
set macros {}
foreach cell [get_lib_cells */*] {
  if {![info exists standard([get_name $cell])]} {
    lappend macros [get_name $cell]
  }
}
note macros {*}[lsort -unique $macros]

# NETLIST AND PARASITICS
read_verilog [require $::env(TOP_NETLIST)]
link_design $top
read_spef [require $::env(TOP_SPEF)]

# CONSTRAINTS
# The SDC's port budgets count from the mean arrival of a built tree, as in sign-off.
set ::clock_tree_built 1
read_sdc [require $::env(TOP_SDC)]
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}

# TOP MEAN
# Sign-off's constraint procedures find the hard macros in the layout database, which plain sta lacks, and here
# mean_clock_arrival counts the clock pins of the lane rings and the partitions as registers.
# To match sign-off, the mean is taken from those procedures' latencies with the macro cells skipped.
# mean_clock_arrival is recorded beside it as a check that both read the same latencies.
proc mean_latency {pins} {
  set sum 0.0
  dict for {pin corners} $pins {
    set sum [expr {$sum + [lindex $corners 1]}]
  }
  return [sta::time_sta_ui [expr {$sum / [dict size $pins]}]]
}

set sdc_mean [mean_clock_arrival $clock_name]
note sdc_mean $sdc_mean
set every [::clock_arrival::latencies]
if {[dict exists $every $clock_name]} {
  set pins [dict get $every $clock_name]
  note every_sink [mean_latency $pins] [dict size $pins]
}
set sinks [::clock_arrival::latencies $macros]
if {[dict exists $sinks $clock_name]} {
  set pins [dict get $sinks $clock_name]
  note mean [mean_latency $pins] [dict size $pins]
}

# LANE GROUPS
# Generate blocks are named g_lane[N] in the netlist, and g_laneN is matched as well.
set lane_pattern {^g_lane\[?(\d+)\]?\.u_lane\.(.*)$}
set groups {
  entries {^g_entry[^.]*\.(key|op|epoch|held)([\[$]|$)}
  payload {^input_payload}
  valid {^input_valid}
  write_pointer {^queue_write_pointer}
  lane_credit {^lane_credit}
}

set clock [lindex [get_clocks $clock_name] 0]
set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
set rising [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} $clock_name]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [$pin instance]]
  if {![regexp $lane_pattern $name -> lane rest]} {
    continue
  }
  foreach {group pattern} $groups {
    if {![regexp $pattern $rest]} {
      continue
    }
    if {[regexp $rising [captured report_arrival -digits 6 $pin] -> early late]} {
      note register $group $lane [format %.4f [expr {($early + $late) / 2 - $rise}]] $name
    } else {
      note unclocked $group $lane $name
    }
    break
  }
}

# CLOCK NET PARASITICS
foreach line [split [captured report_parasitic_annotation -report_unannotated] "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    note unannotated $name [expr {$pin ne "NULL" && [sta::is_clock $pin] ? "clock" : "data"}]
  }
}

note end
close $result
