set options [dict merge {boxes {} box_libs {} threads 4 slvt_limit 32} [dict create {*}$argv]]
set level [dict get $options level]
set out [dict get $options out]
file mkdir $out
set_thread_count [dict get $options threads]

# LIBRARIES
# Cell views first, since the first library sets the units, then macros and partition views.
read_liberty {*}[dict get $options cell_libs] {*}[dict get $options macro_libs] {*}[dict get $options box_libs]

# Flops without a scan twin, latches, inferred clock gates and the platform's congested cells stay out.
# The asynchronous-reset flop stays for the reset synchronizers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# LAYOUT ESTIMATE
read_lef {*}[dict get $options lefs]
flow_source [dict get $options wire_rc]

# Paths between registers get 5% beyond the derate of the constraints, as room for placement and repair.
set_layout_estimate -figures {derate 0.05}

# REGISTERS
# Registers keep their names and polarity, so that equivalence, the scan swap and the ECO find them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $level {*}[dict get $options files]
foreach box [dict get $options boxes] {
  read_rtl -blackbox $box
}
link_design $level
read_sdc -read_dir [dict get $options sdc_dir] [dict get $options sdc]

# Port budgets count from the mean clock arrival at the registers, so the depth of the clock
# tree must not count at the ports. A zero latency keeps it out.
set_clock_latency 0 [all_clocks]

# Clock gates written into the RTL stay, even where their enable is constant.
set gates {}
foreach cell [get_cells -hierarchical -quiet *u_cell] {
  if {[string match ICG* [get_property $cell ref_name]]} { lappend gates $cell }
}
if {[llength $gates]} {
  set_dont_touch $gates
}

# SYNTHESIS
synthesize -stages $out/stages
report_results > $out/$level.results.txt
report_cell_usage > $out/$level.cells.txt
report_checks -path_count 10 > $out/$level.paths.txt
report_estimate -path_count 4 > $out/$level.estimate.txt

# THRESHOLD MIX
# A netlist over the SLVT limit is not written.
set total 0
set slvt 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $name]} continue
  incr total
  if {[string match *_SL $name]} { incr slvt }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set summary [open $out/$level.summary.txt w]
puts $summary [format "level %s\nstandard_cells %d\nslvt_cells %d\nslvt_percent %.1f" $level $total $slvt $share]
close $summary
puts [format "%s: %d standard cells, %d SLVT (%.1f%%)" $level $total $slvt $share]
if {$share > [dict get $options slvt_limit]} {
  puts stderr [format "ERROR: SLVT share %.1f%% is above %s%%" $share [dict get $options slvt_limit]]
  exit 1
}

# NETLIST
write_netlist $out/$level.v
write_register_record $out/$level.registers.tsv
file copy -force [dict get $options sdc] $out/$level.sdc
