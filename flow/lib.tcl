# the layout tool's own commands and options
source tools/layout_hooks.tcl

proc fail {message} {
    puts "FLOW-FAIL: $message"
    exit 1
}

# constraints that name nothing
# Each pattern of a query in the SDC must find objects, so a renamed port or register stops the stage
# instead of quietly dropping its constraint.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ::strict_$query
        proc $query {args} [string map [list QUERY $query] {
            set flags {}
            set patterns {}
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word in {-filter -of_objects}} {
                    lappend flags $word [lindex $args [incr index]]
                } elseif {[string match -* $word]} {
                    lappend flags $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {"-quiet" ni $flags} {
                foreach pattern $patterns {
                    if {![llength [::strict_QUERY {*}$flags $pattern]]} {
                        lappend ::constraint_misses "QUERY $pattern"
                    }
                }
            }
            return [::strict_QUERY {*}$args]
        }]
    }
    set ::constraint_misses {}
    set status [catch {read_sdc $file} message]
    foreach query $queries {
        rename $query {}
        rename ::strict_$query $query
    }
    if {$status} {
        fail "$file: $message"
    }
    if {[llength $::constraint_misses]} {
        fail "$file matches nothing with: [join $::constraint_misses {; }]"
    }
}

proc check_constrained {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
    set channel [open $report]
    set lines [lsearch -all -inline -regexp [split [read $channel] "\n"] {\S}]
    close $channel

    # An input port that nothing reads is listed as an endpoint once its delay has a reference pin,
    # though no path ends there.
    # A spare flop's clock pin is tied low until a change connects it (doc/specification.rst, "Spare
    # cells"), so it is listed as unclocked; every other pin under that heading stays a gap.
    set gaps {}
    foreach line $lines {
        if {[regexp {^Warning: There are [0-9]+ unconstrained endpoints\.$} $line]} continue
        if {[regexp {^Warning: There are [0-9]+ unclocked register/latch pins\.$} $line]} continue
        if {[unread_input [string trim $line]]} continue
        if {[tied_spare_clock [string trim $line]]} continue
        lappend gaps $line
    }
    if {[llength $gaps]} {
        fail "constraints leave gaps, see $report: [lindex $gaps 0]"
    }
}

proc tied_spare_clock {name} {
    if {![regexp {^(spare_r[0-9]+c[0-9]+)_dff_[a-z]+/CLK$} $name -> island]} {
        return 0
    }
    set inst [[ord::get_db_block] findInst [string range $name 0 end-4]]
    if {$inst eq "NULL"} {
        return 0
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getName] ne "${island}_low"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

proc unread_input {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        return 0
    }
    set net [$bterm getNet]
    expr {$net eq "NULL" || [llength [$net getITerms]] == 0}
}

# block size
# The core fills the die inside the margin, in whole rows and sites.
proc core_box {site_name die margin} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $site_name]
        if {$site ne "NULL"} break
    }
    set row_height [ord::dbu_to_microns [$site getHeight]]
    set site_width [ord::dbu_to_microns [$site getWidth]]
    set x0 [expr {$site_width * ceil($margin / $site_width - 1e-6)}]
    set y0 [expr {$row_height * ceil($margin / $row_height - 1e-6)}]
    set sites [expr {int(floor(([lindex $die 2] - $margin - $x0) / $site_width + 1e-6))}]
    set rows [expr {int(floor(([lindex $die 3] - $margin - $y0) / $row_height + 1e-6))}]
    if {$sites < 1 || $rows < 1} {
        fail "core_box: no row fits in the die $die with a margin of $margin um"
    }
    list $x0 $y0 [expr {$x0 + $sites * $site_width}] [expr {$y0 + $rows * $row_height}]
}

# pins from a LEF of an earlier release, each with its layer and shape
proc place_planned_pins {file} {
    set pin ""
    set placed 0
    foreach line [split [read [set channel [open $file]]] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            SIZE {
                set die [[ord::get_db_block] getDieArea]
                set width [ord::dbu_to_microns [$die dx]]
                set height [ord::dbu_to_microns [$die dy]]
                if {abs($width - [lindex $words 1]) > 0.0005 || abs($height - [lindex $words 3]) > 0.0005} {
                    fail "pins: $file is for a die of [lindex $words 1] x [lindex $words 3] um, this one is $width x $height um"
                }
            }
            PIN { set pin [lindex $words 1]; set layer ""; set rects 0; set supply 0 }
            USE { set supply [expr {[lindex $words 1] in {POWER GROUND}}] }
            LAYER { set layer [lindex $words 1] }
            RECT {
                # supply pins come from the grid
                if {$supply} continue
                lassign [lrange $words 1 4] x0 y0 x1 y1
                if {$pin eq "" || $layer eq "" || [incr rects] > 1} {
                    fail "pins: unexpected shape in $file: $line"
                }
                set bterm [[ord::get_db_block] findBTerm $pin]
                if {$bterm eq "NULL"} {
                    fail "pins: no port $pin"
                }
                foreach bpin [$bterm getBPins] {
                    odb::dbBPin_destroy $bpin
                }
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {
                    ord::microns_to_dbu $value
                }]
                $bpin setPlacementStatus FIRM
                incr placed
            }
        }
    }
    close $channel
    set ports 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
    }
    if {$placed != $ports} {
        fail "pins: $placed placed from $file, $ports ports"
    }
    puts "pins: $placed placed from $file"
}

proc cell_area {} {
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set total [expr {$total + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $total
}

# scan flops
# Each flop whose cell matches the expression and whose name is not excluded becomes the scan cell that
# the substitution names, with the test enable on the given net. The new cell keeps the name, so
# registers still pair by name.
proc swap_scan_flops {plain_expression scan_substitution exclude enable_net} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regsub $plain_expression [$master getName] $scan_substitution twin_name]} continue
        set name [$inst getName]
        set skip 0
        foreach pattern $exclude {
            if {[string match $pattern $name]} { set skip 1 }
        }
        if {$skip} continue
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            fail "no scan twin for [$master getName]"
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
        set location [$inst getLocation]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        $scan setLocation {*}$location
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable_net
        incr count
    }
    return $count
}

# The synthesized clock gates come with their test enable tied low, and take the scan enable instead.
proc connect_test_enables {gate_pattern pin enable_net} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $gate_pattern [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old eq $enable_net} continue
        $iterm disconnect
        $iterm connect $enable_net
        incr count
        if {$old ne "NULL"} { remove_dead_driver $old }
    }
    return $count
}

proc remove_dead_driver {net} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach inst $drivers { odb::dbInst_destroy $inst }
        odb::dbNet_destroy $net
    }
}

# scan chains
# Chains are stitched by clock gate, so that each shift hop but the joins between gates stays on one
# gate's leaves, whose clocks differ by little. The gate groups of a clock are cut into as many strips
# as it has chains, by the centre of each group, along x for ports on a horizontal edge and along y for
# ports on the west edge. Each strip is walked from its scan input down the gate tree: the flops behind
# one gate stay together, and at every level the nearest gate or flop not yet taken comes next. A chain
# never ends on the first stage of a synchronizer, since capture there is not defined.
# With from_out, each chain is walked from its scan_out port and linked in the reverse order, so that it ends
# on the flop nearest that port and its far end hangs on scan_in.
proc stitch_scan_chains {scan_pattern chains {strips vertical} {shorten 0} {from_out 0}} {
    set block [ord::get_db_block]
    set flops {}
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match $scan_pattern [[$inst getMaster] getName]]} {
            set path [clock_gates [$inst findITerm CLK]]
            dict lappend flops [lindex $path end] $inst
            dict set gates $inst $path
        }
    }
    set domains [dict create]
    dict for {clock members} $flops {
        foreach inst $members { dict set domains $inst $clock }
    }
    set axis [expr {$strips eq "vertical" ? 0 : 1}]
    dict for {clock indexes} $chains {
        if {![dict exists $flops $clock]} {
            fail "no scan flops on $clock"
        }
        set groups [dict create]
        foreach inst [dict get $flops $clock] {
            dict lappend groups [lindex [dict get $gates $inst] 0] $inst
        }
        set centres [dict map {gate insts} $groups {lindex [centre $insts] $axis}]
        set members {}
        foreach gate [lsort -command [list compare_centre $centres] [dict keys $groups]] {
            lappend members {*}[lsort -command [list compare_axis $axis] [dict get $groups $gate]]
        }
        set count [llength $indexes]
        set size [expr {int(ceil([llength $members] / double($count)))}]
        set joins 0
        set length 0.0
        for {set strip 0} {$strip < $count} {incr strip} {
            set index [lindex $indexes $strip]
            set part [lrange $members [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
            set port [$block findBTerm "[expr {$from_out ? "scan_out" : "scan_in"}]\[$index\]"]
            if {$port eq "NULL"} {
                fail "no scan port for chain $index"
            }
            set box [[lindex [$port getBPins] 0] getBBox]
            set ordered [tree_walk $part $gates [list [$box xCenter] [$box yCenter]] $shorten]
            if {$from_out} {
                set ordered [lreverse $ordered]
            }
            set last [expr {[llength $ordered] - 1}]
            while {$last >= 0 && [first_sync_stage [lindex $ordered $last] $domains]} {
                incr last -1
            }
            if {$last < 0} {
                fail "chain $index holds only first synchronizer stages"
            }
            set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
            for {set hop 1} {$hop < [llength $ordered]} {incr hop} {
                set from [lindex $ordered $hop-1]
                set to [lindex $ordered $hop]
                if {[lindex [dict get $gates $to] 0] ne [lindex [dict get $gates $from] 0]} {
                    incr joins
                }
                set length [expr {$length + [distance [$from getLocation] [$to getLocation]]}]
            }
            link_chain $ordered $index
        }
        puts [format "scan: %s %d flops behind %d gates in chains %s, at most %d a chain, %d joins between gates, %.0f um between flops" \
            $clock [llength $members] [dict size $groups] $indexes $size $joins [ord::dbu_to_microns [expr {round($length)}]]]
        dict unset flops $clock
    }
    if {[dict size $flops]} {
        fail "scan flops on clocks without chains: [dict keys $flops]"
    }
}

# the cells between a clock pin and its port that are no buffer or inverter, nearest first, and the port
# The scan clock muxes are and-or cells with the functional clock on A1, which is followed.
proc clock_gates {iterm} {
    set gates {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "clock pin [[$iterm getInst] getName] is not connected"
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [lappend gates [[lindex $bterms 0] getName]]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} {
            fail "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            lappend gates [$inst getName]
        }
        set iterm "NULL"
        foreach pin {CLK A A1} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} break
        }
        if {$iterm eq "NULL"} {
            fail "no clock input on [$inst getName]"
        }
    }
    fail "clock path of [[$iterm getInst] getName] is deeper than 64 cells"
}

proc compare_axis {axis a b} {
    expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
}

proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] left bottom
        set x [expr {$x + $left}]
        set y [expr {$y + $bottom}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc compare_centre {centres a b} {
    set difference [expr {[dict get $centres $a] - [dict get $centres $b]}]
    expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : [string compare $a $b])}
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Below a gate, its own flops count as one group and each gate under it as another. The group with the
# flop nearest to the current point is walked next, to its end, and then the next from there.
proc tree_walk {insts gates start shorten} {
    set children [dict create]
    set flops [dict create]
    foreach inst $insts {
        set node [list]
        foreach gate [lreverse [dict get $gates $inst]] {
            set parent $node
            lappend node $gate
            dict set children $parent $node 1
        }
        dict lappend flops $node $inst
    }
    set ordered {}
    set point $start
    walk_node [list $children $flops] [lrange [lreverse [dict get $gates [lindex $insts 0]]] 0 0] ordered point $shorten
    return $ordered
}

proc walk_node {tree node ordered_name point_name shorten} {
    upvar 1 $ordered_name ordered
    upvar 1 $point_name point
    lassign $tree children flops
    set groups {}
    if {[dict exists $flops $node]} {
        lappend groups [list flops [dict get $flops $node]]
    }
    if {[dict exists $children $node]} {
        foreach child [dict keys [dict get $children $node]] {
            lappend groups [list node $child [subtree_flops $tree $child]]
        }
    }
    while {[llength $groups]} {
        set best 0
        set best_distance inf
        for {set index 0} {$index < [llength $groups]} {incr index} {
            foreach inst [lindex $groups $index end] {
                set gap [distance $point [$inst getLocation]]
                if {$gap < $best_distance} {
                    set best $index
                    set best_distance $gap
                }
            }
        }
        set group [lindex $groups $best]
        set groups [lreplace $groups $best $best]
        if {[lindex $group 0] eq "flops"} {
            set entry $point
            set remaining [lindex $group 1]
            set run {}
            while {[llength $remaining]} {
                set nearest 0
                set nearest_distance inf
                for {set index 0} {$index < [llength $remaining]} {incr index} {
                    set gap [distance $point [[lindex $remaining $index] getLocation]]
                    if {$gap < $nearest_distance} {
                        set nearest $index
                        set nearest_distance $gap
                    }
                }
                set inst [lindex $remaining $nearest]
                set remaining [lreplace $remaining $nearest $nearest]
                lappend run $inst
                set point [$inst getLocation]
            }
            if {$shorten} {
                set run [shorten_run $run $entry]
            }
            lappend ordered {*}$run
            set point [[lindex $run end] getLocation]
        } else {
            walk_node $tree [lindex $group 1] ordered point $shorten
        }
    }
}

# Where asked, the nearest-first order of a gate's own flops is shortened by reversing stretches of it
# (2-opt), from the fixed point where the chain enters the group to a free last flop. Nearest-first alone
# left the top's chains 63.0 mm long.
proc shorten_run {insts entry} {
    set count [llength $insts]
    if {$count < 3 || $count > 600} {
        return $insts
    }
    set points [lmap inst $insts {$inst getLocation}]
    for {set pass 0} {$pass < 6} {incr pass} {
        set changed 0
        for {set first 0} {$first < $count - 1} {incr first} {
            set before [expr {$first ? [lindex $points [expr {$first - 1}]] : $entry}]
            for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
                set old [distance $before [lindex $points $first]]
                set new [distance $before [lindex $points $last]]
                if {$last + 1 < $count} {
                    set after [lindex $points [expr {$last + 1}]]
                    set old [expr {$old + [distance [lindex $points $last] $after]}]
                    set new [expr {$new + [distance [lindex $points $first] $after]}]
                }
                if {$new < $old} {
                    set points [lreplace $points $first $last {*}[lreverse [lrange $points $first $last]]]
                    set insts [lreplace $insts $first $last {*}[lreverse [lrange $insts $first $last]]]
                    set changed 1
                }
            }
        }
        if {!$changed} break
    }
    return $insts
}

proc subtree_flops {tree node} {
    lassign $tree children flops
    set found {}
    if {[dict exists $flops $node]} {
        lappend found {*}[dict get $flops $node]
    }
    if {[dict exists $children $node]} {
        foreach child [dict keys [dict get $children $node]] {
            lappend found {*}[subtree_flops $tree $child]
        }
    }
    return $found
}

# A hardened block's output counts as a crossing, since its clock can't be traced from here. Inverters and
# buffers between the two flops are followed, since synthesis often puts one there.
# Timing-driven global placement leaves chains of rebuffer cells (eight between a partition output and a
# crosspoint register of the top in release 1.5's run), so the walk is bounded only against loops.
proc first_sync_stage {inst domains} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [$driver getMaster]
            if {[$master isBlock]} { return 1 }
            if {[dict exists $domains $driver]} {
                return [expr {[dict get $domains $driver] ne [dict get $domains $inst]}]
            }
            if {[regexp {^(INV|BUF|HB|CKINV)} [$master getName]]} {
                set next [[$driver findITerm A] getNet]
            }
        }
        set net $next
    }
    if {$net ne "NULL"} {
        fail "scan: more than 256 buffers and inverters ahead of [$inst getName]"
    }
    return 0
}

proc link_chain {insts index} {
    set block [ord::get_db_block]
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        fail "no scan port for chain $index"
    }
    set previous [$input getNet]
    foreach inst $insts {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }
    set old [$output getNet]
    $output disconnect
    $output connect $previous
    remove_dead_driver $old
}

# repair with the hold cells of the settings allowed, and barred again after it
proc with_hold_cells {script} {
    unset_dont_use $::hold_cells
    uplevel 1 $script
    set_dont_use $::hold_cells
}

# stage checks
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            fail "macro $name is not fixed"
        }
        if {[$inst getOrient] ni $orientations} {
            fail "macro $name stands [$inst getOrient], not one of $orientations"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            fail "macro $name lies outside the die"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            fail "macro $name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                fail "macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc check_supplies {nets} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
    foreach net $nets {
        if {[catch {check_power_grid -net $net} message]} {
            fail "power grid of $net: $message"
        }
    }
}

# timing summary
# Worst slack and total negative slack of each clock's path group at setup.
proc report_clock_slack {clocks report} {
    set summary {}
    foreach clock $clocks {
        report_checks -path_group $clock -format end -group_path_count 1000000 > $report.$clock
        set slacks {}
        set channel [open $report.$clock]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
                lappend slacks $slack
            }
        }
        close $channel
        file delete $report.$clock
        if {![llength $slacks]} {
            fail "no timed path in the group of $clock"
        }
        set total [tcl::mathop::+ 0.0 {*}[lmap slack $slacks {expr {min($slack, 0.0)}}]]
        lappend summary [format "%-10s worst %8.1f ps  tns %10.1f ps  endpoints %d" $clock [tcl::mathfunc::min {*}$slacks] $total [llength $slacks]]
    }
    set channel [open $report w]
    puts $channel [join $summary "\n"]
    close $channel
    puts [join $summary "\n"]
}

proc save_stage {directory stage} {
    write_db $directory/$stage.odb
    write_def $directory/$stage.def
}

# parasitics as the sign-off extracts them
# The layout tool's own extraction reads hold up to 4.4 ps better than the sign-off's on some routed
# paths, so a stage that removes hold cells times them on OpenROAD's extraction of its own layout.
proc read_signoff_parasitics {name lefs} {
    global build
    write_def $build/$name.def
    set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    if {[catch {exec env FLOW_HOME=$::env(FLOW_HOME) BLOCK_BUILD=$build EXTRACT_LEFS=$lefs EXTRACT_NAME=$name \
            $openroad -no_splash -no_init -exit flow/extract.tcl > $build/$name.extract.log 2>@1} message]} {
        fail "extraction of $name failed, see $build/$name.extract.log: $message"
    }
    read_spef $build/$name.spef
}
