# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, then straps on every layer from M5 up, each across the one below. The
# west column's lane logic draws about 3 W/mm2, so M7 straps stand every 10.8 um there and in
# the strip, as over the partitions, where they meet the partitions' M6 supply pins. M8 and M9
# carry only supplies and stand every 6.4 um, so that no M7 strap runs more than about 3 um to
# the next M8 strap. The cuts from M6 to M8 are spread to the deck's V6
# and V7 spacing, and those from M8 to M9 to the spacing of wide metal.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
define_pdn_grid -name partitions -macro -cells {sja_section sja_agg} -voltage_domains CORE \
  -halo [list [lindex $macro_halo 0] [lindex $macro_halo 1] [lindex $macro_halo 0] [lindex $macro_halo 1]]
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078

# RING GRID
# A ring draws about 6.5 mW by its view in a 6 x 17 um outline, through M4 bars alone. Close M5
# straps take each bar down at many points, and M6 straps and close M7 straps over the ring
# carry the current up to the core grid. M7 may be at most 0.64 um wide (M7.W.2), so each M7
# strap over a ring is two 0.544 um straps 0.032 um apart. The gap takes no routing track, so
# the routing resources, and with them the placement, stay close to those of one wide strap.
define_pdn_grid -name rings -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list [lindex $macro_halo 0] [lindex $macro_halo 1] [lindex $macro_halo 0] [lindex $macro_halo 1]]
add_pdn_stripe -grid rings -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid rings -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid rings -layer M7 -width 0.544 -spacing 1.088 -pitch 3.264 -offset 0.5
add_pdn_stripe -grid rings -layer M7 -width 0.544 -spacing 1.088 -pitch 3.264 -offset 1.076
add_pdn_connect -grid rings -layers {M4 M5}
add_pdn_connect -grid rings -layers {M5 M6}
add_pdn_connect -grid rings -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid rings -layers {M7 M8} -cut_pitch 0.078

pdngen
