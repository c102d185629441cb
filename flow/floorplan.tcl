source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl

# DESIGN
set flavors [read_libraries]
set tap_master TAPCELL_ASAP7_75t_[lindex $flavors 0]
read_verilog $netlist
link_design $level
read_sdc $sdc
source $platform/setRC.tcl
set_cell_limits

# OUTLINE AND MACROS
source $flow_dir/floorplan_$floorplan_style.tcl
set_layer_ranges

# TAPS
# Rows are cut around each macro by its keep-out, so no cell lands against the pins.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# POWER GRID
source $flow_dir/power_$floorplan_style.tcl

# PINS
source $flow_dir/pins_$floorplan_style.tcl
place_pins -hor_layers $side_pin_layers -ver_layers $pin_layer

# SCAN FLOPS
swap_scan_flops

# REPORTS
check_setup
report_design_area
write_stage 2_floorplan
