set core [[ord::get_db_block] getCoreArea]
set strip_top [expr {[microns [$core yMin]] + $strip_height}]
set lanes [llength [macro_instances $ring_master]]
set lane_share [expr {([microns [$core yMax]] - $strip_top) / $lanes}]

# LANES
# Each lane's ports sit on the west edge beside its own ring.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names [list "lane_valid\[$lane\]" "lane_credit\[$lane\]"]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "lane_key\[[expr {32 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 46} {incr bit} {
    lappend names "lane_payload\[[expr {46 * $lane + $bit}]\]"
  }
  set top [expr {[microns [$core yMax]] - $lane * $lane_share}]
  set_io_pin_constraint -pin_names $names -region left:[expr {$top - $lane_share}]-$top
}

# RESULT STREAM
set_io_pin_constraint -pin_names [get_ports res_*] -region right:[microns [$core yMin]]-$strip_top

# RING, CLOCKS, RESETS AND SCAN
set_io_pin_constraint -pin_names [get_ports {ring_* clk rst_n scan_*}] -region bottom:*
