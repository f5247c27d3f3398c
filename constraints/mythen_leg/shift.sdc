# Leg partition, scan shift mode

# Shift clock on the core clock pin
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Hold scan shift and clock-gate bypass on throughout the mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Partition data ports
# Each bus has its own budget from the one rebudget on flat timing, as in functional
# mode (runs/rebudget.rst).
set data_inputs [get_ports {win_filter[*] win_update[*] seq_slot seq_start seq_phase[*] upd_enable upd_sign[*] upd_step[*] coef_req coef_write coef_addr[*] coef_wdata[*]}]
set_input_delay {*}$outside -max 20.57 [get_ports {win_filter[*]}]
set_input_delay {*}$outside -max 20.95 [get_ports {win_update[*]}]
set_input_delay {*}$outside -max 20.61 [get_ports seq_slot]
set_input_delay {*}$outside -max 20.66 [get_ports seq_start]
set_input_delay {*}$outside -max 20.64 [get_ports {seq_phase[*]}]
set_input_delay {*}$outside -max 20.20 [get_ports upd_enable]
set_input_delay {*}$outside -max 20.44 [get_ports {upd_sign[*]}]
set_input_delay {*}$outside -max 20.21 [get_ports {upd_step[*]}]
set_input_delay {*}$outside -max 19.95 [get_ports coef_req]
set_input_delay {*}$outside -max 20.49 [get_ports coef_write]
set_input_delay {*}$outside -max 20.72 [get_ports {coef_addr[*]}]
set_input_delay {*}$outside -max 20.54 [get_ports {coef_wdata[*]}]
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 21.43 [get_ports coef_ack]
set_output_delay {*}$outside -max 21.18 [get_ports {coef_rdata[*]}]
set_output_delay {*}$outside -max 20.34 [get_ports {echo_est[*]}]
set_output_delay {*}$outside -max 21.54 [get_ports echo_valid]
set_output_delay {*}$outside -min 0.0 [get_ports {coef_ack coef_rdata[*] echo_valid}]
set_output_delay {*}$outside -min -0.01 [get_ports {echo_est[*]}]

# Scan ports
# The lockup latch at each partition boundary gives the top half a shift cycle of the
# chain's path. scan_en and test_mode are held by case analysis and keep the first budget.
set_input_delay {*}$outside -max 16.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 29.61 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 29.77 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.00 [get_ports {scan_out[*]}]

# Core reset
# Timed as a port in this mode, and split as for the data buses. The top's share is
# 17.40 ns at u_leg0, over the first budget of 16 ns (runs/rebudget.rst).
set_input_delay {*}$outside -max 28.26 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.00 [get_ports core_rst_n]
