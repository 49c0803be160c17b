set corners {SS FF}
source flow/lib.tcl
source flow/kudu_edf/setup.tcl

read_db $build/route.odb

# shift-mode hold
# Earlier stages repair in functional mode, where the crossings into the synchronizers have no hold
# check. In shift mode scan_clk clocks both sides of them, so their hold is repaired here on the routed
# database, with the shift constraints, by incremental routing.
set ::clock_tree_built 1
read_constraints constraints/kudu_edf.shift.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# The trunk and the tree's upper levels stay on M6 and M7, as the clock stage laid them out.
set_routing_layers -signal M2-M7 -clock M6-M7
# Only hold is repaired here. Slew and length repair in this session would see only the shift mode's
# slack, and its buffers cost up to 140 ps on the egress paths in functional mode.
with_hold_cells {
    repair_routed $platform/rcx_patterns.rules $hold_margin $build/eco_drc.rpt 0
}
report_checks -path_delay min -group_path_count 5 -corner ff > $build/eco_hold.rpt
check_supplies {VDD VSS}
save_stage $build eco
