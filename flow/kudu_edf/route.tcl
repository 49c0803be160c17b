set corners {SS FF}
source flow/lib.tcl
source flow/kudu_edf/setup.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# The trunk and the tree's upper levels stay on M6 and M7, as the clock stage laid them out.
set_routing_layers -signal M2-M7 -clock M6-M7
set clocks [concat core_clk cfg_clk [lmap port {0 1 2 3 4 5 6 7} {string cat pipe_clk_ $port}]]

# global route and repair on its wires
global_route -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
source flow/kudu_edf/trunk_plan.tcl
source flow/kudu_edf/clock_report.tcl
report_core_clock $build/groute_core_clock.rpt "core_clk at global route" {ss ss ff ff}

# scan_en is held by case analysis, which repair passes over, so it is freed for the slew repair of its
# tree, which the hold buffers of the clock stage loaded.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
with_hold_cells {repair_timing -hold -hold_margin $hold_margin}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -start_incremental
global_route -end_incremental
report_clock_slack $clocks $build/groute_slack.rpt

# detailed route and repair on extracted wires
detailed_route -output_drc $build/route_drc.rpt
with_hold_cells {
    repair_routed $platform/rcx_patterns.rules $hold_margin $build/route_drc.rpt 1 $setup_margin
}
check_supplies {VDD VSS}
save_stage $build route
