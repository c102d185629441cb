source [file join [file dirname [info script]] common.tcl]

# FROZEN DATABASE
# The routed partition as signed off, timed on its own extracted wires.
set frozen_dir $::env(FROZEN_DIR)
set flavors [read_corner_libraries {slow fast}]
read_db $frozen_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc
set_wire_values
set_cell_limits
set_layer_ranges
foreach corner {slow fast} {
  read_spef -corner $corner $frozen_dir/6_final.spef
}
report_corners eco_before {slow fast}
set block [ord::get_db_block]
set reports $layout_dir/reports

# Fill goes first and is placed again at the finish, so the counts below leave it out.
remove_fillers
set start_masters {}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [$inst getLocation]
}

# Drops the suffix that synthesis appends to a register's name.
proc register_name {name} {
  regsub {\$.*$} $name {} name
  return $name
}

set instances_by_register {}
foreach inst [$block getInsts] {
  dict set instances_by_register [register_name [$inst getName]] $inst
}

# CONE OF THE CHANGED RTL
# flow/eco_cone.tcl lists the registers whose next state changed, the nets that their new logic
# reads, and that logic's cells. The lines below only collect them.
set cone_registers {}
set cone_leaves {}
set cone_cells {}
proc eco_register {name net} {
  dict set ::cone_registers $name $net
}
proc eco_leaf {net kind args} {
  dict set ::cone_leaves $net [list $kind {*}$args]
}
proc eco_cell {name master pins} {
  dict set ::cone_cells $name [list $master $pins]
}
source $::env(ECO_CONE)

global_route -start_incremental

# LEAF NETS
# A leaf is the output of a register, clock gate or macro of the routed partition.
set nets {}
dict for {name leaf} $cone_leaves {
  lassign $leaf kind object pin
  if {$kind ne "instance" || ![dict exists $instances_by_register $object]} {
    error "eco: leaf $name ($leaf) has no instance in the routed partition"
  }
  set iterm [[dict get $instances_by_register $object] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: leaf $name ($leaf) has no pin $pin in the routed partition"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_net_[string trim $name _]]
    $iterm connect $net
  }
  dict set nets $name $net
}

# LOGIC THAT STANDS
# A cell of the new logic whose function and inputs equal those of a cell in the routed
# partition is not added again: its output is taken from that cell. Inputs are compared
# behind buffers, which placement and repair inserted, and in any order for gates whose inputs
# are alike.
proc cell_function {master_name} {
  if {![regexp {^([A-Z0-9]+?)x[0-9p]+_ASAP7} $master_name -> function]} {
    return $master_name
  }
  return $function
}

proc is_buffer {function} {
  return [regexp {^(BUF|HB[0-9])$} $function]
}

proc symmetric {function} {
  return [regexp {^(AND|OR|NAND|NOR|XOR|XNOR)[0-9]$} $function]
}

proc source_net {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer [cell_function [[$driver getMaster] getName]]]} {
      return $net
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return $net
    }
    set net $next
  }
  return $net
}

proc cell_keys {function inputs} {
  set pairs [lsort -index 0 $inputs]
  set keys [list "$function|[join $pairs ,]"]
  if {[symmetric $function]} {
    lappend keys "$function|[join [lsort [lmap pair $inputs {lindex $pair 1}]] ,]"
  }
  return $keys
}

set standing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master getType] ne "CORE"} {
    continue
  }
  set function [cell_function [$master getName]]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [list [[$iterm getMTerm] getName] [[source_net $net] getName]]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $net
    }
  }
  if {[llength $outputs] != 1 || [llength $inputs] == 0 || [is_buffer $function]} {
    continue
  }
  foreach key [cell_keys $function $inputs] {
    if {![dict exists $standing $key]} {
      dict set standing $key [lindex $outputs 0]
    }
  }
}

# NEW CELLS
# Cells are taken in order from the leaves, once every input is known.
set added {}
set reused 0
set waiting [dict keys $cone_cells]
while {[llength $waiting] > 0} {
  set later {}
  foreach name $waiting {
    lassign [dict get $cone_cells $name] master_name pins
    set master [[ord::get_db] findMaster $master_name]
    set inputs {}
    set output_net ""
    set ready 1
    foreach {pin net_name} $pins {
      set mterm [$master findMTerm $pin]
      if {[$mterm getIoType] eq "OUTPUT"} {
        set output_net $net_name
      } elseif {[dict exists $nets $net_name]} {
        lappend inputs [list $pin [[source_net [dict get $nets $net_name]] getName]]
      } else {
        set ready 0
      }
    }
    if {!$ready} {
      lappend later $name
      continue
    }
    set found ""
    if {[llength $inputs] > 0 && $output_net ne ""} {
      foreach key [cell_keys [cell_function $master_name] $inputs] {
        if {[dict exists $standing $key]} {
          set found [dict get $standing $key]
          break
        }
      }
    }
    if {$found ne ""} {
      dict set nets $output_net $found
      incr reused
      continue
    }
    set inst [odb::dbInst_create $block $master eco_[string trim $name _]]
    lappend added $inst
    foreach {pin net_name} $pins {
      if {![dict exists $nets $net_name]} {
        dict set nets $net_name [odb::dbNet_create $block eco_net_[string trim $net_name _]]
      }
      [$inst findITerm $pin] connect [dict get $nets $net_name]
    }
  }
  if {[llength $later] == [llength $waiting]} {
    error "eco: [llength $later] cells of the new logic wait on nets that nothing drives"
  }
  set waiting $later
}
puts "eco: [llength $added] cells of the new logic added, $reused taken from the routed partition"

# REGISTER INPUTS
set released {}
dict for {register net_name} $cone_registers {
  set iterm [[dict get $instances_by_register $register] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $net_name]
  lappend released $old
}

# DEAD LOGIC
# A cell whose outputs reach nothing any more is removed, and so on back along its inputs.
# Registers, macros and the clock tree are never removed.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set touched_nets {}
set pending $released
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[catch {$net getName}] || [has_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock] || [$driver isDoNotTouch]} {
    continue
  }
  if {[[$driver getMaster] findMTerm CLK] ne "NULL"} {
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set touched_nets [$input getName] 1
    lappend pending $input
  }
}
puts "eco: [llength $removed] cells of the old next-state logic removed"

# FIRST PLACES
# Each new cell starts at the mean of the placed cells that it connects to. Cells that reach
# only new cells wait for a later pass.
set unplaced $added
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst isPlaced]} {
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  error "eco: [llength $unplaced] new cells reach no placed cell"
}

# LEGALIZATION
# Cells of the frozen partition are locked, so only new and resized cells move.
proc legalize_changed {} {
  global block start_masters
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_masters $name] && [dict get $start_masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
global_connect
legalize_changed

# REPAIR
# Slew and load of the new nets, then hold with the margin that the routed partition kept.
# Setup is repaired only where the new logic misses it.
repair_design
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $fix_hold_margin -max_buffer_percent $hold_buffer_percent
set_cell_limits
repair_timing -setup -setup_margin $setup_margin
global_connect
legalize_changed
check_placement -verbose

# CHANGES
set changed {}
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    lappend changed $inst
  } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    incr resized
  } elseif {[dict get $start_places $name] ne [$inst getLocation]} {
    incr moved
  }
}
set gone [expr {[dict size $start_masters] - ([llength [$block getInsts]] - [llength $changed] + $resized)}]

# NETS ROUTED AGAIN
# Every net on a new or resized cell and every net that lost a pin to a removed cell.
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched_nets [$net getName] 1
    }
  }
}
foreach net $released {
  if {![catch {$net getName}]} {
    dict set touched_nets [$net getName] 1
  }
}
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental

set summary [open $reports/eco_changes.rpt w]
puts $summary "cells added [expr {[llength $changed] - $resized}]"
puts $summary "cells removed $gone"
puts $summary "cells resized $resized"
puts $summary "cells moved $moved"
puts $summary "nets routed again $rerouted"
puts $summary "removed: [lsort -dictionary $removed]"
close $summary
puts "eco: [expr {[llength $changed] - $resized}] cells added, $gone removed, $resized resized, $moved moved, $rerouted nets routed again"

# DETAILED ROUTE
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
puts "route: [count_violations $reports/eco_drc.rpt] violations after the change"
write_stage 5_2_fix

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/5_2_fix.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/5_2_fix.spef
}
report_corners eco_after {slow fast}
