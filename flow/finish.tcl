source [file join [file dirname [info script]] common.tcl]

# The routed stage to finish: 5_2_fix, or the last ECO stage where a level has ECO stages.
set flavors [read_tree_stage $::env(FINISH_FROM) {slow fast}]
set_layer_ranges
set reports $layout_dir/reports

# FILL
# Plain fillers alone, since decap cells placed after routing can break spacing to the wires.
# Each threshold voltage in use has its own, as a gap takes the implant of its neighbours.
# Taps stay where they are.
set fillers {}
foreach flavor $flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
drt::check_drc -output_file $reports/6_final_drc.rpt
puts "final: [count_violations $reports/6_final_drc.rpt] violations after fill"

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db $layout_dir/6_final.odb
write_def $layout_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $layout_dir/6_final.v

# TIMING ON EXTRACTED WIRES
# The timer takes the extracted wires from the SPEF file, read once for each corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/6_final.spef
}
report_corners 6_final {slow fast}
report_clock_min_period
