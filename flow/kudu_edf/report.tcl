set corner $::env(CORNER)
set corners [list $corner]
source flow/lib.tcl
source flow/kudu_edf/setup.tcl

# The parasitics go in ahead of the constraints, since each port budget takes as its reference the
# register nearest the mean clock arrival at the moment the constraints are read.
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
set clocks [concat core_clk cfg_clk [lmap port {0 1 2 3 4 5 6 7} {string cat pipe_clk_ $port}]]

# setup at the slow corner, hold at the fast one, limits at both
if {$corner eq "SS"} {
    report_clock_slack $clocks $build/final_slack.rpt
    report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build/final_paths.rpt
    report_clock_skew > $build/final_skew.rpt
} else {
    report_checks -path_delay min -group_path_count 5 > $build/final_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical_[string tolower $corner].rpt
