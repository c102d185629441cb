source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
read_stage $stage
set_layer_ranges
estimate_parasitics -placement

# REPORTS
set reports $layout_dir/reports/$stage
check_setup -verbose > ${reports}_setup.rpt
report_units > ${reports}_timing.rpt
report_wns >> ${reports}_timing.rpt
report_tns >> ${reports}_timing.rpt
report_worst_slack -max >> ${reports}_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> ${reports}_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> ${reports}_timing.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end \
  > ${reports}_failing.rpt
puts "timing: [sta::format_time [sta::worst_slack_cmd max] 1] ps worst, [sta::format_time [sta::total_negative_slack_cmd max] 1] ps total"

# An unconstrained endpoint or a port without a delay fails the step, once every report is written.
# Asynchronous inputs are bounded by set_max_delay instead of an input delay, so they alone may
# be listed.
if {![info exists asynchronous_inputs]} {
  set asynchronous_inputs {}
}
set unconstrained {}
set report [open ${reports}_setup.rpt]
foreach line [split [read $report] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  if {[lsearch -exact $asynchronous_inputs $name] < 0} {
    lappend unconstrained $name
  }
}
close $report
if {[llength $unconstrained] > 0} {
  puts "timing: constraints incomplete, see ${reports}_setup.rpt"
  exit 1
}
