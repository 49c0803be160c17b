source scripts/timing_setup.tcl

set corner [input CORNER]
set targets [read_targets [input_file TARGETS]]
set reports [input REPORTS]
file mkdir $reports
read_flat $corner func
set copies [partition_copies]

# late arrival of every register of a clock, by level
# Insertion is the latest late arrival, and skew the spread of late arrivals, both with the SDC's derates.
proc measure {clock channel} {
    global copies
    set levels [dict create]
    foreach pin [register_clock_pins $clock] {
        set name [get_full_name $pin]
        set level top
        if {[regexp {^([^/]+)/} $name -> prefix] && $prefix in $copies} {
            set level $prefix
        }
        lassign [clock_arrival $pin] early late
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
            fail "$clock reaches $name with no arrival"
        }
        puts $channel [format "%-10s %-12s %9.1f %9.1f  %s" $clock $level $early $late $name]
        dict lappend levels $level $late
    }
    if {![dict size $levels]} {
        fail "$clock reaches no register"
    }
    return $levels
}

proc spread {times} {
    list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc row {name clock times} {
    lassign [spread $times] count low high
    puts [format "%-12s %-10s %8d %9.1f %9.1f %9.1f" $name $clock $count $low $high [expr {$high - $low}]]
}

set judged [expr {$corner eq [target clock.judged_corner]}]
set misses 0
proc judge {what value limit} {
    global corner judged misses
    if {!$judged} {
        set verdict REPORTED
    } elseif {$value <= $limit} {
        set verdict PASS
    } else {
        set verdict FAIL
        incr misses
    }
    puts [format "%s %s %.1f ps, at most %.1f ps (%s)" $verdict $what $value $limit $corner]
}

set channel [open $reports/clock_arrivals_$corner.txt w]
puts [format "%-12s %-10s %8s %9s %9s %9s" level clock registers earliest latest spread]

set levels [measure core_clk $channel]
set all {}
dict for {level times} $levels {
    row $level core_clk $times
    lappend all {*}$times
}
row both core_clk $all
lassign [spread $all] count low high
set core_insertion $high
set core_skew [expr {$high - $low}]

# Each pipe clock must reach the registers of its own partition copy and nothing else, through its own
# scan mux.
set pipe_results {}
foreach copy $copies {
    if {![regexp {_([0-9]+)$} $copy -> port]} {
        fail "partition copy $copy has no port number"
    }
    set clock pipe_clk_$port
    if {![llength [get_clocks -quiet $clock]]} {
        fail "$copy has no $clock"
    }
    set levels [measure $clock $channel]
    if {[dict keys $levels] ne [list $copy]} {
        fail "$clock reaches registers of [dict keys $levels], not of $copy alone"
    }
    foreach pin [list u_pipe_mux_$port.u_mux/Y $copy/pipe_clk] {
        set carried [lsort [lmap each [get_property [get_pins $pin] clocks] {get_name $each}]]
        if {$carried ne [list $clock]} {
            fail "$pin carries [expr {[llength $carried] ? $carried : "no clock"}], not $clock alone"
        }
    }
    lassign [clock_arrival [get_pins u_pipe_mux_$port.u_mux/Y]] early late
    puts [format "%-12s %-10s %8s %9.1f %9.1f %9s  %s" top $clock - $early $late - u_pipe_mux_$port.u_mux/Y]
    set times [dict get $levels $copy]
    row $copy $clock $times
    lassign [spread $times] count low high
    lappend pipe_results $clock $copy $high [expr {$high - $low}]
}
if {[llength [get_clocks pipe_clk_*]] != [llength $copies]} {
    fail "[llength $copies] partitions but [llength [get_clocks pipe_clk_*]] pipe clocks"
}
close $channel

judge "core_clk insertion" $core_insertion [target clock.core_insertion_ps]
judge "core_clk skew" $core_skew [target clock.core_skew_ps]
foreach {clock copy insertion skew} $pipe_results {
    set insertion_limit [target clock.pipe_insertion_ps]
    set skew_limit [target clock.pipe_skew_ps]
    if {!$judged} {
        set verdict REPORTED
    } elseif {$insertion <= $insertion_limit && $skew <= $skew_limit} {
        set verdict PASS
    } else {
        set verdict FAIL
        incr misses
    }
    puts [format "%s %s to %s insertion %.1f ps, at most %.1f ps, skew %.1f ps, at most %.1f ps (%s)" \
        $verdict $clock $copy $insertion $insertion_limit $skew $skew_limit $corner]
}
if {$misses} {
    exit 1
}
