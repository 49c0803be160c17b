# clock trees
proc build_clock_tree {buffers root max_skew {nets {}} {max_slew {}}} {
    set options {}
    if {[llength $nets]} {
        lappend options -clk_nets $nets
    }
    if {$max_slew ne ""} {
        lappend options -max_slew $max_slew
    }
    clock_tree_synthesis {*}$options -buf_list $buffers -root_buf $root -max_skew $max_skew
}

# extraction and repair on routed wires
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# With limits at 0, slew and capacitance are left alone and only timing is repaired.
proc repair_routed {rules hold_margin drc_report {limits 1} {setup_margin 0}} {
    set margins {}
    if {$setup_margin != 0} {
        lappend margins -setup_margin $setup_margin
    }
    lappend margins -hold_margin $hold_margin
    set options {}
    if {!$limits} {
        lappend options -skip_design
    }
    repair_routed_timing -extract_args [list -ext_model_file $rules] {*}$margins {*}$options \
        -route_args [list -output_drc $drc_report]
}

# wiring check and GDS
proc wiring_faults {} {
    check_wiring
}

proc write_layout {layer_file cells file {empty_cells {}}} {
    set options {}
    if {$empty_cells ne ""} {
        lappend options -allow_empty $empty_cells
    }
    write_gds -tech $layer_file -cells $cells {*}$options $file
}
