source [file join [file dirname [info script]] common.tcl]

# Each corner's view is written in a session with only that corner read. With several corners
# read, every view would take the slow corner's clock-to-output times.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views
read_corner_libraries [list $corner]
read_db $layout_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc
read_spef $layout_dir/6_final.spef

# TIMING MODEL
write_timing_model -corner $corner -library_name ${level}_$corner $views/${level}_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
