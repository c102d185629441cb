set corner $::env(PATHS_CORNER)
set top sja_top
sta::set_thread_count $::env(THREADS)

# LIBRARIES, NETLIST AND PARASITICS
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design $top
read_spef $::env(TOP_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}

# Setup at the slow corner, hold at the fast one.
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]

proc worst {label args} {
  global delay check corner
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] 0]
  if {$path eq ""} {
    error "no path for $label"
  }
  puts [format "%s %s %-26s %8.1f  %s -> %s" $corner $check $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# PORT GROUPS
foreach group {lane_valid lane_key lane_payload} {
  worst "from $group" -from [get_ports $group*]
}
worst "to lane_credit" -to [get_ports lane_credit*]

# PATHS THAT THE LANE REGISTER GROUPS LAUNCH
set groups {
  entries {^g_lane\[\d+\]\.u_lane\.g_entry[^.]*\.(key|op|epoch|held)([\[$]|$)}
  "payload input" {^g_lane\[\d+\]\.u_lane\.input_payload}
  "valid input" {^g_lane\[\d+\]\.u_lane\.input_valid}
  "write pointer" {^g_lane\[\d+\]\.u_lane\.queue_write_pointer}
}
foreach {group pattern} $groups {
  set registers {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  if {![llength $registers]} {
    error "no register of $group"
  }
  worst "launched by $group" -from $registers
}

# ENTRY GATES
# Clock arrival at the key-queue entry gates' clock pins, against the top's mean register
# arrival as the constraints take it (in sta, with the macros' clock pins among the registers).
set mean [mean_clock_arrival clk]
set rising {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)}
set positions {}
foreach cell [get_cells -hierarchical *] {
  if {![regexp {^g_lane\[\d+\]\.u_lane\.g_entry\[\d+\]\.u_gate\.u_cell$} [get_full_name $cell]]} {
    continue
  }
  sta::redirect_string_begin
  report_arrival -digits 3 [lindex [get_pins [get_full_name $cell]/CLK] 0]
  set text [sta::redirect_string_end]
  if {![regexp $rising $text -> early late]} {
    error "no rising arrival at [get_full_name $cell]/CLK"
  }
  lappend positions [expr {($early + $late) / 2.0 - $mean}]
}
if {[llength $positions] != 64} {
  error "[llength $positions] entry gates, not 64"
}
set positions [lsort -real $positions]
puts [format "%s gates %-26s %8.1f  mean of 64, from %.1f to %.1f ps against the mean of %.1f ps" $corner \
  "entry gate clock pins" [expr {[tcl::mathop::+ {*}$positions] / 64.0}] [lindex $positions 0] [lindex $positions end] $mean]
