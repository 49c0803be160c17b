source flow/lib.tcl
source flow/kudu_port/setup.tcl

set stage final
if {[info exists ::env(VIEW_STAGE)]} {
    set stage $::env(VIEW_STAGE)
}
read_db $build/$stage.odb

# The view is written from the constraints without their driving cells. With them, every arc of the
# view would hold the input driver's delay once more, and the top times its own drivers.
set channel [open $constraints]
set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*set_driving_cell\s}]
close $channel
set channel [open $build/views.sdc w]
puts $channel [join $lines "\n"]
close $channel
set ::clock_tree_built [expr {$stage ne "place"}]
read_constraints $build/views.sdc
source $platform/setRC.tcl
if {$stage eq "place"} {
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    extract_for_timing $platform/rcx_patterns.rules
}

# one corner a session, since with several loaded the fast view takes the slow clock-to-output
set view kudu_port_[string tolower $corner]
write_timing_model -library_name $view $build/$view.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/kudu_port.lef
}
