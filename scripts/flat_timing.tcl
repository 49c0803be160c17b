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
puts [join $summary "\n"]
if {[lsearch -glob $summary FAIL*] >= 0} {
    exit 1
}
