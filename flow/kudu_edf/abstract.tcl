set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set corners [list $corner]
source flow/lib.tcl
source flow/kudu_edf/setup.tcl

read_db $build/final.odb

# The view is written from the constraints without their driving cells, as the partition's is.
set channel [open $constraints]
set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*set_driving_cell\s}]
close $channel
set channel [open $build/views.sdc w]
puts $channel [join $lines "\n"]
close $channel
set ::clock_tree_built 1
read_constraints $build/views.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_for_timing $platform/rcx_patterns.rules

# one corner a session, since with several loaded the fast view takes the slow clock-to-output
set view kudu_edf_[string tolower $corner]
write_timing_model -library_name $view $build/$view.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/kudu_edf.lef
}
