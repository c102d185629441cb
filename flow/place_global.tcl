source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl

read_stage 2_floorplan
set_layer_ranges
source $flow_dir/pins_$floorplan_style.tcl

# ECO ROOM
pad_eco_room

# FIRST PLACEMENT, PINS LEFT OUT
global_placement -skip_io -density $place_density

# PINS
# A speed grade's pins stand as in release 1.0's layout since the floorplan (PINS_DEF).
if {![info exists ::env(PINS_DEF)]} {
  place_pins -hor_layers $side_pin_layers -ver_layers $pin_layer
}

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
stitch_scan_chains $scan_chain_clocks $scan_chain_limit
global_placement -incremental -timing_driven -routability_driven -density $place_density

write_stage 3_1_global
