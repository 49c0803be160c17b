set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set corners [list $corner]
source flow/lib.tcl
source flow/kudu_edf/setup.tcl

set stage final
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/kudu_edf/trunk_plan.tcl
source flow/kudu_edf/clock_report.tcl
extract_for_timing $platform/rcx_patterns.rules

# functional core_clk, then shift mode
set name [string tolower $corner]
report_core_clock $build/clocks_${stage}_$name.rpt "core_clk at $stage, extracted" [list $name ""]
unset_disable_timing -from B1 -to Y [get_cells {u_pipe_mux_*.u_mux}]
read_constraints constraints/kudu_edf.shift.sdc
set_propagated_clock [all_clocks]
report_shift_pins $build/shift_pins_${stage}_$name.rpt "scan_clk at the partition clock pins at $stage, extracted" [list $name ""]
