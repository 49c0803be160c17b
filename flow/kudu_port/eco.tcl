set corners {SS FF}
source flow/lib.tcl
source flow/kudu_port/setup.tcl

read_db $build/route.odb

# shift-mode hold
# Earlier stages repair in functional mode, where the crossings into the synchronizers have no hold
# check. In shift mode scan_clk clocks both sides of them, so their hold is repaired here on the routed
# database, with the shift constraints, by incremental routing.
set ::clock_tree_built 1
read_constraints constraints/kudu_port.shift.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M5 -clock M2-M5
# In shift mode the top delivers scan_clk at pipe_clk 0 to 40 ps after core_clk, since the pipe clock
# muxes stand at the die edge. Hold is repaired at both ends of that window, as source latency on
# pipe_clk: at 0 for the crossings out of the pipe side, and at 40 for those into it. One latency with
# a minimum and a maximum would set the two sides of every pipe_clk path apart too.
with_hold_cells {
    repair_routed $platform/rcx_patterns.rules $hold_margin $build/eco_drc.rpt
}
set_clock_latency -source 40 [get_ports pipe_clk]
with_hold_cells {
    repair_routed $platform/rcx_patterns.rules $hold_margin $build/eco_drc.rpt
}
set_clock_latency -source 0 [get_ports pipe_clk]
report_checks -path_delay min -group_path_count 5 -corner ff > $build/eco_hold.rpt
check_supplies {VDD VSS}
save_stage $build eco
