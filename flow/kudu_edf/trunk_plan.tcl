# core_clk trunk plan
# Needs the floorplan's die_width, centre_y, band_low, band_high, column_x, port_width and keepout. Sites
# are centres in um. Horizontal runs are on M6 and vertical ones on M7, above the keep-out's M1 to M4.

# floorplan read back
# Later stages take the plan's inputs from the database. The keep-out is the one obstruction on M1.
if {![info exists column_x]} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set die_width [ord::dbu_to_microns [$die getDX]]
    set centre_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
    set column_x {}
    for {set column 0} {$column < 4} {incr column} {
        lappend column_x [ord::dbu_to_microns [[[$block findInst u_port_$column] getBBox] xMin]]
    }
    set port_width [ord::dbu_to_microns [[[$block findInst u_port_0] getBBox] getDX]]
    set band_high [ord::dbu_to_microns [[[$block findInst u_port_0] getBBox] yMin]]
    set band_low [ord::dbu_to_microns [[[$block findInst u_port_4] getBBox] yMax]]
    set keepouts {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M1"} {
            lappend keepouts [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
        }
    }
    if {[llength $keepouts] != 1} {
        fail "found [llength $keepouts] keep-outs on M1, not one"
    }
    set keepout [lindex $keepouts 0]
    set keepout_x [expr {([lindex $keepout 0] + [lindex $keepout 2]) / 2}]
}

proc site {x y} {
    dict create x $x y $y
}

proc overlaps_keepout {x y half_width half_height} {
    global keepout
    lassign $keepout x0 y0 x1 y1
    expr {$x + $half_width > $x0 && $x - $half_width < $x1 && $y + $half_height > $y0 && $y - $half_height < $y1}
}

# Moves a site along x until its box and a clearance are clear of the keep-out, to the given side (-1 west,
# 1 east) or else away from its middle.
proc clear_of_keepout {x y half_width half_height {side 0}} {
    global keepout keepout_x
    set clearance 1.08
    if {![overlaps_keepout $x $y [expr {$half_width + $clearance}] [expr {$half_height + $clearance}]]} {
        return $x
    }
    lassign $keepout x0 y0 x1 y1
    if {$side < 0 || ($side == 0 && $x < $keepout_x)} {
        return [expr {$x0 - $clearance - $half_width}]
    }
    return [expr {$x1 + $clearance + $half_width}]
}

set buffer_half_width 0.81
set buffer_half_height 0.27
set feed_y [expr {$centre_y + 0.64}]

# entry, root and branches
# The feed from the west edge runs one M6 track pair above the middle line, the root and its branches on it.
set trunk_sites [dict create]
dict set trunk_sites entry [site 4.32 $centre_y]
dict set trunk_sites repeater [site [expr {$die_width / 4}] $feed_y]
dict set trunk_sites root [site [expr {$die_width / 2}] $centre_y]

# column taps
# A tap that would meet the keep-out moves off it along the middle line, and its leg from the branch gets
# a detour of the same length, so the four legs stay equal.
set nominal_taps {}
set taps {}
for {set column 0} {$column < 4} {incr column} {
    set x [expr {[lindex $column_x $column] + $port_width / 2}]
    lappend nominal_taps $x
    lappend taps [clear_of_keepout $x $centre_y $buffer_half_width $buffer_half_height]
}
foreach side {west east} first {0 2} {
    set branch_x [expr {([lindex $nominal_taps $first] + [lindex $nominal_taps [expr {$first + 1}]]) / 2}]
    dict set trunk_sites branch_$side [site $branch_x $centre_y]
}
for {set column 0} {$column < 4} {incr column} {
    set x [lindex $taps $column]
    dict set trunk_sites tap_$column [site $x $centre_y]
    dict set trunk_sites free_$column [site $x [expr {$centre_y - 1.08}]]
    dict set tap_detour $column [expr {abs([lindex $nominal_taps $column] - $x)}]
}

# regional gates
# Each partition gate sits in the band right below or above its partition's core_clk pin, with room for
# its enable register. Calendar gates sit on the middle line between the column tap and their SRAM.
set gate_inset 1.35
set calendar_offset 8.1
set gate_sites [dict create]
set block [ord::get_db_block]
for {set port 0} {$port < 8} {incr port} {
    set pin [[$block findInst u_port_$port] findITerm core_clk]
    set pin_x [ord::dbu_to_microns [[$pin getBBox] xCenter]]
    set y [expr {$port < 4 ? $band_high - $gate_inset : $band_low + $gate_inset}]
    dict set gate_sites port_$port [site $pin_x $y]
}
for {set slice 0} {$slice < 8} {incr slice} {
    set column [expr {$slice / 2}]
    set direction [expr {$slice % 2 ? 1 : -1}]
    set x [expr {[lindex $nominal_taps $column] + $direction * $calendar_offset}]
    set x [clear_of_keepout $x $centre_y $buffer_half_width $buffer_half_height $direction]
    dict set gate_sites calendar_$slice [site $x [expr {$centre_y + 0.54}]]
}

# wires
# Each run is a polyline of x y points.
set trunk_runs [dict create]
proc point {sites name} {
    list [dict get $sites $name x] [dict get $sites $name y]
}
dict set trunk_runs feed [list {*}[point $trunk_sites entry] [dict get $trunk_sites entry x] $feed_y \
    {*}[point $trunk_sites repeater] [dict get $trunk_sites root x] $feed_y {*}[point $trunk_sites root]]
foreach side {west east} {
    dict set trunk_runs root_$side [list {*}[point $trunk_sites root] {*}[point $trunk_sites branch_$side]]
}
for {set column 0} {$column < 4} {incr column} {
    set branch [expr {$column < 2 ? "branch_west" : "branch_east"}]
    lassign [point $trunk_sites $branch] bx by
    set tx [dict get $trunk_sites tap_$column x]
    set detour [dict get $tap_detour $column]
    if {$detour > 0} {
        set middle [expr {($bx + $tx) / 2}]
        set up [expr {$by + $detour / 2}]
        dict set trunk_runs leg_$column [list $bx $by $middle $by $middle $up $tx $up $tx $by]
    } else {
        dict set trunk_runs leg_$column [list $bx $by $tx $by]
    }
    foreach port [list $column [expr {$column + 4}]] {
        lassign [point $gate_sites port_$port] gx gy
        dict set trunk_runs port_$port [list $tx $by $tx $gy $gx $gy]
    }
    foreach slice [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
        dict set trunk_runs calendar_$slice [list $tx $by {*}[point $gate_sites calendar_$slice]]
    }
}

proc run_length {name} {
    global trunk_runs
    set points [dict get $trunk_runs $name]
    set length 0.0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# runs from the entry to a regional gate
proc gate_path {gate} {
    regexp {_([0-7])$} $gate -> index
    set column [expr {[string match port_* $gate] ? $index % 4 : $index / 2}]
    list feed root_[expr {$column < 2 ? "west" : "east"}] leg_$column $gate
}

proc report_trunk_plan {{channel stdout}} {
    global trunk_sites gate_sites trunk_runs
    foreach {kind sites} [list buffer $trunk_sites gate $gate_sites] {
        dict for {name where} $sites {
            puts $channel [format "trunk: %-6s %-12s %8.3f %8.3f" $kind $name [dict get $where x] [dict get $where y]]
        }
    }
    dict for {name points} $trunk_runs {
        puts $channel [format "trunk: run    %-12s %8.3f um" $name [run_length $name]]
    }
}

# gates found by query
# The regional gates are the clock gates that the core_clk scan mux reaches, directly or through the
# trunk's buffers. A partition gate drives the core_clk pin of its partition, a calendar gate the clock
# of its slice's SRAM, both maybe through buffers of a tree. Local gates that synthesis put on the same
# net drive neither.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc is_clock_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# input pins that a net reaches through buffers and inverters
proc clock_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_clock_buffer $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL"} { lappend nets $next }
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

proc regional_gates {} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
        lappend loads [$iterm getInst]
    }
    if {[llength $loads] != 1} {
        fail "core_clk should reach only its scan mux, not [llength $loads] cells"
    }
    set mux [lindex $loads 0]
    set gates [dict create]
    foreach iterm [clock_loads [output_net $mux]] {
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set kind ""
        foreach load [clock_loads [output_net $inst]] {
            set name [[$load getInst] getName]
            if {[regexp {^u_port_([0-7])$} $name -> port] && [[$load getMTerm] getName] eq "core_clk"} {
                set kind port_$port
            } elseif {[regexp {^u_slice_([0-7])\.} $name -> slice] && [[[$load getInst] getMaster] getName] eq "fakeram_256x64"} {
                set kind calendar_$slice
            }
        }
        if {$kind ne ""} {
            if {[dict exists $gates $kind]} {
                fail "two gates for $kind"
            }
            dict set gates $kind $inst
        }
    }
    if {[dict size $gates] != 16} {
        fail "found [dict size $gates] of the 16 regional gates"
    }
    dict set gates mux $mux
    return $gates
}

# Puts a cell on the row under a point, centred on it, and fixes it there.
proc place_at_site {inst x y} {
    set block [ord::get_db_block]
    set px [ord::microns_to_dbu $x]
    set py [ord::microns_to_dbu $y]
    set width [[$inst getMaster] getWidth]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$py < [$box yMin] || $py >= [$box yMax] || $px < [$box xMin] || $px >= [$box xMax]} continue
        set step [[$row getSite] getWidth]
        set left [expr {[$box xMin] + (($px - $width / 2 - [$box xMin]) / $step) * $step}]
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        return
    }
    fail "no row under [$inst getName] at $x $y"
}

# reservations
# Trunk buffers don't exist before the clock stage, so their sites are kept free by placement blockages.
# The gates and the scan mux exist, and are fixed at their sites. The runs are kept free by obstructions
# on M6 and M7 until the trunk is routed.
proc reserve_trunk {} {
    global trunk_sites gate_sites trunk_runs buffer_half_width buffer_half_height
    dict for {name where} $trunk_sites {
        set x [dict get $where x]
        set y [dict get $where y]
        create_blockage -region [list [expr {$x - 2 * $buffer_half_width}] [expr {$y - 2 * $buffer_half_height}] \
            [expr {$x + 2 * $buffer_half_width}] [expr {$y + 2 * $buffer_half_height}]]
    }
    set gates [regional_gates]
    dict for {name inst} $gates {
        if {$name eq "mux"} continue
        place_at_site $inst [dict get $gate_sites $name x] [dict get $gate_sites $name y]
    }
    set mux [dict get $gates mux]
    place_at_site $mux 1.08 [dict get $trunk_sites entry y]
    set half 0.32
    dict for {name points} $trunk_runs {
        foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
            if {$x0 == $x1 && $y0 == $y1} continue
            set layer [expr {$y0 == $y1 ? "M6" : "M7"}]
            create_obstruction -layer $layer -region [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
        }
    }
    report_trunk_plan
}

# arrivals
# Midway between early and late at a scene, as the port budgets take them.
proc clock_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $early]} {
        fail "no arrival of $clock at [get_full_name $pin] in $scene"
    }
    expr {($early + $late) / 2}
}

proc is_register {inst} {
    regexp {^S?DFF|^SDF} [[$inst getMaster] getName]
}

# register clock pins that a net reaches through buffers and gates
proc registers_below {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_clock_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} {
                lappend nets [output_net $inst]
            } elseif {[is_register $inst]} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

# A partition's own tree, from its timing view: the mean of the early and late clock tree paths of a
# rising edge at the given slew.
proc internal_latency {view pin slew} {
    set channel [open $view]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        fail "$view has no pin $pin"
    }
    set body [string range $text $start [string first "pin(" $text [expr {$start + 4}]]]
    set total 0.0
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
        if {![regexp $pattern $body -> template values]} {
            fail "$view gives $pin no ${kind}_clock_tree_path"
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}]
        if {![regexp $pattern $text -> index]} {
            fail "$view has no template $template"
        }
        set slews [split $index ,]
        set delays [split $values ,]
        set last [expr {[llength $slews] - 1}]
        set at 0
        while {$at < $last - 1 && $slew > [lindex $slews [expr {$at + 1}]]} {
            incr at
        }
        lassign [lrange $slews $at [expr {$at + 1}]] s0 s1
        lassign [lrange $delays $at [expr {$at + 1}]] d0 d1
        set total [expr {$total + $d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
    }
    expr {$total / 2}
}

proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# No cell may stand in the keep-out.
proc check_keepout {} {
    global keepout
    lassign [lmap value $keepout {ord::microns_to_dbu $value}] x0 y0 x1 y1
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            fail "[$inst getName] stands in the process monitor keep-out"
        }
    }
}
