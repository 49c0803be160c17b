# scan_clk
# In shift mode the clock muxes of the top put scan_clk on both clock pins of the partition.
create_clock -name scan_clk -period 10000 [get_ports {core_clk pipe_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# shift mode holds every scan flop on its scan input and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_side [at_mean_arrival scan_clk]

# every data port, chains included
# Half the shift period is given to each side of the partition edge.
set inputs [get_ports {core_reset ing_valid ing_desc[*] xbar_credit[*] time_now[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] scan_in[*]}]
set_input_delay {*}$scan_side -max 5000 $inputs
set_input_delay {*}$scan_side -min 0 $inputs
set outputs [get_ports {ing_ready xbar_valid xbar_desc[*] cfg_rdata[*] busy scan_out[*]}]
set_output_delay {*}$scan_side -max 5000 $outputs
set_output_delay {*}$scan_side -min 0 $outputs

# pipe_rst_n
# The reset is asynchronous and meets only the reset synchronizer of the write half. Its input delay only
# starts the path, which the bound then times.
set_input_delay 0 -clock scan_clk [get_ports pipe_rst_n]
set_max_delay 400 -ignore_clock_latency -from [get_ports pipe_rst_n]
set_false_path -hold -from [get_ports pipe_rst_n]

# wake
# wake feeds a synchronizer of the top, so its path to the pin is bounded instead of budgeted.
set_max_delay 400 -ignore_clock_latency -to [get_ports wake]
set_false_path -hold -to [get_ports wake]
