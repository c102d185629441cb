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
# A speed grade keeps release 1.0's pins: PINS_DEF names that layout, and each signal pin takes
# its shapes and placement there, so that the two grades' abstracts are interchangeable.
proc place_pins_as_in {def} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set channel [open $def]
  set in_pins 0
  set name ""
  set placed 0
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {!$in_pins} {
      set in_pins [regexp {^PINS [0-9]+ ;} $line]
      continue
    }
    if {$line eq "END PINS"} {
      break
    }
    if {[regexp {^- (\S+) \+ NET} $line -> pin]} {
      set name [expr {[string match "*+ SPECIAL*" $line] ? "" : $pin}]
      set shapes {}
    } elseif {$name ne "" && [regexp {^\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> layer x1 y1 x2 y2]} {
      lappend shapes [list $layer $x1 $y1 $x2 $y2]
    } elseif {$name ne "" && [regexp {^\+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) N ;} $line -> status x y]} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "pins: $name of $def is not a port of this design"
      }
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
      }
      $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
      incr placed
      set name ""
    } elseif {$name ne "" && [string match "+ * ;" $line] && ![string match "+ PORT*" $line]} {
      error "pins: unread placement of $name in $def: $line"
    }
  }
  close $channel
  set unplaced 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [llength [$bterm getBPins]] == 0} {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    error "pins: $unplaced signal ports have no pin in $def"
  }
  puts "pins: $placed pins placed as in $def"
}

source $flow_dir/pins_$floorplan_style.tcl
if {[info exists ::env(PINS_DEF)]} {
  place_pins_as_in $::env(PINS_DEF)
} else {
  place_pins -hor_layers $side_pin_layers -ver_layers $pin_layer
}

# SCAN FLOPS
swap_scan_flops

# REPORTS
check_setup
report_design_area
write_stage 2_floorplan
