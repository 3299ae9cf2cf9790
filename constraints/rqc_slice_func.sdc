# core_clk
set period 943
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# scan_en is held low in the functional mode
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the staging macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# electrical
set_max_transition 120 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# the top drives the clock pin at no more than the clock-slew limit
set_input_transition 60 [get_ports core_clk]
set_load 10 [all_outputs]

# partition ports are registered on both sides, so the top keeps 60% of the period and the slice gets 40%
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set outside [expr {0.6 * $period}]

# Ports fed by a top register hold for at least that register's clock-to-output, 23.4 ps for the fastest SDFH
# (SLVT, fast corner, smallest slew and load), taken as 20 ps at every corner. The top's sign-off and flat
# timing still time these paths in full. Scan inputs come from top ports and keep no such budget.
set register_hold 20

# record bus and row credits, west edge
set record_in [get_ports {rec_valid* rec_port* rec_queue* rec_data*}]
set_input_delay {*}$core -max $outside $record_in
set_input_delay {*}$core -min $register_hold $record_in
set record_out [get_ports {rec_credit written_port0* written_port1*}]
set_output_delay {*}$core -max $outside $record_out
set_output_delay {*}$core -min 0 $record_out

# line bus and its grant, east edge
set line_in [get_ports line_grant]
set_input_delay {*}$core -max $outside $line_in
set_input_delay {*}$core -min $register_hold $line_in
set line_out [get_ports {line_available line_valid line_data* line_queue* line_field* line_count*}]
set_output_delay {*}$core -max $outside $line_out
set_output_delay {*}$core -min 0 $line_out

# flush, restart and status
set control_in [get_ports {rst_n flush_req restart_valid restart_queue*}]
set_input_delay {*}$core -max $outside $control_in
set_input_delay {*}$core -min $register_hold $control_in
set control_out [get_ports {flush_done busy}]
set_output_delay {*}$core -max $outside $control_out
set_output_delay {*}$core -min 0 $control_out

# scan
set scan_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max $outside $scan_in
set_input_delay {*}$core -min 0 $scan_in
set scan_out [get_ports scan_out*]
set_output_delay {*}$core -max $outside $scan_out
set_output_delay {*}$core -min 0 $scan_out
