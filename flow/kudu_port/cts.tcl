set corners {SS FF}
source flow/lib.tcl
source flow/kudu_port/setup.tcl

read_db $build/place.odb
read_constraints $constraints
source $platform/setRC.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# clock trees
# Clock wires are estimated on M5, where the tree's upper levels run, instead of the platform's average
# layer. The partition's tree budget is 200 ps of insertion and 70 ps of skew, so the builder is held to
# 40 ps and leaves the rest for routing and the top.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# The builder aims its leaves at 37.5 ps, yet the worst register slew of its trees was 46 ps all the same.
# Aimed at 45 ps, leaves take more sinks and the tree loses a level, about 30 buffers in all.
set leaf_slew 45
build_clock_tree $clock_buffers BUFx12f_ASAP7_75t_L 40 {} $leaf_slew

# Port budgets count from the mean clock arrival at the registers, which exists only now, so the
# constraints are read again with the tree built.
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build/cts_skew_built.rpt

# repair after the tree
# Hold is repaired with scan_en free, so that the chains' shift paths get their hold buffers too.
repair_timing -setup -setup_margin 5
unset_case_analysis [get_ports scan_en]
with_hold_cells {repair_timing -hold -hold_margin $hold_margin}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
check_supplies {VDD VSS}
check_constrained $build/cts_constraints.rpt

estimate_parasitics -placement
report_clock_slack {core_clk pipe_clk} $build/cts_slack.rpt
report_clock_skew > $build/cts_skew.rpt
report_clock_latency > $build/cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -corner ff > $build/cts_hold.rpt
save_stage $build cts
