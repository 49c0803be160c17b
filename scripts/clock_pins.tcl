source scripts/timing_setup.tcl

set corner [input CORNER]
set targets [read_targets [input_file TARGETS]]
set plan [input PIN_PLAN_PS]
set plan_source [input PIN_PLAN_SOURCE]
if {![string is double -strict $plan]} {
    fail "PIN_PLAN_PS is no number: $plan"
}

# the top alone, with the partitions as their timing view
# The clock pins are real pins only here. In the flat design they are hierarchical, and their arrival
# is that of the driving gate, without the wire to the pin.
read_corner_libraries $corner
read_liberty [input_file PORT_VIEW]
read_verilog [input_file TOP_NETLIST]
link_design $top
check_views
set top_spef [input_file TOP_SPEF]
read_spef $top_spef
check_parasitics
set ::clock_tree_built 1
read_constraints constraints/$top.func.sdc
set_propagated_clock [all_clocks]
read_spef $top_spef

# Arrival at a pin is taken midway between early and late, which takes the derates off, so that it
# compares with the plan.
puts "plan: $plan ps from the core_clk port to a partition clock pin ($plan_source)"
set arrivals {}
foreach copy [partition_copies] {
    set pin [get_pins $copy/core_clk]
    lassign [clock_arrival $pin] early late
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        fail "core_clk reaches $copy/core_clk with no arrival"
    }
    set arrival [expr {($early + $late) / 2}]
    dict set arrivals $copy $arrival
    puts [format "%-10s early %7.1f  late %7.1f  arrival %7.1f  from plan %+6.1f ps" $copy $early $late $arrival [expr {$arrival - $plan}]]
}

set window [target clock.pin_window_ps]
set judged [expr {$corner eq [target clock.judged_corner]}]
set times [dict values $arrivals]
set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
set farthest [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $plan)}}]]
set misses 0
foreach {what value} [list "farthest pin from the plan" $farthest "spread between pins" $spread] {
    if {!$judged} {
        set verdict REPORTED
    } elseif {$value <= $window} {
        set verdict PASS
    } else {
        set verdict FAIL
        incr misses
    }
    puts [format "%s partition clock pins, %s %.1f ps, at most %.1f ps (%s)" $verdict $what $value $window $corner]
}
if {$misses} {
    exit 1
}
