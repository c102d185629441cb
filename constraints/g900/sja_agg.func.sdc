source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name clk -period 900 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Scan enable is held low outside scan shift.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The slot macros have one timing view for every corner, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port but the result stream is registered beside its pin, and each side of the
# boundary takes half a period.
set core [at_mean_arrival clk]

# SURVIVORS
set_input_delay {*}$core -max 450 [get_ports {sv_valid* sv_flush* sv_group* sv_value*}]
set_input_delay {*}$core -min 0 [get_ports {sv_valid* sv_flush* sv_group* sv_value*}]
set_output_delay {*}$core -max 450 [get_ports sv_ready*]
set_output_delay {*}$core -min 0 [get_ports sv_ready*]

# RESULT STREAM
# The stream runs to the top's east-edge ports with no register between. The top port keeps
# its 450 ps at the faster clock, and the strip wire takes 100 ps: in release 1.0's layout the
# wire from the res_ready port to this partition's pin took about 70 ps at the slow corner.
set_input_delay {*}$core -max 550 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 550 [get_ports {res_valid res_data*}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data*}]

# CONFIGURATION AND RESET
set_input_delay {*}$core -max 450 [get_ports {rst_n cfg_valid cfg_op*}]
set_input_delay {*}$core -min 0 [get_ports {rst_n cfg_valid cfg_op*}]
set_output_delay {*}$core -max 450 [get_ports cfg_done]
set_output_delay {*}$core -min 0 [get_ports cfg_done]

# SCAN
set_input_delay {*}$core -max 450 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 450 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
