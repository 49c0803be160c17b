# core_clk trunk plan
# Needs the floorplan's die_width, centre_y, band_low, band_high, column_x, port_width and keepout. Sites
# are centres in um. Horizontal runs are on M6 and vertical ones on M7, above the keep-out's M1 to M4.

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

proc report_trunk_plan {} {
    global trunk_sites gate_sites trunk_runs
    foreach {kind sites} [list buffer $trunk_sites gate $gate_sites] {
        dict for {name where} $sites {
            puts [format "trunk: %-6s %-12s %8.3f %8.3f" $kind $name [dict get $where x] [dict get $where y]]
        }
    }
    dict for {name points} $trunk_runs {
        set length 0.0
        foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
            set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        puts [format "trunk: run    %-12s %8.3f um" $name $length]
    }
}

# gates found by query
# The regional gates are the clock gates on the net that the core_clk scan mux drives. A partition gate
# drives the core_clk pin of its partition, a calendar gate the clock of its slice's SRAM. Local gates
# that synthesis put on the same net drive neither.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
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
    foreach iterm [[output_net $mux] getITerms] {
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set kind ""
        foreach load [[output_net $inst] getITerms] {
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
