source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name clk -period 900 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# RING CLOCK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# MODE
# Scan enable is held low outside scan shift.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The lane rings have one timing view for every corner, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PROBE LANES, WEST EDGE
set core [at_mean_arrival clk]
set lanes [get_ports {lane_valid* lane_key* lane_payload*}]
set_input_delay {*}$core -max 650 $lanes
set_input_delay {*}$core -min 0 $lanes
set_output_delay {*}$core -max 650 [get_ports lane_credit*]
set_output_delay {*}$core -min 0 [get_ports lane_credit*]

# RESERVED RECORD BITS
# The aggregation partition drives bits [17:2] of every result record low, so its timing view
# has no arc to them. Case analysis carries the constant out to the result ports.
for {set bit 2} {$bit <= 17} {incr bit} {
  set_case_analysis 0 [get_pins "u_agg/res_data\[$bit\]"]
}

# RESULT STREAM, EAST EDGE
set_input_delay {*}$core -max 450 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 450 [get_ports {res_valid res_data*}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data*}]

# REGISTER RING, SOUTH EDGE
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# SCAN PORTS
# The partition chains pass through the top to pins that take half a period.
# The top port and the strip wire share the other half.

# The ring clock's own chain runs from scan_in[10] to scan_out[10], which are timed against
# ring_clk. The other chains are on clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  if {$chain != 10} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core -max 250 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 250 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 250 [get_ports {scan_in[10]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$ring -max 250 [get_ports {scan_out[10]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[10]}]

# RESETS
# Both resets assert asynchronously and release through a synchronizer, so the path from the pin
# is bounded to one core period without clock latency and has no hold check.
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# Core and ring registers exchange held data under a synchronized handshake, so a path between
# the clocks is bounded to one core period without clock latency and has no hold check.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
