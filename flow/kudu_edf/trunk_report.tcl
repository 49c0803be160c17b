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
set out $build
if {[info exists ::env(TRUNK_OUT)]} {
    set out $::env(TRUNK_OUT)
}
file mkdir $out
foreach name {TARGETS PIN_PLAN_PS PYTHON PORT_NETLIST GATING_LIBERTY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not given"
    }
}
foreach path [list $::env(TARGETS) $::env(PORT_NETLIST)] {
    if {![file readable $path]} {
        fail "no file $path"
    }
}
set plan_ps $::env(PIN_PLAN_PS)
if {![string is double -strict $plan_ps]} {
    fail "PIN_PLAN_PS is no number: $plan_ps"
}

# targets
# Only quoted strings and numbers are taken, from the section that the name gives.
proc target {name} {
    lassign [split $name .] section key
    set channel [open $::env(TARGETS)]
    set text [read $channel]
    close $channel
    set current ""
    foreach line [split $text "\n"] {
        set line [string trim [regsub {#[^"]*$} $line ""]]
        if {[regexp {^\[(\w+)\]$} $line -> current]} continue
        if {$current eq $section && ([regexp "^$key\\s*=\\s*\"(\[^\"\]*)\"$" $line -> value]
            || [regexp "^$key\\s*=\\s*(-?\[0-9.\]+)$" $line -> value])} {
            return $value
        }
    }
    fail "$::env(TARGETS) has no $name"
}
set window [target clock.pin_window_ps]
set region_window [target clock.region_window_ps]
set judged [expr {$corner eq [target clock.judged_corner]}]

set database $build/$stage.odb
read_db $database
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
    extract_for_timing $platform/rcx_patterns.rules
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
set lines [list "trunk of $stage at $corner, database $database, wires [expr {$routed ? "routed, parasitics extracted from it" : "by bounding box, parasitics estimated"}]" ""]
lappend lines [format "%-14s %10s %10s" "wire (um)" plan $stage]
foreach {name drivers planned} $runs {
    set length [tcl::mathop::+ 0.0 {*}[lmap driver $drivers {net_length [output_net [dict get $trunk $driver]]}]]
    set plan [tcl::mathop::+ 0.0 {*}[lmap run $planned {run_length $run}]]
    lappend lines [format "%-14s %10.1f %10.1f" $name $plan $length]
}

# wire from the entry
# The router writes each piece of wire as a path of its own, so pieces are joined where their points
# meet, whatever the layer, and each pin is joined at the nearest point of the nearest piece. A net
# without wire counts the distance between its pins.
proc wire_pieces {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points [dict create]
    set pieces {}
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH} {
            set last ""
        } elseif {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last [dict get $points [$decoder getJunctionValue]]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            if {$op == $odb::dbWireDecoder_POINT} {
                set point [lrange [$decoder getPoint] 0 1]
            } else {
                set point [lrange [$decoder getPoint_ext] 0 1]
            }
            dict set points [$decoder getJunctionId] $point
            if {$last ne ""} {
                lappend pieces [concat $last $point]
            }
            set last $point
        }
    }
    $decoder -delete
    return $pieces
}

proc on_piece {piece x y} {
    lassign $piece x0 y0 x1 y1
    expr {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)}
}

proc term_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set load_distances [dict create]
proc load_distances {net} {
    global load_distances
    if {[dict exists $load_distances [$net getName]]} {
        return [dict get $load_distances [$net getName]]
    }
    set places [dict create]
    set driver ""
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            fail "[term_name $iterm] has no pin shape"
        }
        dict set places [term_name $iterm] [list $x $y]
        if {[$iterm isOutputSignal]} {
            set driver [term_name $iterm]
        }
    }
    if {$driver eq ""} {
        fail "[$net getName] has no driver"
    }
    set wire [$net getWire]
    set pieces {}
    if {$wire ne "NULL"} {
        set pieces [wire_pieces $wire]
    }
    set distances [dict create]
    if {![llength $pieces]} {
        lassign [dict get $places $driver] dx dy
        dict for {name place} $places {
            lassign $place x y
            dict set distances $name [ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]]
        }
        dict set load_distances [$net getName] $distances
        return $distances
    }

    # nodes: ends of pieces and the points where the pins join
    set nodes [dict create]
    foreach piece $pieces {
        dict set nodes [lrange $piece 0 1] {}
        dict set nodes [lrange $piece 2 3] {}
    }
    set joins [dict create]
    dict for {name place} $places {
        lassign $place x y
        set best ""
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            set px [expr {min(max($x, min($x0, $x1)), max($x0, $x1))}]
            set py [expr {min(max($y, min($y0, $y1)), max($y0, $y1))}]
            set gap [expr {abs($x - $px) + abs($y - $py)}]
            if {$best eq "" || $gap < $best} {
                set best $gap
                set node [list $px $py]
            }
        }
        dict set nodes $node {}
        dict set joins $name $node
    }

    # edges between neighbouring nodes along each piece
    set edges [dict create]
    foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        set along {}
        foreach node [dict keys $nodes] {
            if {[on_piece $piece {*}$node]} {
                lappend along [list [expr {abs([lindex $node 0] - $x0) + abs([lindex $node 1] - $y0)}] $node]
            }
        }
        set along [lsort -integer -index 0 $along]
        foreach first [lrange $along 0 end-1] second [lrange $along 1 end] {
            set length [expr {[lindex $second 0] - [lindex $first 0]}]
            dict lappend edges [lindex $first 1] [list [lindex $second 1] $length]
            dict lappend edges [lindex $second 1] [list [lindex $first 1] $length]
        }
    }

    # shortest wire from the driver
    set reached [dict create [dict get $joins $driver] 0]
    set open [list [dict get $joins $driver]]
    set done [dict create]
    while {[llength $open]} {
        set nearest [lindex $open 0]
        foreach node $open {
            if {[dict get $reached $node] < [dict get $reached $nearest]} {
                set nearest $node
            }
        }
        set open [lsearch -all -inline -exact -not $open $nearest]
        dict set done $nearest 1
        if {![dict exists $edges $nearest]} continue
        foreach edge [dict get $edges $nearest] {
            lassign $edge node length
            if {[dict exists $done $node]} continue
            set total [expr {[dict get $reached $nearest] + $length}]
            if {![dict exists $reached $node]} {
                lappend open $node
                dict set reached $node $total
            } elseif {$total < [dict get $reached $node]} {
                dict set reached $node $total
            }
        }
    }
    dict for {name node} $joins {
        if {![dict exists $reached $node]} {
            fail "the wire of [$net getName] does not reach $name"
        }
        dict set distances $name [ord::dbu_to_microns [dict get $reached $node]]
    }
    dict set load_distances [$net getName] $distances
    return $distances
}

# wire from the entry buffer's output to an input pin, net by net through buffers and gates
proc entry_wire {iterm} {
    set total 0.0
    for {set hops 0} {$hops < 64} {incr hops} {
        if {[[$iterm getInst] getName] eq "clock_trunk_entry"} {
            return $total
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "[term_name $iterm] is unconnected"
        }
        set total [expr {$total + [dict get [load_distances $net] [term_name $iterm]]}]
        set driver [driver $net]
        if {$driver eq ""} {
            fail "[$net getName] has no driver"
        }
        set iterm "NULL"
        foreach pin {A CLK} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL"} break
        }
        if {$iterm eq "NULL"} {
            fail "[$driver getName] on the clock has no input A or CLK"
        }
    }
    fail "no way back to the trunk entry within 64 cells"
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# planned wire from the entry
# Trunk buffers lie on the runs, and each free buffer a site away from its tap.
proc along_run {run x y} {
    global trunk_runs
    set points [dict get $trunk_runs $run]
    set length 0.0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        if {abs(abs($x - $x0) + abs($x1 - $x) - abs($x1 - $x0)) < 1e-6 && abs(abs($y - $y0) + abs($y1 - $y) - abs($y1 - $y0)) < 1e-6} {
            return [expr {$length + abs($x - $x0) + abs($y - $y0)}]
        }
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    fail "$x $y is not on the planned run $run"
}

proc planned_wire {name} {
    global trunk_sites
    lassign [point $trunk_sites $name] x y
    switch -regexp -matchvar match -- $name {
        {^(entry|repeater|root)$} {
            return [along_run feed $x $y]
        }
        {^branch_(west|east)$} {
            return [expr {[run_length feed] + [run_length root_[lindex $match 1]]}]
        }
        {^tap_([0-3])$} {
            set column [lindex $match 1]
            return [expr {[run_length feed] + [run_length root_[expr {$column < 2 ? "west" : "east"}]] + [run_length leg_$column]}]
        }
        {^free_([0-3])$} {
            lassign [point $trunk_sites tap_[lindex $match 1]] tx ty
            return [expr {[planned_wire tap_[lindex $match 1]] + abs($x - $tx) + abs($y - $ty)}]
        }
    }
    fail "no plan for $name"
}

# arrivals
proc arrival_pair {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late] || ![string is double -strict $late]} {
        fail "no arrival of core_clk at [get_full_name $pin]"
    }
    list $early $late
}

proc figures {iterm} {
    lassign [arrival_pair [get_pins [term_name $iterm]]] early late
    list [entry_wire $iterm] $early $late [expr {($early + $late) / 2}]
}

proc buffer_figures {inst} {
    set wire [entry_wire [$inst findITerm A]]
    lassign [arrival_pair [get_pins [$inst getName]/Y]] early late
    list $wire $early $late [expr {($early + $late) / 2}]
}

proc row {name plan figures} {
    lassign $figures wire early late mid
    set plan [expr {$plan eq "-" ? "-" : [format %.1f $plan]}]
    format "%-24s %9s %9.1f %9.1f %9.1f %9.1f" $name $plan $wire $early $late $mid
}

proc header {kind} {
    format "%-24s %9s %9s %9s %9s %9s" $kind "plan um" "wire um" early late mid
}

# trunk buffers and column taps, at their output
# Beside each tap stand the buffers of the column's crosspoint gates and of its two pipe clock muxes,
# fed from the branch ahead of the tap.
lappend lines "" "arrival (ps) from the core_clk port, wire from the trunk entry, buffers at their output" ""
lappend lines [header "trunk buffers"]
foreach name {entry repeater root branch_west branch_east free_0 free_1 free_2 free_3} {
    lappend lines [row $name [planned_wire $name] [buffer_figures [dict get $trunk $name]]]
}
lappend lines "" [header "column taps"]
for {set column 0} {$column < 4} {incr column} {
    lappend lines [row tap_$column [planned_wire tap_$column] [buffer_figures [dict get $trunk tap_$column]]]
    foreach branch [list gates_$column pipe_$column pipe_[expr {$column + 4}]] {
        set inst [$block findInst clock_$branch]
        if {$inst eq "NULL"} {
            lappend lines [format "%-24s %s" $branch "not built, no load nearest to tap_$column"]
            continue
        }
        lappend lines [row $branch - [buffer_figures $inst]]
    }
}

# regional gates, at their clock pin
lappend lines "" [header "regional gates"]
dict for {name inst} [lsort -stride 2 -index 0 $gates] {
    set plan [tcl::mathop::+ 0.0 {*}[lmap run [gate_path $name] {run_length $run}]]
    lappend lines [row "gate $name" $plan [figures [$inst findITerm CLK]]]
}

# local gates
# Crosspoint gates are found by name. An egress gate is a clock gate whose registers drive an egr_*
# port, through buffers of the output path and of the gate's own tree.
proc through_buffers {net} {
    for {set hops 0} {$hops < 64} {incr hops} {
        set inst [driver $net]
        if {$inst eq "" || ![is_clock_buffer $inst]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    fail "more than 64 buffers ahead of [$net getName]"
}

set crosspoints [dict create]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^u_slice_([0-7])\.g_crosspoint} [$inst getName] -> slice]} {
        dict lappend crosspoints $slice $inst
    }
}
set egress [dict create]
set ungated_ports 0
foreach bterm [$block getBTerms] {
    if {![regexp {^egr_(valid|desc)_([0-7])} [$bterm getName] -> kind port]} continue
    set register [through_buffers [$bterm getNet]]
    if {$register eq "" || [$register findITerm CLK] eq "NULL"} {
        fail "[$bterm getName] is not driven by a register"
    }
    set gate [through_buffers [[$register findITerm CLK] getNet]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        incr ungated_ports
        continue
    }
    if {![dict exists $egress $port] || $gate ni [dict get $egress $port]} {
        dict lappend egress $port $gate
    }
}
if {![dict size $crosspoints] || ![dict size $egress]} {
    fail "found [dict size $crosspoints] slices with crosspoint gates and [dict size $egress] egress ports with gates"
}

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $low [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}] $high
}

set every {}
proc group_rows {kind label groups} {
    global every
    set rows [list [format "%-24s %5s %26s %26s %8s" $label gates "wire um min mean max" "mid ps min mean max" spread]]
    set wires {}
    set mids {}
    foreach {name insts} $groups {
        set group_wires {}
        set group_mids {}
        foreach inst $insts {
            lassign [figures [$inst findITerm CLK]] wire early late mid
            lappend group_wires $wire
            lappend group_mids $mid
            lappend every [format "%-10s %9.1f %9.1f %9.1f %9.1f  %s" $kind $wire $early $late $mid [$inst getName]]
        }
        lassign [spread $group_wires] low mean high
        lassign [spread $group_mids] mid_low mid_mean mid_high
        lappend rows [format "%-24s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $name [llength $insts] \
            $low $mean $high $mid_low $mid_mean $mid_high [expr {$mid_high - $mid_low}]]
        lappend wires {*}$group_wires
        lappend mids {*}$group_mids
    }
    lassign [spread $wires] low mean high
    lassign [spread $mids] mid_low mid_mean mid_high
    lappend rows [format "%-24s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" all [llength $mids] \
        $low $mean $high $mid_low $mid_mean $mid_high [expr {$mid_high - $mid_low}]]
    return $rows
}

set groups {}
foreach slice [lsort -integer [dict keys $crosspoints]] {
    lappend groups "u_slice_$slice" [dict get $crosspoints $slice]
}
lappend lines "" {*}[group_rows crosspoint "crosspoint gates" $groups]
set groups {}
foreach port [lsort -integer [dict keys $egress]] {
    lappend groups "egr_*_$port" [dict get $egress $port]
}
lappend lines "" {*}[group_rows egress "egress gates" $groups]
lappend lines "egress ports on registers without a gate: $ungated_ports"

# partition clock pins
# A pin's registers column adds the partition's own tree from its timing view.
set view $port_views/kudu_port_[string tolower $corner].lib
lappend lines "" [format "%-24s %9s %9s %9s %9s %9s %9s %9s" "partition clock pins" "plan ps" "wire um" early late mid "from plan" registers]
set pins {}
set partition_registers {}
for {set port 0} {$port < 8} {incr port} {
    set iterm [[$block findInst u_port_$port] findITerm core_clk]
    lassign [figures $iterm] wire early late mid
    lappend pins $mid
    set inside [internal_latency $view core_clk [get_property [get_pins u_port_$port/core_clk] slew_max]]
    lappend lines [format "%-24s %9.1f %9.1f %9.1f %9.1f %9.1f %+9.1f %9.1f" u_port_$port/core_clk $plan_ps $wire \
        $early $late $mid [expr {$mid - $plan_ps}] [expr {$mid + $inside}]]
    lappend partition_registers [expr {$mid + $inside}]
}

# regions of the top's own trees
# Each region's target is the mean arrival of the partitions' registers above. The root is the
# region's calendar gate, its column's crosspoint gate buffer or its column's free buffer, timed at its
# clock pin, and the leaves are every register below it, through buffers and local gates.
set region_target [expr {[tcl::mathop::+ 0.0 {*}$partition_registers] / 8}]
set regions {}
for {set slice 0} {$slice < 8} {incr slice} {
    lappend regions calendar_$slice [[dict get $gates calendar_$slice] findITerm CLK]
}
foreach kind {gates free} {
    for {set column 0} {$column < 4} {incr column} {
        set inst [$block findInst [expr {$kind eq "free" ? "clock_trunk_free_$column" : "clock_gates_$column"}]]
        if {$inst eq "NULL"} {
            fail "no root of region ${kind}_$column"
        }
        lappend regions ${kind}_$column [$inst findITerm A]
    }
}
proc leaf_figures {net} {
    set mids [lsort -real [lmap pin [registers_below $net] {
        lassign [arrival_pair $pin] early late
        expr {($early + $late) / 2}
    }]]
    if {![llength $mids]} {
        fail "no registers below [$net getName]"
    }
    set count [llength $mids]
    set middle [expr {$count / 2}]
    set median [expr {$count % 2 ? [lindex $mids $middle] : ([lindex $mids [expr {$middle - 1}]] + [lindex $mids $middle]) / 2}]
    list $count [lindex $mids 0] $median [lindex $mids end]
}
lappend lines "" [format "regions against the partitions' registers at %.1f ps (target)" $region_target]
lappend lines [format "%-14s %9s %9s %9s %9s %9s %9s %9s" region registers root min median max "median-t" "max-t"]
set region_offsets {}
foreach {name iterm} $regions {
    lassign [arrival_pair [get_pins [term_name $iterm]]] early late
    lassign [leaf_figures [output_net [$iterm getInst]]] count low median high
    lappend lines [format "%-14s %9d %9.1f %9.1f %9.1f %9.1f %+9.1f %+9.1f" $name $count [expr {($early + $late) / 2}] \
        $low $median $high [expr {$median - $region_target}] [expr {$high - $region_target}]]
    lappend region_offsets $name [expr {$median - $region_target}]
}

# verdicts
set misses 0
proc verdict {text value limit} {
    global judged corner misses
    if {!$judged} {
        set word REPORTED
    } elseif {$value <= $limit} {
        set word PASS
    } else {
        set word FAIL
        incr misses
    }
    format "%s %s %.1f ps, at most %.1f ps (%s)" $word $text $value $limit $corner
}
set low [tcl::mathfunc::min {*}$pins]
set high [tcl::mathfunc::max {*}$pins]
set farthest [tcl::mathfunc::max {*}[lmap pin $pins {expr {abs($pin - $plan_ps)}}]]
lappend lines "" [format "partition pins: %.1f to %.1f ps against the plan's %.1f ps" $low $high $plan_ps]
lappend lines [verdict "partition clock pins, farthest pin from the plan" $farthest $window]
lappend lines [verdict "partition clock pins, spread between pins" [expr {$high - $low}] $window]
set farthest_region ""
dict for {name offset} $region_offsets {
    if {$farthest_region eq "" || abs($offset) > abs([dict get $region_offsets $farthest_region])} {
        set farthest_region $name
    }
}
lappend lines [verdict "top regions, farthest median from the target ($farthest_region)" \
    [expr {abs([dict get $region_offsets $farthest_region])}] $region_window]

# gating share
# The share is counted over both levels by the project's netlist check, on a netlist written here from
# the database above and the partition's routed netlist.
set netlist $out/trunk_${stage}_[string tolower $corner].v
write_verilog -remove_cells [list $tap] $netlist
set ::env(PYTHONDONTWRITEBYTECODE) 1
set status [catch {exec {*}$::env(PYTHON) scripts/gating.py --top $netlist --block $::env(PORT_NETLIST) \
    --liberty {*}$::env(GATING_LIBERTY) --targets $::env(TARGETS) 2>@1} gating]
set gating [lsearch -all -inline -not -exact [split $gating "\n"] "child process exited abnormally"]
set gating_verdict [lsearch -inline -regexp $gating {^(PASS|FAIL) gating:}]
if {$gating_verdict eq ""} {
    fail "the gating check gave no verdict: [join $gating { | }]"
}
if {[string match FAIL* $gating_verdict]} {
    incr misses
}
lappend lines "" "gating on $netlist, written from $database, and $::env(PORT_NETLIST)" {*}$gating

set report $out/trunk_${stage}_[string tolower $corner].rpt
set channel [open $report w]
puts $channel [join $lines "\n"]
puts $channel ""
report_trunk_plan $channel
close $channel
set channel [open $out/trunk_${stage}_[string tolower $corner]_gates.txt w]
puts $channel [format "%-10s %9s %9s %9s %9s  %s" kind "wire um" early late mid gate]
puts $channel [join $every "\n"]
close $channel
puts [join $lines "\n"]
if {$misses} {
    exit 1
}
