source [file join [file dirname [info script]] common.tcl]

read_stage 3_1_global
set_layer_ranges
pad_eco_room

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose

# SUPPLY
check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
write_stage 3_place
