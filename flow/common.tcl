set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set netlist $::env(NETLIST)
set sdc $::env(SDC)

source $flow_dir/$level.tcl

file mkdir $layout_dir/reports

# Physical views of the technology, of the cells of every threshold voltage that synthesis
# used, and of the macros.
proc read_lefs {} {
  global platform netlist macro_masters partition_views

  set text [read [set channel [open $netlist]]]
  close $channel
  set flavors [lsort -unique [regexp -all -inline -- {_ASAP7_75t_(?:R|L|SL)\M} $text]]
  set flavors [lmap flavor $flavors {string range $flavor 11 end}]

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  foreach view $partition_views {
    read_lef [lindex $view 0]
  }
  return $flavors
}

# Slow-corner Liberty of the cells that synthesis used, then of the macros. Cell Liberty goes
# first because it sets the units (ps), and the macros' views are in ns.
proc read_libraries {} {
  global platform macro_masters partition_views

  set flavors [read_lefs]
  foreach lib $::env(CELL_LIBS) {
    read_liberty $lib
  }
  foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
  }
  foreach view $partition_views {
    read_liberty [lindex $view 1]
  }
  return $flavors
}

# Repairs may use any cell of the flavors read but the fractional drives, which crowd the lower
# layers. Flops may change drive only among the scan flops.
proc set_cell_limits {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* DHL* DLL*}
}

proc read_stage {name} {
  global layout_dir sdc platform
  read_libraries
  read_db $layout_dir/$name.odb
  read_sdc $sdc
  source $platform/setRC.tcl
  set_cell_limits
}

proc write_stage {name} {
  global layout_dir
  write_db $layout_dir/$name.odb
  write_def $layout_dir/$name.def
  write_verilog $layout_dir/$name.v
}

# Routing layers are not kept in the database, so every step sets them again.
proc set_layer_ranges {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0.25
}

proc macro_instances {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Padding keeps free sites on both sides of the arbiters' pointer registers and of their
# next-state logic, so that a later change of that logic can be placed beside it.
proc pad_eco_room {} {
  global eco_room_cells eco_room_levels eco_room_sites
  if {[llength $eco_room_cells] == 0} {
    return
  }
  set registers [get_cells $eco_room_cells]
  set inputs [get_pins -of_objects $registers -filter "direction == input && name == D"]
  set cells [get_fanin -to $inputs -flat -only_cells -levels $eco_room_levels]
  set_placement_padding -instances $cells -left $eco_room_sites -right $eco_room_sites
  puts "eco room: [llength $cells] cells padded by $eco_room_sites sites on each side"
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
