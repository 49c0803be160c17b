source flow/lib.tcl
source flow/kudu_port/setup.tcl

read_db $build/floorplan.odb
read_constraints $constraints
source $platform/setRC.tcl

# M1 carries the rails and cell pins, and the top owns M6 and above
set_routing_layers -signal M2-M5

global_placement -timing_driven -routability_driven -density 0.66
stitch_scan_chains SDFH* $scan_chains

# spare cells, after global placement and the chains, so that neither moves for them
# (doc/specification.rst, "Spare cells")
source flow/spares.tcl
place_spares 7 3 {{dff_core core_clk} {dff_pipe pipe_clk}} $build/spares_place.rpt

# scan_en is held by case analysis, which repair passes over, so it is freed for its buffer tree
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
fix_spares
check_placement -verbose
check_macros {R0 MY}
check_supplies {VDD VSS}
check_constrained $build/place_constraints.rpt

estimate_parasitics -placement
report_clock_slack {core_clk pipe_clk} $build/place_slack.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build/place_paths.rpt
report_checks -path_delay min -group_path_count 5 > $build/place_hold.rpt
save_stage $build place
write_verilog -remove_cells [list $tap] $build/place.v
