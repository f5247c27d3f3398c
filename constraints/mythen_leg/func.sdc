# Leg partition, functional mode

# Core clock
create_clock -name core_clk -period 7.27 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Hold scan and clock-gate test controls inactive in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# Each bus has its own budget from the one rebudget on flat timing, which split the
# slack of the bus's worst context evenly between the top and the partition
# (runs/rebudget.rst). Only echo_est needed a -min below 0.
set data_inputs [get_ports {win_filter[*] win_update[*] seq_slot seq_start seq_phase[*] upd_enable upd_sign[*] upd_step[*] coef_req coef_write coef_addr[*] coef_wdata[*]}]
set_input_delay {*}$outside -max 4.20 [get_ports {win_filter[*]}]
set_input_delay {*}$outside -max 4.59 [get_ports {win_update[*]}]
set_input_delay {*}$outside -max 4.25 [get_ports seq_slot]
set_input_delay {*}$outside -max 4.29 [get_ports seq_start]
set_input_delay {*}$outside -max 4.27 [get_ports {seq_phase[*]}]
set_input_delay {*}$outside -max 3.83 [get_ports upd_enable]
set_input_delay {*}$outside -max 4.08 [get_ports {upd_sign[*]}]
set_input_delay {*}$outside -max 3.85 [get_ports {upd_step[*]}]
set_input_delay {*}$outside -max 3.58 [get_ports coef_req]
set_input_delay {*}$outside -max 4.12 [get_ports coef_write]
set_input_delay {*}$outside -max 4.36 [get_ports {coef_addr[*]}]
set_input_delay {*}$outside -max 4.18 [get_ports {coef_wdata[*]}]
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 5.06 [get_ports coef_ack]
set_output_delay {*}$outside -max 4.82 [get_ports {coef_rdata[*]}]
set_output_delay {*}$outside -max 3.98 [get_ports {echo_est[*]}]
set_output_delay {*}$outside -max 5.18 [get_ports echo_valid]
set_output_delay {*}$outside -min 0.0 [get_ports {coef_ack coef_rdata[*] echo_valid}]
set_output_delay {*}$outside -min -0.01 [get_ports {echo_est[*]}]

# Scan ports
# They carry no functional data, but the chain ends are timed like any other
# partition port so that no endpoint is left unconstrained. scan_en and test_mode
# are held by case analysis here and keep the first budget.
set_input_delay {*}$outside -max 4.36 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 5.06 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 5.71 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.00 [get_ports {scan_out[*]}]

# Core reset
# core_rst_n is asserted asynchronously and enters a two-stage synchronizer,
# so it is bounded instead of timed. The partition keeps 40% of the period
# for its own part and leaves the rest to the top.
set_max_delay 2.91 -ignore_clock_latency -from [get_ports core_rst_n]
# A synchronizer input has no hold requirement against the core clock.
set_false_path -hold -from [get_ports core_rst_n]
