# OUTLINE
set core_margin 1.08
set west_column 45.0                       ;# lane registers, rings and lane logic
set strip_height 50.0                      ;# south bus strip under the partitions
set channel 11.88                          ;# whole sites, 12 um at most once snapped to tracks
set north_margin 2.16
set partition_order {u_section0 u_section1 u_section2 u_section3 u_agg}

# MACROS
set macro_masters {fakeregfile_32x46}
set partition_build build
if {[info exists ::env(PARTITION_BUILD)]} {
  set partition_build $::env(PARTITION_BUILD)            ;# a speed grade's build folder
}
set section_views $partition_build/sja_section/views
if {[info exists ::env(SECTION_VIEWS)]} {
  set section_views $::env(SECTION_VIEWS)                ;# the section after the ECO
}
set partition_views [list \
  [list $section_views/sja_section.lef $section_views/sja_section_%s.lib] \
  [list $partition_build/sja_agg/views/sja_agg.lef $partition_build/sja_agg/views/sja_agg_%s.lib]]
set floorplan_style top
set ring_master fakeregfile_32x46
set ring_offset 10.8                       ;# from the west edge, room for the lane port registers
set macro_halo {2.16 0.54}

# PINS AND POWER
set pin_layer M5
set side_pin_layers {M4 M6}
set supply_pin_layer M9

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.40                     ;# spreads the top's logic along the strip, for the buses
set eco_room_cells {}

# TIMING
set asynchronous_inputs {rst_n ring_rst_n}  ;# bounded by set_max_delay in the SDC

# SCAN
set scan_chain_clocks [concat [lrepeat 10 clk] ring_clk]
set scan_chain_limit 800

# CLOCK TREE
set clock_port_name clk
set clock_buffer BUFx12f_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_L
set keep_port_buffers 1                    ;# repairs took out some port buffers of the top

# REPAIR
set repair_buffers all                     ;# the strip's buses run up to 300 um
set setup_margin 10
set hold_margin 2
set hold_buffer_percent 40
set fix_hold_margin 5                      ;# hold kept on the extracted wires after routing

# A speed grade's own settings (LEVEL_SETTINGS) follow these.
if {[info exists ::env(LEVEL_SETTINGS)]} {
  source $::env(LEVEL_SETTINGS)
}
