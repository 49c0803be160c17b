# core_clk
create_clock -name core_clk -period 1066.7 [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# pipe_clk
create_clock -name pipe_clk -period 1280 [get_ports pipe_clk]
set_clock_uncertainty -setup 38.4 [get_clocks pipe_clk]
set_clock_uncertainty -hold 8 [get_clocks pipe_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode holds every clock gate and scan flop on its functional input
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set pipe_side [at_mean_arrival pipe_clk]

# crossbar, credits, time and configuration
set core_inputs [get_ports {core_reset xbar_credit[*] time_now[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core_side -max 693 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set core_outputs [get_ports {xbar_valid xbar_desc[*] cfg_rdata[*] busy}]
set_output_delay {*}$core_side -max 693 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# ingress
set ingress_inputs [get_ports {ing_valid ing_desc[*]}]
set_input_delay {*}$pipe_side -max 616 $ingress_inputs
set_input_delay {*}$pipe_side -min 0 $ingress_inputs
set_output_delay {*}$pipe_side -max 552 [get_ports ing_ready]
set_output_delay {*}$pipe_side -min 0 [get_ports ing_ready]

# scan ports, chains 0 to 5 on core_clk and 6 to 7 on pipe_clk
# Functional mode leaves the chains idle behind scan_en, but their ends keep the core interface's budget
# so that no chain endpoint goes untimed.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set pipe_scan_in [get_ports {scan_in[6] scan_in[7]}]
set pipe_scan_out [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$core_side -max 693 $core_scan_in
set_input_delay {*}$core_side -min 0 $core_scan_in
set_output_delay {*}$core_side -max 693 $core_scan_out
set_output_delay {*}$core_side -min 0 $core_scan_out
set_input_delay {*}$pipe_side -max 693 $pipe_scan_in
set_input_delay {*}$pipe_side -min 0 $pipe_scan_in
set_output_delay {*}$pipe_side -max 693 $pipe_scan_out
set_output_delay {*}$pipe_side -min 0 $pipe_scan_out

# pipe_rst_n
# The reset is asynchronous and meets only the reset synchronizer of the write half. Its input delay only
# starts the path, which the bound then times.
set_input_delay 0 -clock pipe_clk [get_ports pipe_rst_n]
set_max_delay 400 -ignore_clock_latency -from [get_ports pipe_rst_n]
set_false_path -hold -from [get_ports pipe_rst_n]

# wake
# wake is a pipe_clk flop that the top synchronizes into core_clk, so its path to the pin is bounded
# instead of budgeted.
set_max_delay 400 -ignore_clock_latency -to [get_ports wake]
set_false_path -hold -to [get_ports wake]

# intake crossings
# Gray pointers, the storage they guard and the reset handshake must settle within one core period, so
# that a synchronizer never samples two pointer steps at once.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pipe_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pipe_clk]
set_false_path -hold -from [get_clocks pipe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pipe_clk]
