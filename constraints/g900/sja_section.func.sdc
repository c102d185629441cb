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

# The filter banks have one timing view for every corner, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port is registered beside its pin, and each side of the boundary takes half a period.
# The budgets do not depend on the placement, so they hold for all four sections.
set core [at_mean_arrival clk]

# REQUESTS
set_input_delay {*}$core -max 450 [get_ports {req_valid* req_key* req_tag* req_op*}]
set_input_delay {*}$core -min 0 [get_ports {req_valid* req_key* req_tag* req_op*}]
set_output_delay {*}$core -max 450 [get_ports req_credit*]
set_output_delay {*}$core -min 0 [get_ports req_credit*]

# RESPONSES
set_output_delay {*}$core -max 450 [get_ports {rsp_valid* rsp_tag* rsp_hit*}]
set_output_delay {*}$core -min 0 [get_ports {rsp_valid* rsp_tag* rsp_hit*}]

# CONFIGURATION AND RESET
set_input_delay {*}$core -max 450 [get_ports {rst_n cfg_valid cfg_op* cfg_row* cfg_wdata*}]
set_input_delay {*}$core -min 0 [get_ports {rst_n cfg_valid cfg_op* cfg_row* cfg_wdata*}]
set_output_delay {*}$core -max 450 [get_ports {cfg_rdata* cfg_done}]
set_output_delay {*}$core -min 0 [get_ports {cfg_rdata* cfg_done}]

# SCAN
set_input_delay {*}$core -max 450 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 450 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
