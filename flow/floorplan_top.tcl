set block [ord::get_db_block]
set db [ord::get_db]
set site [[[$db findMaster $tap_master] getLib] findSite asap7sc7p5t]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# OUTLINE
# The partitions stand in one row on the south strip, east of the west column, with a channel
# before each of them and one at the east edge for the result stream.
set partitions [lmap name $partition_order {$block findInst $name}]
set row_width [expr {$west_column + [llength $partitions] * $channel + $channel}]
set row_height_max 0.0
foreach partition $partitions {
  set master [$partition getMaster]
  set row_width [expr {$row_width + [microns [$master getWidth]]}]
  set row_height_max [expr {max($row_height_max, [microns [$master getHeight]])}]
}
set core_width [expr {ceil($row_width / $site_width) * $site_width}]
set core_height [expr {ceil(($strip_height + $row_height_max + $north_margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set strip_top [expr {$core_bottom + $strip_height}]

# PARTITIONS
# Their pins are all on their south edges, so they face the strip unturned.
set x [expr {$core_left + $west_column + $channel}]
foreach partition $partitions {
  place_macro -macro_name [$partition getName] -location [list $x $strip_top] -orientation R0
  set x [expr {$x + [microns [[$partition getMaster] getWidth]] + $channel}]
}

# LANE RINGS
# Lane 0 is at the north. Each ring is mirrored so that its pins face east, toward its lane's
# queue and scoreboard, and sits in the middle of the lane's share of the column.
set rings [macro_instances $ring_master]
set lane_share [expr {($core_top - $strip_top) / [llength $rings]}]
set ring_height [microns [[$db findMaster $ring_master] getHeight]]
for {set lane 0} {$lane < [llength $rings]} {incr lane} {
  set y [expr {$core_top - ($lane + 1) * $lane_share + ($lane_share - $ring_height) / 2}]
  place_macro -macro_name [[lindex $rings $lane] getName] -location [list [expr {$core_left + $ring_offset}] $y] -orientation MY
}

# SCAN AND CLOCK PORTS
# The top's own chains leave under the west column. The clock enters in the middle of the strip.
set scan_chains [llength $scan_chain_clocks]
for {set i 0} {$i < $scan_chains} {incr i} {
  set x [expr {$core_left + ($i + 0.5) * $west_column / $scan_chains}]
  place_pin -pin_name "scan_in\[$i\]" -layer $pin_layer -location [list [expr {$x - 0.5}] 0] -pin_size {0.024 0.24} -force_to_die_boundary
  place_pin -pin_name "scan_out\[$i\]" -layer $pin_layer -location [list [expr {$x + 0.5}] 0] -pin_size {0.024 0.24} -force_to_die_boundary
}
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$die_width / 2}] 0] -pin_size {0.024 0.24} -force_to_die_boundary

set report [open $layout_dir/reports/2_floorplan_outline.rpt w]
puts $report [format "die            %.3f x %.3f um" $die_width $die_height]
puts $report [format "core           %.3f x %.3f um" $core_width $core_height]
puts $report [format "strip          %.3f um high, partitions from y = %.3f um" $strip_height $strip_top]
foreach partition $partitions {
  set box [$partition getBBox]
  puts $report [format "%-14s %.3f %.3f %.3f %.3f" [$partition getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report
