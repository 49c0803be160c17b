set corners {SS FF}
source flow/lib.tcl
source flow/kudu_edf/setup.tcl
source flow/hold_trim.tcl

read_db $build/route.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
# The trunk and the tree's upper levels stay on M6 and M7, as the clock stage laid them out.
set_routing_layers -signal M2-M7 -clock M6-M7

# shift-mode hold
# Earlier stages repair in functional mode, where the crossings into the synchronizers have no hold
# check. In shift mode scan_clk clocks both sides of them, so their hold is repaired here on the routed
# database by incremental routing. The functional scenes stay loaded, so that no hold buffer goes on a
# functional path with less than the setup margin: one shift-mode buffer on a merge register's data pin
# cost 33 ps of functional setup when this session saw the shift mode alone.
set_mode func
read_constraints $constraints
set_propagated_clock [all_clocks]
set_mode shift
foreach corner {SS FF} {
    set views [list $ram_lib $port_views/kudu_port_[string tolower $corner].lib]
    define_scene shift_[string tolower $corner] -mode shift -liberty [scene_libraries $corner $views]
}
read_constraints constraints/kudu_edf.shift.sdc
set_propagated_clock [all_clocks]
set_mode func

# Only hold is repaired here, and setup where it falls below the margin. Slew and length repair stay
# off, since their buffers cost up to 140 ps on the egress paths in functional mode.
with_hold_cells {
    repair_routed $platform/rcx_patterns.rules $hold_margin $build/eco_drc.rpt 0 $setup_margin
}
report_checks -path_delay min -group_path_count 5 -scene shift_ff > $build/eco_hold.rpt
check_supplies {VDD VSS}
save_stage $build eco
