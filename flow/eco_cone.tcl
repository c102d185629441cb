source [file join [file dirname [info script]] common.tcl]

# The netlist synthesized from the changed RTL is linked on its own, and the next-state logic
# of each changed register is written out as a list of cells and connections. The cone ends
# at registers, clock gates, macros and ports, whose outputs exist in the routed database under
# the same names.
read_libraries
read_verilog $netlist
link_design $level
set block [ord::get_db_block]
set cone_file $::env(ECO_CONE)
set register_pattern $::env(ECO_REGISTERS)

# Drops the suffix that synthesis appends to a register's name ($_SDFFE_PP0P_ and the like).
proc register_name {name} {
  regsub {\$.*$} $name {} name
  return $name
}

proc is_boundary {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach clock_pin {CLK clk} {
    if {[$master findMTerm $clock_pin] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# REGISTERS
set registers {}
foreach inst [$block getInsts] {
  if {[string match $register_pattern [register_name [$inst getName]]] && [is_boundary $inst]} {
    lappend registers $inst
  }
}
set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers]
if {[llength $registers] == 0} {
  error "eco cone: no register matches $register_pattern"
}

# CONE
# Walks from each register's D input to the drivers, stopping at boundary cells and ports.
set cells {}
set leaves {}
set pending {}
foreach register $registers {
  lappend pending [[$register findITerm D] getNet]
}
set seen {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1

  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      error "eco cone: net [$net getName] has no driver"
    }
    dict set leaves [$net getName] [list port [[lindex $bterms 0] getName]]
    continue
  }

  set inst [$driver getInst]
  if {[is_boundary $inst]} {
    dict set leaves [$net getName] [list instance [register_name [$inst getName]] [[$driver getMTerm] getName]]
    continue
  }
  dict set cells [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pending [$iterm getNet]
    }
  }
}

# CONE FILE
set channel [open $cone_file w]
puts $channel "# Next-state logic of [llength $registers] registers matching $register_pattern"
puts $channel "# from [file tail $netlist]: [dict size $cells] cells, [dict size $leaves] leaf nets."
puts $channel "# Written by flow/eco_cone.tcl; read by flow/eco.tcl."
puts $channel ""
puts $channel "# REGISTERS: name, net at D"
foreach register $registers {
  puts $channel [list eco_register [register_name [$register getName]] [[[$register findITerm D] getNet] getName]]
}
puts $channel ""
puts $channel "# LEAF NETS: net, its driver in the routed database"
foreach name [lsort -dictionary [dict keys $leaves]] {
  puts $channel [list eco_leaf $name {*}[dict get $leaves $name]]
}
puts $channel ""
puts $channel "# CELLS: name, master, then pin and net pairs"
foreach name [lsort -dictionary [dict keys $cells]] {
  set inst [dict get $cells $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  puts $channel [list eco_cell $name [[$inst getMaster] getName] $pins]
}
close $channel
puts "eco cone: [llength $registers] registers, [dict size $cells] cells, [dict size $leaves] leaf nets"
