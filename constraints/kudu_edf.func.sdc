# core_clk
create_clock -name core_clk -period 1066.7 [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
# cfg_clk is core_clk divided by two outside the block, with rising edges aligned at the ports. It is
# defined at its port with twice the period and the same first edge, which times the two as one
# synchronous pair. A generated clock would have no path from core_clk to trace once clocks are
# propagated.
create_clock -name cfg_clk -period 2133.4 [get_ports cfg_clk]
set_clock_uncertainty -setup 64 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# pipe_clk_0 to pipe_clk_7
for {set port 0} {$port < 8} {incr port} {
    create_clock -name pipe_clk_$port -period 1280 [get_ports pipe_clk_$port]
    set_clock_uncertainty -setup 38.4 [get_clocks pipe_clk_$port]
    set_clock_uncertainty -hold 8 [get_clocks pipe_clk_$port]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the calendar SRAM has a typical view only, so it takes 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# functional mode selects the functional clocks at the scan muxes and keeps scan flops and clock gates
# on their functional inputs
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The pipe clock muxes take the core root as their scan input. scan_mode holds them on the pipe clocks,
# but the timer carries core_clk on through the and-or cell's idle input to every pipe register, so that
# arc is cut in functional mode.
set_disable_timing -from B1 -to Y [get_cells {u_pipe_mux_*.u_mux}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set cfg_side [at_mean_arrival cfg_clk]

# time bus
set_input_delay {*}$core_side -max 427 [get_ports {time_now[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {time_now[*]}]

# egress
set egress [get_ports {egr_valid_* egr_desc_*}]
set_output_delay {*}$core_side -max 533 $egress
set_output_delay {*}$core_side -min 0 $egress

# axi4-lite
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}$cfg_side -max 1173 $axi_inputs
set_input_delay {*}$cfg_side -min 0 $axi_inputs
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$cfg_side -max 1173 $axi_outputs
set_output_delay {*}$cfg_side -min 0 $axi_outputs

# ingress, one link for each pipe clock
for {set port 0} {$port < 8} {incr port} {
    set pipe_side [at_mean_arrival pipe_clk_$port]
    set ingress [get_ports [list ing_valid_$port ing_desc_$port\[*\]]]
    set_input_delay {*}$pipe_side -max 576 $ingress
    set_input_delay {*}$pipe_side -min 0 $ingress
    set_output_delay {*}$pipe_side -max 512 [get_ports ing_ready_$port]
    set_output_delay {*}$pipe_side -min 0 [get_ports ing_ready_$port]
}

# scan ports
# Chain p*8+c is chain c of partition p, whose chains 6 and 7 run on its pipe clock. Functional mode leaves
# the chains idle behind scan_en, but their ends keep the time bus and egress budgets so that no chain
# endpoint goes untimed.
for {set chain 0} {$chain < 84} {incr chain} {
    set side $core_side
    if {$chain < 64 && $chain % 8 >= 6} {
        set side [at_mean_arrival pipe_clk_[expr {$chain / 8}]]
    }
    set_input_delay {*}$side -max 427 [get_ports scan_in\[$chain\]]
    set_input_delay {*}$side -min 0 [get_ports scan_in\[$chain\]]
    set_output_delay {*}$side -max 533 [get_ports scan_out\[$chain\]]
    set_output_delay {*}$side -min 0 [get_ports scan_out\[$chain\]]
}

# asynchronous resets
# Each reset port meets only the reset synchronizer of its own clock, in the partition for a pipe reset.
# The input delay only starts the path, which the bound then times.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
for {set port 0} {$port < 8} {incr port} {
    set_input_delay 0 -clock pipe_clk_$port [get_ports pipe_rst_n_$port]
}
set resets [get_ports {core_rst_n cfg_rst_n pipe_rst_n_*}]
set_max_delay 800 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# cfg_rst_n also clears axi_bvalid and axi_rvalid through one gate each, without a clock, because a
# slave in reset must drive both low. Its fall has no capturing edge, and at its rise the response
# flops behind the gates are already cleared by the synchronized reset, so neither edge is timed.
# The testbench checks both valids low from the fall until the reset ends.
set_false_path -from [get_ports cfg_rst_n] -to [get_ports {axi_bvalid axi_rvalid}]

# pipe to core crossings
# The wake of each partition is the only pipe_clk signal that the top synchronizes. It must settle
# within one core period. The intake crossings lie inside the partition and are bounded by its own
# constraints, and no core_clk path of the top ends on pipe_clk.
for {set port 0} {$port < 8} {incr port} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks pipe_clk_$port] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks pipe_clk_$port] -to [get_clocks core_clk]
}
