source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
set views $layout_dir/abstract
file mkdir $views
read_libraries
read_db $layout_dir/$stage.odb

# The timing model would count the clock port's driving cell into every arc, so the views
# are written from a copy of the SDC without set_driving_cell.
set source [open $sdc]
set copy [open $views/views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trimleft $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $views/views.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $views/$level.lef
write_timing_model -library_name ${level}_slow $views/$level.lib
