source flow/lib.tcl
source flow/kudu_edf/setup.tcl

read_db $build/floorplan.odb
read_constraints $constraints
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

global_placement -timing_driven -routability_driven -density 0.5
stitch_scan_chains SDFH* $scan_chains horizontal

# top chain ports
# Each port of the top's own chains moves along the west edge to the free M4 track nearest to its end of
# the chain. place_pin alone would stack it on a pin that is already there.
set block [ord::get_db_block]
set chain_ports {}
foreach index [concat {*}[dict values $scan_chains]] {
    lappend chain_ports "scan_in\[$index\]" "scan_out\[$index\]"
}
set taken {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $chain_ports} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == 0 && [[$box getTechLayer] getName] eq "M4"} {
                lappend taken [ord::dbu_to_microns [$box yCenter]]
            }
        }
    }
}
set track_offset 0.012
set track_pitch 0.048
foreach port $chain_ports {
    set inst [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    set track [expr {round(([ord::dbu_to_microns [[$inst getBBox] yCenter]] - $track_offset) / $track_pitch)}]
    for {set step 0} {$step < 1000} {incr step} {
        set y [expr {$track_offset + ($track + ($step % 2 ? ($step + 1) / 2 : -$step / 2)) * $track_pitch}]
        set free 1
        foreach other $taken {
            if {abs($other - $y) < 2 * $track_pitch} { set free 0 }
        }
        if {$free} break
    }
    lappend taken $y
    place_pin -pin_name $port -layer M4 -location [list 0 $y] -force_to_die_boundary
}

# scan_en is held by case analysis, which repair passes over, so it is freed for its buffer tree
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

# The filing decision behind the merge register (late, horizon and full checks into the SRAM enable) is
# the longest path of the slice, and placement alone leaves it about 70 ps short with ideal clocks.
repair_timing -setup -setup_margin 10

detailed_placement
check_placement -verbose
check_macros {R0 MX MY}
check_supplies {VDD VSS}
check_constrained $build/place_constraints.rpt

estimate_parasitics -placement
report_clock_slack [concat core_clk cfg_clk [lmap port {0 1 2 3 4 5 6 7} {string cat pipe_clk_ $port}]] $build/place_slack.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build/place_paths.rpt
report_checks -path_delay min -group_path_count 5 > $build/place_hold.rpt
save_stage $build place
write_verilog -remove_cells [list $tap] $build/place.v
