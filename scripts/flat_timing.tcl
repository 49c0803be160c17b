source scripts/timing_setup.tcl

set corner [input CORNER]
set mode [input MODE]
set targets [read_targets [input_file TARGETS]]
set reports [input REPORTS]
file mkdir $reports
read_flat $corner $mode

# worst slack of each path group, setup and hold
# An empty report means that nothing was timed, which stops the script.
set summary {}
foreach side {max min} check {setup hold} {
    set report $reports/flat_${mode}_${corner}_$check.rpt
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end > $report.ends
    report_checks -path_delay $side -group_path_count 3 -fields {slew capacitance fanout} > $report
    set groups [dict create]
    set group ""
    set channel [open $report.ends]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\S+ group (.+)$} $line -> group]} continue
        if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack] && $group ne ""} {
            if {![dict exists $groups $group] || $slack < [dict get $groups $group]} {
                dict set groups $group $slack
            }
        }
    }
    close $channel
    if {![dict size $groups]} {
        fail "no $check path was timed, see $report.ends"
    }
    dict for {group slack} $groups {
        puts [format "%-6s %-14s worst %9.1f ps" $check [string map {" " _} $group] $slack]
    }
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set bar [target slack.${check}_ps]
    set verdict [expr {$worst >= $bar ? "PASS" : "FAIL"}]
    lappend summary [format "%s flat %s %s at %s: worst %.1f ps, total %.1f ps, at least %.1f ps" \
        $verdict $check $mode $corner $worst $total $bar]
}
# core_clk and cfg_clk crossings, each direction apart
# Their slacks bound the offset between the two clock ports that the block tolerates: a later cfg_clk
# takes hold from core to cfg and setup from cfg to core, an earlier one the other two.
if {$mode eq "func"} {
    set crossing {}
    foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
        foreach side {max min} check {setup hold} {
            set path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side]
            if {![llength $path]} {
                fail "no $check path from $launch to $capture was timed"
            }
            set slack [get_property [lindex $path 0] slack]
            dict set crossing $launch,$check $slack
        }
    }
    report_checks -from [get_clocks core_clk] -to [get_clocks cfg_clk] -path_delay min_max > $reports/flat_${mode}_${corner}_core_to_cfg.rpt
    report_checks -from [get_clocks cfg_clk] -to [get_clocks core_clk] -path_delay min_max > $reports/flat_${mode}_${corner}_cfg_to_core.rpt
    dict for {key slack} $crossing {
        puts [format "crossing %-16s worst %9.1f ps" $key $slack]
    }
    set later [expr {min([dict get $crossing core_clk,hold], [dict get $crossing cfg_clk,setup])}]
    set earlier [expr {min([dict get $crossing core_clk,setup], [dict get $crossing cfg_clk,hold])}]
    puts [format "offset at %s: cfg_clk may arrive up to %.1f ps later and %.1f ps earlier than core_clk" $corner $later $earlier]
}
puts [join $summary "\n"]
if {[lsearch -glob $summary FAIL*] >= 0} {
    exit 1
}
