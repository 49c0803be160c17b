set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set corners [list $corner]
source flow/lib.tcl
source flow/kudu_edf/setup.tcl

set stage cts
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}
read_db $build/$stage.odb
read_constraints $constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -layer M5
source flow/kudu_edf/trunk_plan.tcl
set block [ord::get_db_block]

# trunk cells and nets
set trunk [dict create]
foreach name [dict keys $trunk_sites] {
    set inst [$block findInst clock_trunk_$name]
    if {$inst eq "NULL"} {
        fail "$stage has no trunk buffer at $name"
    }
    dict set trunk $name $inst
}
set gates [dict remove [regional_gates] mux]

# wires
# A routed trunk net counts its wire, and an unrouted one its bounding box, the least it can take.
set routed 0
foreach inst [dict values $trunk] {
    if {[[output_net $inst] getWire] ne "NULL"} {
        set routed 1
    }
}
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

proc net_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [ord::dbu_to_microns [$wire getLength]]
    }
    set box [$net getTermBBox]
    ord::dbu_to_microns [expr {[$box getDX] + [$box getDY]}]
}

set runs {
    feed {entry repeater} {feed}
    root {root} {root_west root_east}
    branch_west {branch_west} {leg_0 leg_1}
    branch_east {branch_east} {leg_2 leg_3}
}
for {set column 0} {$column < 4} {incr column} {
    lappend runs tap_$column tap_$column [list port_$column port_[expr {$column + 4}] \
        calendar_[expr {2 * $column}] calendar_[expr {2 * $column + 1}]]
}
set lines [list "trunk of $stage at $corner, wires [expr {$routed ? "routed" : "by bounding box"}]" ""]
lappend lines [format "%-14s %10s %10s" "wire (um)" plan $stage]
foreach {name drivers planned} $runs {
    set length [tcl::mathop::+ 0.0 {*}[lmap driver $drivers {net_length [output_net [dict get $trunk $driver]]}]]
    set plan [tcl::mathop::+ 0.0 {*}[lmap run $planned {run_length $run}]]
    lappend lines [format "%-14s %10.1f %10.1f" $name $plan $length]
}

# arrivals
# Each regional gate's clock pin is set against the plan's wire from the entry to it, and each
# partition clock pin against the budget from the port.
set budget 250.0
set pin_spread 30.0
proc arrival_pair {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late] || ![string is double -strict $late]} {
        fail "no arrival of core_clk at [get_full_name $pin]"
    }
    list $early $late
}

lappend lines "" [format "%-22s %10s %10s %10s %10s" "arrival (ps)" "plan um" early late mid]
foreach name [dict keys $trunk] {
    lassign [arrival_pair [get_pins clock_trunk_$name/Y]] early late
    lappend lines [format "%-22s %10s %10.1f %10.1f %10.1f" $name - $early $late [expr {($early + $late) / 2}]]
}
set pins {}
dict for {name inst} [lsort -stride 2 -index 0 $gates] {
    set plan [tcl::mathop::+ 0.0 {*}[lmap run [gate_path $name] {run_length $run}]]
    lassign [arrival_pair [get_pins [$inst getName]/CLK]] early late
    lappend lines [format "%-22s %10.1f %10.1f %10.1f %10.1f" "gate $name" $plan $early $late [expr {($early + $late) / 2}]]
}
set view $port_views/kudu_port_[string tolower $corner].lib
lappend lines "" [format "%-22s %10s %10s %10s %10s %10s" "partition (ps)" early late mid margin registers]
for {set port 0} {$port < 8} {incr port} {
    set pin [get_pins u_port_$port/core_clk]
    lassign [arrival_pair $pin] early late
    set mid [expr {($early + $late) / 2}]
    lappend pins $mid
    set inside [internal_latency $view core_clk [get_property $pin slew_max]]
    lappend lines [format "%-22s %10.1f %10.1f %10.1f %10.1f %10.1f" u_port_$port/core_clk $early $late $mid \
        [expr {$budget - $mid}] [expr {$mid + $inside}]]
}
set low [tcl::mathfunc::min {*}$pins]
set high [tcl::mathfunc::max {*}$pins]
lappend lines "" [format "partition pins: %.1f to %.1f ps, spread %.1f ps of %.1f, latest %.1f ps against a budget of %.1f" \
    $low $high [expr {$high - $low}] $pin_spread $high $budget]

set report $build/trunk_${stage}_[string tolower $corner].rpt
set channel [open $report w]
puts $channel [join $lines "\n"]
puts $channel ""
report_trunk_plan $channel
close $channel
puts [join $lines "\n"]
