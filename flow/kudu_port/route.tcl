set corners {SS FF}
source flow/lib.tcl
source flow/kudu_port/setup.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M2-M5

# global route and repair on its wires
global_route -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
unset_case_analysis [get_ports scan_en]
with_hold_cells {repair_timing -hold -hold_margin $hold_margin}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -start_incremental
global_route -end_incremental
report_clock_slack {core_clk pipe_clk} $build/groute_slack.rpt

# detailed route and repair on extracted wires
detailed_route -output_drc $build/route_drc.rpt
with_hold_cells {
    repair_routed $platform/rcx_patterns.rules $hold_margin $build/route_drc.rpt
}
check_supplies {VDD VSS}
save_stage $build route
