set top $::env(LEVEL)
set corner $::env(CORNER)
set corners [list $corner]
source flow/lib.tcl
source flow/$top/setup.tcl

foreach file [list $build/final.odb $build/final.spef] {
    if {![file readable $file]} {
        fail "no file $file"
    }
}
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
read_constraints constraints/$top.$::env(MODE).sdc
set_propagated_clock [all_clocks]

# worst slack of each endpoint, in ps, over its clocks and checks
set channel [open $::env(OUT) w]
foreach side {max min} {
    set worst [dict create]
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set pin [get_full_name [$end pin]]
        set slack [expr {[$end slack] * 1e12}]
        if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
            dict set worst $pin [list $slack [$end check_role] [get_full_name [get_property $end startpoint]]]
        }
    }
    if {![dict size $worst]} {
        fail "no $side path in mode $::env(MODE) at $corner"
    }
    dict for {pin entry} $worst {
        lassign $entry slack role start
        puts $channel [join [list $side $role $pin [format %.2f $slack] $start] "\t"]
    }
}
close $channel
