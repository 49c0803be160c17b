source scripts/timing_setup.tcl

set analysis [input ANALYSIS]
set corner [input CORNER]
set mode [input MODE]
set views [input VIEWS]
set out [input OUT]
set view_corner [string tolower $corner]
set read {}

proc read_view {path} {
    global read
    if {![file readable $path]} {
        fail "no view $path"
    }
    lappend read $path
    return $path
}

# design
# The top is timed once with the partition's timing view and once flat with both levels' netlists and
# parasitics. The partition is timed alone to read its own constraints back.
read_corner_libraries $corner
switch $analysis {
    view {
        read_liberty [read_view $views/$partition/${partition}_$view_corner.lib]
        read_verilog [read_view $views/$top/$top.v]
        set level $top
    }
    flat {
        read_verilog [read_view $views/$top/$top.v]
        read_verilog [read_view $views/$partition/$partition.v]
        set level $top
    }
    alone {
        read_verilog [read_view $views/$partition/$partition.v]
        set level $partition
    }
    default {
        fail "ANALYSIS is view, flat or alone, not $analysis"
    }
}
link_design $level
check_views

# parasitics, read again after the constraints as in the flat targets
proc read_level_parasitics {} {
    global analysis views top partition
    if {$analysis eq "alone"} {
        read_spef $views/$partition/$partition.spef
        return
    }
    read_spef $views/$top/$top.spef
    if {$analysis eq "flat"} {
        foreach copy [partition_copies] {
            read_spef -path $copy $views/$partition/$partition.spef
        }
    }
}
read_view $views/$level/$level.spef
if {$analysis eq "flat"} {
    read_view $views/$partition/$partition.spef
}
read_level_parasitics
check_parasitics
set ::clock_tree_built 1
read_constraints [read_view $views/$level/$level.$mode.sdc]

# The flat exceptions for the crossings inside the partitions are no hand-off view, and come from the
# checkout.
set extra constraints/$top.$mode.flat.sdc
if {$analysis eq "flat" && [file exists $extra]} {
    read_constraints $extra
    lappend read "$extra (checkout)"
}
set_propagated_clock [all_clocks]
read_level_parasitics

# worst slack over every endpoint, and over the top's own registers and output ports
# Both analyses have the top's own endpoints, unlike the partitions' inputs and registers. The output
# budgets follow the register nearest the mean clock arrival, which the partitions' registers move in flat
# timing, so the ports are kept apart from the registers.
set lines [list "analysis $analysis" "level $level" "corner $corner" "mode $mode" "read [join [lsort -unique $read] {, }]"]
lappend lines "all_setup [format %.1f [worst_slack -max]]" "all_hold [format %.1f [worst_slack -min]]"
if {$level eq $top} {
    set registers {}
    foreach pin [all_registers -data_pins] {
        if {![regexp {^([^/]+)/} [get_full_name $pin] -> prefix] || ![string match u_port_* $prefix]} {
            lappend registers $pin
        }
    }
    foreach {set endpoints} [list registers $registers ports [all_outputs]] {
        foreach side {max min} check {setup hold} {
            set worst ""
            foreach endpoint $endpoints {
                set slack [get_property $endpoint slack_$side]
                if {![string is double -strict $slack] || abs($slack) > 1e6} continue
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set where [get_full_name $endpoint]
                }
            }
            if {$worst eq ""} {
                fail "no $check slack at the top's $set"
            }
            lappend lines "${set}_$check [format %.1f $worst] $where"
        }
        lappend lines "${set}_endpoints [llength $endpoints]"
    }
}
set channel [open $out w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
