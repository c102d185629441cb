set block [ord::get_db_block]
set db [ord::get_db]

# CELL AREA
# The core is sized for the netlist after the scan swap, which grows every flop.
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set scan_name [scan_master_name [$master getName]]
  if {$scan_name ne ""} {
    set scan_master [$db findMaster $scan_name]
    set scan_area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}

# OUTLINE
# The bank stack sets the height, and the utilization the width.
set site [[[$db findMaster $tap_master] getLib] findSite asap7sc7p5t]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set bank [$db findMaster $bank_master]
set bank_width [microns [$bank getWidth]]
set bank_height [microns [$bank getHeight]]
set banks [macro_instances $bank_master]
set bank_columns [expr {[llength $banks] / $bank_rows}]
set macro_area [expr {[llength $banks] * $bank_width * $bank_height}]

set stack_height [expr {$south_strip + $bank_rows * $bank_height + ($bank_rows - 1) * $bank_gap}]
set core_height [expr {ceil($stack_height / $row_height) * $row_height}]
set core_area [expr {$macro_area + ($cell_area + $scan_growth) / $utilization}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
# A speed grade is laid out in release 1.0's outline: OUTLINE_WIDTH gives that die's width in um.
if {[info exists ::env(OUTLINE_WIDTH)]} {
  set core_width [expr {round(($::env(OUTLINE_WIDTH) - 2 * $core_margin) / $site_width) * $site_width}]
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# BANKS
# Two columns face the spine. The west column is mirrored so that its pins, on the macro's
# left edge, face east. Both columns stand flush with the core's edges, since short rows
# beside a macro get no tap. Bank rows start above the south strip and run to the core's top.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
for {set i 0} {$i < [llength $banks]} {incr i} {
  if {$bank_fill eq "columns"} {
    set column [expr {$i / $bank_rows}]
    set row [expr {$i % $bank_rows}]
  } else {
    set column [expr {$i % $bank_columns}]
    set row [expr {$i / $bank_columns}]
  }
  set y [expr {$core_top - ($bank_rows - $row) * $bank_height - ($bank_rows - 1 - $row) * $bank_gap}]
  if {$column == 0} {
    place_macro -macro_name [[lindex $banks $i] getName] -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name [[lindex $banks $i] getName] -location [list [expr {$core_right - $bank_width}] $y] -orientation R0
  }
}

# SCAN AND CLOCK PORTS
# Chains are stitched in vertical stripes of the core, and each chain's ports sit under the
# two halves of its stripe. The clock enters at the foot of the spine.
set scan_chains [llength $scan_chain_clocks]
set stripe_width [expr {$core_width / $scan_chains}]
for {set i 0} {$i < $scan_chains} {incr i} {
  foreach {port share} {scan_in 0.25 scan_out 0.75} {
    set x [expr {$core_left + ($i + $share) * $stripe_width}]
    place_pin -pin_name "$port\[$i\]" -layer $pin_layer -location [list $x 0] -pin_size {0.024 0.24} -force_to_die_boundary
  }
}
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$die_width / 2}] 0] -pin_size {0.024 0.24} -force_to_die_boundary

set report [open $layout_dir/reports/2_floorplan_outline.rpt w]
puts $report [format "die            %.3f x %.3f um" $die_width $die_height]
puts $report [format "core           %.3f x %.3f um" $core_width $core_height]
puts $report [format "cell area      %.1f um2 (synthesized) + %.1f um2 (scan swap)" $cell_area $scan_growth]
puts $report [format "macro area     %.1f um2 (%d x %s)" $macro_area [llength $banks] $bank_master]
puts $report [format "utilization    %.1f %% (target %.1f %%)" \
  [expr {100.0 * ($cell_area + $scan_growth) / ($core_width * $core_height - $macro_area)}] [expr {100.0 * $utilization}]]
close $report
