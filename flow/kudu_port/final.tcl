set corners {SS FF}
source flow/lib.tcl
source flow/kudu_port/setup.tcl

read_db $build/trim.odb
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# fill
# Decaps go first, into the larger gaps, and plain fillers close the rest. Each gap takes the flavour of
# its neighbours' implant.
set fill_cells {}
foreach vt {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}

# wiring and rules
set opens [check_wiring]
if {$opens} {
    fail "$opens wiring faults"
}
drt::check_drc -output_file $build/final_drc.rpt

# The database, DEF and GDS are written ahead of extraction, which drops the router's patches.
save_stage $build final
write_verilog -remove_cells [list $tap] $build/final.v

# layout of the block with its cells
set gds_files [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds]
write_gds -tech $platform/KLayout/asap7.lyt -cells $gds_files $build/final.gds

# timing on extracted wires, each corner
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
report_clock_slack {core_clk pipe_clk} $build/final_slack.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -corner ff > $build/final_hold.rpt
report_clock_skew > $build/final_skew.rpt
report_clock_latency > $build/final_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.rpt

