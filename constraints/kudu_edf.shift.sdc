# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the calendar SRAM has a typical view only, so it takes 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# shift mode puts scan_clk on every clock root, holds every scan flop on its scan input and opens every
# clock gate
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_side [at_mean_arrival scan_clk]

# every data port, chains included
# Half the shift period is given to each side of the block edge.
set inputs [get_ports {time_now[*] axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready ing_valid_* ing_desc_* scan_in[*]}]
set_input_delay {*}$scan_side -max 5000 $inputs
set_input_delay {*}$scan_side -min 0 $inputs
set outputs [get_ports {egr_valid_* egr_desc_* axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] ing_ready_* scan_out[*]}]
set_output_delay {*}$scan_side -max 5000 $outputs
set_output_delay {*}$scan_side -min 0 $outputs

# asynchronous resets
# Each reset port meets only the reset synchronizer of its own clock root, which shift mode clocks by
# scan_clk. The input delay only starts the path, which the bound then times.
set resets [get_ports {core_rst_n cfg_rst_n pipe_rst_n_*}]
set_input_delay 0 -clock scan_clk $resets
set_max_delay 800 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# cfg_rst_n also clears axi_bvalid and axi_rvalid through one gate each, without a clock, because a
# slave in reset must drive both low. Its fall has no capturing edge, and at its rise the response
# flops behind the gates are already cleared by the synchronized reset, so neither edge is timed.
# The testbench checks both valids low from the fall until the reset ends.
set_false_path -from [get_ports cfg_rst_n] -to [get_ports {axi_bvalid axi_rvalid}]
