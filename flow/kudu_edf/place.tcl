source flow/lib.tcl
source flow/kudu_edf/setup.tcl

read_db $build/floorplan.odb
read_constraints $constraints
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

global_placement -timing_driven -routability_driven -density 0.5
# The top's chains are shortened within each gate's flops. The partition keeps the nearest-first order,
# whose 7.4 mm of chain has no target, since a new order there moved its clock tree and raised its power.
stitch_scan_chains SDFH* $scan_chains horizontal 1

# top chain ports
# The ports of the core_clk chains keep their order along the west edge, south to north, each scan_out
# just south of its scan_in. The heights of all their chain ends, sorted, give the ports their places in
# that order, each on the first free M4 track at or above its place. The cfg_clk chain's ports go to
# the free tracks nearest to its ends. place_pin alone would stack a port on a pin that is already there.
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

proc end_height {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[string match scan_in* $port] ? [[$iterm getMTerm] getName] eq "SI" : [$iterm isOutputSignal]} {
            return [ord::dbu_to_microns [[$inst getBBox] yCenter]]
        }
    }
    fail "no chain end at $port"
}

proc free_track {y upward} {
    global taken track_offset track_pitch
    set track [expr {($upward ? ceil(($y - $track_offset) / $track_pitch) : round(($y - $track_offset) / $track_pitch))}]
    for {set step 0} {$step < 2000} {incr step} {
        if {$upward} {
            set candidate [expr {$track_offset + ($track + $step) * $track_pitch}]
        } else {
            set candidate [expr {$track_offset + ($track + ($step % 2 ? ($step + 1) / 2 : -$step / 2)) * $track_pitch}]
        }
        set free 1
        foreach other $taken {
            if {abs($other - $candidate) < 2 * $track_pitch} { set free 0 }
        }
        if {$free} {
            lappend taken $candidate
            return $candidate
        }
    }
    fail "no free M4 track on the west edge near $y um"
}

set ordered_ports {}
foreach index [dict get $scan_chains core_clk] {
    lappend ordered_ports "scan_out\[$index\]" "scan_in\[$index\]"
}
set heights [lsort -real [lmap port $ordered_ports {end_height $port}]]
set floor 0.0
foreach port $ordered_ports height $heights {
    set y [free_track [expr {max($height, $floor)}] 1]
    set floor [expr {$y + 2 * $track_pitch}]
    place_pin -pin_name $port -layer M4 -location [list 0 $y] -force_to_die_boundary
}
foreach index [dict get $scan_chains cfg_clk] {
    foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
        place_pin -pin_name $port -layer M4 -location [list 0 [free_track [end_height $port] 0]] -force_to_die_boundary
    }
}

# spare cells, after global placement and the chains, so that neither moves for them
# (doc/specification.rst, "Spare cells")
source flow/spares.tcl
place_spares 21 9 {{dff_core core_clk} {dff_cfg cfg_clk}} $build/spares_place.rpt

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
fix_spares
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
