# core_clk arrivals by tree and gate kind, for any stage after the clock tree
# Needs trunk_plan.tcl. A top register is reckoned by the tree it hangs on and by the kind of the last
# gate ahead of it. A partition's registers are its clock pin's arrival plus its own tree, from the
# scene's timing view at the pin's slew.

proc gate_kind {inst} {
    set name [$inst getName]
    if {[string match u_slice_*.g_crosspoint* $name]} {
        return crosspoint
    }
    return local
}

# register clock pins below a net, each with the kind of the last gate on its way
proc registers_by_kind {net kind} {
    set found [dict create]
    set queue [list $net $kind]
    while {[llength $queue]} {
        set queue [lassign $queue net kind]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_clock_buffer $inst]} {
                lappend queue [output_net $inst] $kind
            } elseif {[string match ICG* [[$inst getMaster] getName]]} {
                lappend queue [output_net $inst] [gate_kind $inst]
            } elseif {[is_register $inst]} {
                dict lappend found $kind [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $found
}

# mean of early and late arrival; a session with one corner passes no scene
proc core_arrival {pin clock scene} {
    if {$scene eq ""} {
        with_output_to_variable text [list report_arrival -digits 3 $pin]
    } else {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $early]} {
        fail "no arrival of $clock at [get_full_name $pin] $scene"
    }
    expr {($early + $late) / 2}
}

proc arrival_spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    format "%8.1f %8.1f %8.1f %8.1f %6d" $low [mean $values] $high [expr {$high - $low}] [llength $values]
}

proc report_core_clock {file title scenes} {
    global port_views
    set block [ord::get_db_block]
    set gates [regional_gates]
    set roots [dict create]
    for {set column 0} {$column < 4} {incr column} {
        dict set roots free_$column [$block findInst clock_trunk_free_$column]
        set branch [$block findInst clock_gates_$column]
        if {$branch ne "NULL"} {
            dict set roots gates_$column $branch
        }
    }
    for {set slice 0} {$slice < 8} {incr slice} {
        dict set roots calendar_$slice [dict get $gates calendar_$slice]
    }
    set lines [list $title]
    foreach {corner scene} $scenes {
        set view $port_views/kudu_port_$corner.lib
        set slew [expr {$corner eq "ss" ? "slew_max" : "slew_min"}]
        set partition {}
        for {set port 0} {$port < 8} {incr port} {
            set pin [get_pins u_port_$port/core_clk]
            lappend partition [expr {[core_arrival $pin core_clk $scene] + [internal_latency $view core_clk [get_property $pin $slew]]}]
        }
        set reference [mean $partition]
        set all {}
        set rows {}
        set by_kind [dict create]
        set latest {}
        dict for {name root} $roots {
            set base [expr {[string match gates_* $name] ? "crosspoint" : "ungated"}]
            dict for {kind pins} [registers_by_kind [output_net $root] $base] {
                set arrivals {}
                foreach pin $pins {
                    set arrival [core_arrival $pin core_clk $scene]
                    lappend arrivals $arrival
                    lappend latest [list $arrival [get_full_name $pin]]
                }
                lappend rows [format "%-34s %s" "$name $kind" [arrival_spread $arrivals]]
                dict lappend by_kind $kind {*}$arrivals
                lappend all {*}$arrivals
            }
        }
        set rams {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
                lappend rams [core_arrival [get_pins [$inst getName]/clk] core_clk $scene]
            }
        }
        lappend lines "" [format "%-34s %8s %8s %8s %8s %6s" "$corner arrival (ps)" min mean max spread count]
        lappend lines [format "%-34s %s" "partition registers" [arrival_spread $partition]]
        lappend lines [format "%-34s %s" "top registers" [arrival_spread $all]]
        lappend lines [format "%-34s %s" "registers of both levels" [arrival_spread [concat $all $partition]]]
        lappend lines [format "%-34s %s" "SRAM clocks" [arrival_spread $rams]]
        dict for {kind arrivals} $by_kind {
            lappend lines [format "%-34s %s" "top registers $kind" [arrival_spread $arrivals]]
        }
        lappend lines {*}$rows
        lappend lines "" "$corner latest top registers, against the partitions' mean of [format %.1f $reference] ps"
        foreach entry [lrange [lsort -real -decreasing -index 0 $latest] 0 9] {
            lappend lines [format "%8.1f %+8.1f  %s" [lindex $entry 0] [expr {[lindex $entry 0] - $reference}] [lindex $entry 1]]
        }
    }
    set channel [open $file w]
    puts $channel [join $lines "\n"]
    close $channel
}

# shift mode: scan_clk at each partition's two clock pins, with the shift constraints read
proc report_shift_pins {file title scenes} {
    set lines [list $title "" [format "%-10s %-6s %10s %10s %10s" partition scene core_clk pipe_clk difference]]
    foreach {corner scene} $scenes {
        for {set port 0} {$port < 8} {incr port} {
            set core [core_arrival [get_pins u_port_$port/core_clk] scan_clk $scene]
            set pipe [core_arrival [get_pins u_port_$port/pipe_clk] scan_clk $scene]
            lappend lines [format "%-10s %-6s %10.1f %10.1f %10.1f" u_port_$port $corner $core $pipe [expr {$pipe - $core}]]
        }
    }
    set channel [open $file w]
    puts $channel [join $lines "\n"]
    close $channel
}
