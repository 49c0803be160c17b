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
    set gaps {}
    foreach line $lines {
        if {[regexp {^Warning: There are [0-9]+ unconstrained endpoints\.$} $line]} continue
        if {[unread_input [string trim $line]]} continue
        lappend gaps $line
    }
    if {[llength $gaps]} {
        fail "constraints leave gaps, see $report: [lindex $gaps 0]"
    }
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
# The core is sized for the given cell area at the utilization, with the height over the width as given,
# and snapped to whole rows and sites.
proc core_box {site_name area utilization aspect margin} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $site_name]
        if {$site ne "NULL"} break
    }
    set row_height [ord::dbu_to_microns [$site getHeight]]
    set site_width [ord::dbu_to_microns [$site getWidth]]
    set core_area [expr {$area / $utilization}]
    set rows [expr {int(ceil(sqrt($core_area * $aspect) / $row_height))}]
    set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
    set x0 [expr {$margin - fmod($margin, $site_width)}]
    set y0 [expr {$margin - fmod($margin, $row_height)}]
    set x1 [expr {$x0 + $sites * $site_width}]
    set y1 [expr {$y0 + $rows * $row_height}]
    return [list $x0 $y0 $x1 $y1]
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

# clock domain of a register: the port that its clock comes from, through gates, buffers and scan muxes
# The scan clock muxes are and-or cells with the functional clock on A1, which is followed.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm "NULL"
        foreach pin {CLK A A1} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} break
        }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# scan chains
# Chains are stitched by location: the registers of a clock are cut into as many strips as it has
# chains. Vertical strips are walked in a serpentine, for chain ports along a horizontal edge. For ports on
# the west edge, each horizontal strip is walked as a loop, east along its upper half and back along its
# lower half, so that both ends of a chain lie near that edge. A chain never ends on the first stage of a
# synchronizer, since capture there is not defined.
proc stitch_scan_chains {scan_pattern chains {strips vertical}} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match $scan_pattern [[$inst getMaster] getName]]} {
            dict lappend flops [clock_root [$inst findITerm CLK]] $inst
        }
    }
    set domains [dict create]
    dict for {clock members} $flops {
        foreach inst $members { dict set domains $inst $clock }
    }
    dict for {clock indexes} $chains {
        if {![dict exists $flops $clock]} {
            fail "no scan flops on $clock"
        }
        if {$strips eq "vertical"} {
            set members [lsort -command compare_x [dict get $flops $clock]]
        } else {
            set members [lsort -command compare_y [dict get $flops $clock]]
        }
        set count [llength $indexes]
        set size [expr {int(ceil([llength $members] / double($count)))}]
        for {set strip 0} {$strip < $count} {incr strip} {
            set part [lrange $members [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
            if {$strips eq "vertical"} {
                set ordered [serpentine $part]
            } else {
                set ordered [loop $part]
            }
            set last [expr {[llength $ordered] - 1}]
            while {$last >= 0 && [first_sync_stage [lindex $ordered $last] $domains]} {
                incr last -1
            }
            if {$last < 0} {
                fail "chain [lindex $indexes $strip] holds only first synchronizer stages"
            }
            set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
            link_chain $ordered [lindex $indexes $strip]
        }
        puts "scan: $clock [llength $members] flops in chains $indexes, at most $size a chain"
        dict unset flops $clock
    }
    if {[dict size $flops]} {
        fail "scan flops on clocks without chains: [dict keys $flops]"
    }
}

proc compare_x {a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}

proc compare_y {a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}

proc loop {insts} {
    set insts [lsort -command compare_y $insts]
    set half [expr {[llength $insts] / 2}]
    set lower [lsort -command compare_x [lrange $insts 0 [expr {$half - 1}]]]
    set upper [lsort -command compare_x [lrange $insts $half end]]
    return [concat $upper [lreverse $lower]]
}

proc serpentine {insts} {
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set rows [dict create]
    foreach inst $insts {
        dict lappend rows [expr {[lindex [$inst getLocation] 1] / ($row_height * 4)}] $inst
    }
    set ordered {}
    set forward 1
    foreach band [lsort -integer [dict keys $rows]] {
        set line [lsort -command compare_x [dict get $rows $band]]
        if {!$forward} { set line [lreverse $line] }
        lappend ordered {*}$line
        set forward [expr {!$forward}]
    }
    return $ordered
}

# A hardened block's output counts as a crossing, since its clock can't be traced from here. Inverters and
# buffers between the two flops are followed, since synthesis often puts one there.
proc first_sync_stage {inst domains} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [$driver getMaster]
            if {[$master isBlock]} { return 1 }
            if {[dict exists $domains $driver]} {
                return [expr {[dict get $domains $driver] ne [dict get $domains $inst]}]
            }
            if {[regexp {^(INV|BUF)} [$master getName]]} {
                set next [[$driver findITerm A] getNet]
            }
        }
        set net $next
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
