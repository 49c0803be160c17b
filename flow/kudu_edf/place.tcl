source flow/lib.tcl
source flow/kudu_edf/setup.tcl

read_db $build/floorplan.odb
read_constraints $constraints
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

global_placement -timing_driven -routability_driven -density 0.5

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_macros {R0 MX MY}
check_supplies {VDD VSS}
check_constrained $build/place_constraints.rpt

estimate_parasitics -placement
report_clock_slack {core_clk cfg_clk} $build/place_slack.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build/place_paths.rpt
save_stage $build place
