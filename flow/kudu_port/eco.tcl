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
# The margin covers the partition's core and pipe clock pins arriving up to 15 ps apart at the top in
# shift mode, which flat timing showed on the intake synchronizers.
repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -hold_margin 20 \
    -route_args [list -output_drc $build/eco_drc.rpt]
report_checks -path_delay min -group_path_count 5 -corner ff > $build/eco_hold.rpt
check_supplies {VDD VSS}
save_stage $build eco
