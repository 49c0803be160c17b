proc scene_libraries {corner files} {
    set libraries {}
    foreach group {INVBUF AO OA SIMPLE SEQ} {
        foreach vt {RVT LVT} {
            lappend libraries [lindex [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
        }
    }
    concat $libraries $files
}

proc hold_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
            lappend cells [$inst getName]
        }
    }
    lsort -dictionary $cells
}

proc cell_pin {name direction} {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
        if {($direction eq "output" && [$iterm isOutputSignal]) || ($direction eq "input" && [$iterm isInputSignal])} {
            return $iterm
        }
    }
    fail "hold cell $name has no signal $direction"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# survey
# For each cell and scene: the worst hold slack through its output, whether that path starts at an input
# port, and the delay that its removal takes off that path, from the driver ahead of its input wire to its
# output. Setup is read at the driver of its input, whose load grows by the output wire once the cell is gone.
proc survey_hold_cells {cells scenes} {
    set survey {}
    foreach name $cells {
        set input [[cell_pin $name input] getNet]
        set driver [net_driver $input]
        set parent ""
        if {$driver ne "NULL" && [[$driver getInst] getName] in $cells} {
            set parent [[$driver getInst] getName]
        }
        set setup inf
        if {$driver ne "NULL"} {
            set slack [get_property [get_pins [iterm_name $driver]] slack_max]
            if {[string is double -strict $slack]} {
                set setup $slack
            }
        }
        set output [iterm_name [cell_pin $name output]]
        set input_pin [iterm_name [cell_pin $name input]]
        set timing {}
        foreach scene $scenes {
            set ends [find_timing_paths -path_delay min -through [get_pins $output] -scenes $scene]
            if {![llength $ends]} {
                dict set timing $scene [list inf 0.0 0]
                continue
            }
            set points [get_property [lindex $ends 0] points]
            set pins [lmap point $points {get_full_name [get_property $point pin]}]
            set at [lsearch -exact $pins $input_pin]
            set out [lsearch -exact $pins $output]
            if {$at < 1 || $out < 0} {
                fail "path through $output in $scene does not pass $input_pin"
            }
            set delay [expr {[get_property [lindex $points $out] arrival] - [get_property [lindex $points $at-1] arrival]}]
            set port [expr {[string first / [get_full_name [get_property [lindex $ends 0] startpoint]]] < 0}]
            dict set timing $scene [list [get_property [lindex $ends 0] slack] $delay $port]
        }
        set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
        dict set survey $name [dict create master $master parent $parent setup $setup timing $timing box [cell_box $name]]
    }
    return $survey
}

proc hold_descendants {survey name} {
    set found [list $name]
    dict for {other record} $survey {
        if {[dict get $record parent] eq $name} {
            lappend found {*}[hold_descendants $survey $other]
        }
    }
    return $found
}

# nearness
# Rerouted wires push and load their neighbours, so cells whose nets pass near a setup path within the
# margin stay, and a path that loses setup all the same gets back the cells removed near it.
proc net_box {net} {
    set box {}
    foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getBBox]
        set edges [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
        if {![llength $box]} {
            set box $edges
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
        }
    }
    return $box
}

proc near_any {box boxes} {
    if {![llength $box]} {
        return 0
    }
    set gap [ord::microns_to_dbu 1.0]
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 <= $a1 + $gap && $a0 <= $x1 + $gap && $y0 <= $b1 + $gap && $b0 <= $y1 + $gap} {
            return 1
        }
    }
    return 0
}

proc path_boxes {nets} {
    set block [ord::get_db_block]
    set boxes {}
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            set box [net_box $net]
            if {[llength $box]} {
                lappend boxes $box
            }
        }
    }
    return $boxes
}

# the boxes of every net on the worst path to each setup end under the limit
proc setup_boxes {scenes limit} {
    set nets {}
    foreach scene $scenes {
        foreach end [find_timing_paths -path_delay max -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1 -scenes $scene] {
            lappend nets {*}[path_nets $end]
        }
    }
    path_boxes [lsort -unique $nets]
}

proc cell_box {name} {
    set boxes {}
    foreach direction {input output} {
        set box [net_box [[cell_pin $name $direction] getNet]]
        if {[llength $box]} {
            lappend boxes $box
        }
    }
    lassign [lindex $boxes 0] x0 y0 x1 y1
    foreach box $boxes {
        lassign $box a0 b0 a1 b1
        set x0 [expr {min($x0, $a0)}]
        set y0 [expr {min($y0, $b0)}]
        set x1 [expr {max($x1, $a1)}]
        set y1 [expr {max($y1, $b1)}]
    }
    list $x0 $y0 $x1 $y1
}

# choice
# A cell goes when every path through it and through each hold cell behind it keeps the margin and the
# guard with the delay of every cell taken out so far on its way. Cells of least delay go first.
proc choose_hold_cells {survey scenes margin port_margin guard setup_guard avoid} {
    set budgets {}
    set delays {}
    dict for {name record} $survey {
        set worst 0.0
        foreach scene $scenes {
            lassign [dict get $record timing $scene] slack delay port
            dict set budgets $name $scene [expr {$slack - $margin - $guard - ($port ? $port_margin : 0)}]
            set worst [expr {max($worst, $delay)}]
        }
        lappend delays [list $name $worst]
    }
    set chosen {}
    set kept {}
    foreach entry [lsort -real -index 1 [lsort -dictionary -index 0 $delays]] {
        set name [lindex $entry 0]
        set record [dict get $survey $name]
        if {[dict get $record setup] < $margin + $setup_guard} {
            dict set kept $name "setup [format %.1f [dict get $record setup]] ps at its driver"
            continue
        }
        if {[near_any [dict get $record box] $avoid]} {
            dict set kept $name "near a setup path within the margin"
            continue
        }
        set affected [hold_descendants $survey $name]
        set short ""
        foreach scene $scenes {
            set delay [lindex [dict get $record timing $scene] 1]
            foreach other $affected {
                set left [expr {[dict get $budgets $other $scene] - $delay}]
                if {$left < 0 && ($short eq "" || $left < [lindex $short 2])} {
                    set short [list $other $scene $left]
                }
            }
        }
        if {$short ne ""} {
            lassign $short other scene left
            dict set kept $name [format "%s through %s short by %.1f ps" $scene $other [expr {-$left}]]
            continue
        }
        foreach scene $scenes {
            set delay [lindex [dict get $record timing $scene] 1]
            foreach other $affected {
                dict set budgets $other $scene [expr {[dict get $budgets $other $scene] - $delay}]
            }
        }
        lappend chosen $name
    }
    list $chosen $kept
}

# removal
# Each cell is recorded with its nets and loads, so that it can be put back as it was, whichever of its
# two nets the removal keeps.
proc record_hold_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    set output [[cell_pin $name output] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$output getBTerms] {
        lappend loads [list bterm [$bterm getName]]
    }
    dict create master [[$inst getMaster] getName] location [$inst getLocation] orient [$inst getOrient] \
        input [[[cell_pin $name input] getNet] getName] output [$output getName] loads $loads \
        input_pin [[[cell_pin $name input] getMTerm] getName] output_pin [[[cell_pin $name output] getMTerm] getName]
}

proc load_net {load} {
    set block [ord::get_db_block]
    if {[lindex $load 0] eq "bterm"} {
        return [[$block findBTerm [lindex $load 1]] getNet]
    }
    [[$block findInst [lindex $load 1]] findITerm [lindex $load 2]] getNet
}

# A load that was itself removed is followed to its own loads.
proc survivor_net {name records} {
    foreach load [dict get $records $name loads] {
        if {[lindex $load 0] eq "iterm" && [dict exists $records [lindex $load 1]]} continue
        return [load_net $load]
    }
    foreach load [dict get $records $name loads] {
        return [survivor_net [lindex $load 1] $records]
    }
    fail "hold cell $name drove nothing"
}

proc connect_load {load net} {
    set block [ord::get_db_block]
    if {[lindex $load 0] eq "bterm"} {
        set term [$block findBTerm [lindex $load 1]]
    } else {
        set term [[$block findInst [lindex $load 1]] findITerm [lindex $load 2]]
    }
    $term disconnect
    $term connect $net
}

# Removal leaves each load on the net that the removal kept, whose name tells which one that was.
proc restore_hold_cell {name record} {
    set block [ord::get_db_block]
    set loads [dict get $record loads]
    set kept [load_net [lindex $loads 0]]
    set master [[ord::get_db] findMaster [dict get $record master]]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $record orient]
    $inst setLocation {*}[dict get $record location]
    $inst setPlacementStatus PLACED
    if {[$kept getName] eq [dict get $record output]} {
        set other [odb::dbNet_create $block [dict get $record input]]
        set own {}
        foreach load $loads {
            if {[lindex $load 0] eq "bterm"} {
                lappend own "bterm [lindex $load 1]"
            } else {
                lappend own "[lindex $load 1]/[lindex $load 2]"
            }
        }
        foreach iterm [$kept getITerms] {
            if {[iterm_name $iterm] ni $own} {
                $iterm disconnect
                $iterm connect $other
            }
        }
        foreach bterm [$kept getBTerms] {
            if {"bterm [$bterm getName]" ni $own} {
                $bterm disconnect
                $bterm connect $other
            }
        }
        [$inst findITerm [dict get $record input_pin]] connect $other
        [$inst findITerm [dict get $record output_pin]] connect $kept
        return [list $kept $other]
    }
    set other [odb::dbNet_create $block [dict get $record output]]
    foreach load $loads {
        connect_load $load $other
    }
    [$inst findITerm [dict get $record input_pin]] connect $kept
    [$inst findITerm [dict get $record output_pin]] connect $other
    list $kept $other
}

# routing of the touched nets
proc reroute_nets {nets drc_report} {
    set block [ord::get_db_block]
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report
    set markers [detailed_route_num_drvs]
    if {$markers} {
        fail "$markers routing violations after the trim, see $drc_report"
    }
    read_signoff_parasitics trim_round $::trim_lefs
}

# checks
proc path_nets {end} {
    set nets {}
    foreach point [get_property $end points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net ne ""} {
            lappend nets [get_full_name $net]
        }
    }
    lsort -unique $nets
}

# hold ends under the margin in any scene
proc hold_misses {margin} {
    set misses {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$slack < $margin} {
            lappend misses [list [get_full_name [get_property $end endpoint]] $slack [path_nets $end]]
        }
    }
    return $misses
}

proc setup_ends {scenes limit} {
    set ends {}
    foreach scene $scenes {
        foreach end [find_timing_paths -path_delay max -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1 -scenes $scene] {
            dict set ends $scene [get_full_name [get_property $end endpoint]] [get_property $end slack]
        }
    }
    return $ends
}

# setup ends under the margin that are worse than at the input
proc setup_losses {scenes margin before} {
    set losses {}
    foreach scene $scenes {
        foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1 -scenes $scene] {
            set name [get_full_name [get_property $end endpoint]]
            set slack [get_property $end slack]
            if {$slack >= $margin} continue
            if {[dict exists $before $scene $name] && $slack >= [dict get $before $scene $name] - 0.005} continue
            set input [expr {[dict exists $before $scene $name] ? [dict get $before $scene $name] : "over $margin"}]
            lappend losses [list "$name in $scene, $input ps at the input," $slack [path_nets $end]]
        }
    }
    return $losses
}

# The removed cells of every chain that a missing path passes go back, the deepest first. A path that
# passes none gets back the cells removed near it.
proc restore_for_misses {misses records survey touched} {
    set owners {}
    foreach name [dict keys $records] {
        set root $name
        while {[dict get $survey $root parent] ne ""} {
            set root [dict get $survey $root parent]
        }
        dict lappend owners $root $name
    }
    set roots {}
    foreach miss $misses {
        set found {}
        foreach net [lindex $miss 2] {
            if {[dict exists $touched $net]} {
                foreach name [dict get $touched $net] {
                    if {[dict exists $records $name]} {
                        lappend found $name
                    }
                }
            }
        }
        if {![llength $found]} {
            set boxes [path_boxes [lindex $miss 2]]
            foreach name [dict keys $records] {
                if {[near_any [dict get $survey $name box] $boxes]} {
                    lappend found $name
                }
            }
        }
        foreach name $found {
            set root $name
            while {[dict get $survey $root parent] ne ""} {
                set root [dict get $survey $root parent]
            }
            dict set roots $root 1
        }
    }
    set restored {}
    foreach root [dict keys $roots] {
        set depths {}
        foreach name [dict get $owners $root] {
            set depth 0
            for {set up $name} {[dict get $survey $up parent] ne ""} {set up [dict get $survey $up parent]} {
                incr depth
            }
            lappend depths [list $name $depth]
        }
        foreach entry [lsort -integer -decreasing -index 1 [lsort -dictionary -index 0 $depths]] {
            lappend restored [lindex $entry 0]
        }
    }
    set nets {}
    foreach name $restored {
        lappend nets {*}[lmap net [restore_hold_cell $name [dict get $records $name]] {$net getName}]
    }
    list $restored $nets
}

proc write_hold_cells {file survey chosen kept restored scenes} {
    set channel [open $file w]
    puts $channel [format "%-10s %-20s %-9s %-12s %9s %9s  %s" cell master decision scene slack delay reason]
    dict for {name record} $survey {
        set worst ""
        foreach scene $scenes {
            lassign [dict get $record timing $scene] slack delay
            if {$worst eq "" || $slack - $delay < [lindex $worst 1] - [lindex $worst 2]} {
                set worst [list $scene $slack $delay]
            }
        }
        lassign $worst scene slack delay
        set master [dict get $record master]
        if {$name in $restored} {
            set decision restored
            set reason "its path missed after routing"
        } elseif {$name in $chosen} {
            set decision removed
            set reason ""
        } else {
            set decision kept
            set reason [dict get $kept $name]
        }
        puts $channel [format "%-10s %-20s %-9s %-12s %9.1f %9.1f  %s" $name $master $decision $scene $slack $delay $reason]
    }
    close $channel
}

# the stage
# The guard covers what the survey's delays leave out: the slews and loads that change with the
# removal. The setup guard keeps cells whose driver would come near the margin with their wire added.
# Paths from input ports keep the port margin on top, because each timer takes their input delay from
# its own reference register near the mean clock arrival, and the sign-off and flat timing read these
# paths up to 9 ps below the flow.
proc trim_hold_cells {scenes margin {port_margin 0}} {
    set guard 2
    set setup_guard 10
    set block [ord::get_db_block]
    set inputs {}
    foreach scene $scenes {
        dict set inputs $scene [list [worst_slack -min -scene $scene] [worst_slack -max -scene $scene]]
    }
    set before [setup_ends $scenes [expr {$margin + 20}]]

    # survey and choice
    set cells [hold_cells]
    set survey [survey_hold_cells $cells $scenes]
    set avoid [setup_boxes $scenes [expr {$margin + 1}]]
    lassign [choose_hold_cells $survey $scenes $margin $port_margin $guard $setup_guard $avoid] chosen kept
    puts "trim: [llength $cells] hold cells, [llength $chosen] to remove"

    # removal and routing
    set records {}
    foreach name $chosen {
        dict set records $name [record_hold_cell $name]
    }
    global_route -start_incremental
    if {[llength $chosen]} {
        # An empty list would take out every buffer of the block, the clock tree's too.
        remove_buffers [get_cells $chosen]
    }
    set owners {}
    foreach name $chosen {
        if {[$block findInst $name] ne "NULL"} {
            fail "hold cell $name was not removed"
        }
        dict lappend owners [[survivor_net $name $records] getName] $name
    }
    reroute_nets [dict keys $owners] $::build/trim_drc.rpt

    # put back what a missing or slower path needs
    set restored {}
    for {set round 1} {1} {incr round} {
        set misses [concat [hold_misses $margin] [setup_losses $scenes $margin $before]]
        puts "trim: [llength $misses] ends miss hold or lose setup in round $round"
        foreach miss $misses {
            puts [format "trim: %s at %.2f ps" {*}[lrange $miss 0 1]]
        }
        if {![llength $misses] || $round > 2} break
        global_route -start_incremental
        lassign [restore_for_misses $misses $records $survey $owners] back nets
        if {![llength $back]} {
            global_route -end_incremental
            break
        }
        foreach name $back {
            dict unset records $name
        }
        lappend restored {*}$back
        global_connect
        reroute_nets $nets $::build/trim_drc.rpt
    }
    if {[llength $misses]} {
        fail "[llength $misses] ends miss hold or lose setup after the trim, the first [lindex $misses 0 0]"
    }
    write_hold_cells $::build/trim_cells.rpt $survey $chosen $kept $restored $scenes
    puts "trim: [expr {[llength $chosen] - [llength $restored]}] hold cells removed, [llength $restored] put back"

    # reports
    set channel [open $::build/trim_slack.rpt w]
    puts $channel [format "%-16s %10s %10s %10s %10s" scene "hold in" "hold out" "setup in" "setup out"]
    foreach scene $scenes {
        lassign [dict get $inputs $scene] hold setup
        puts $channel [format "%-16s %10.2f %10.2f %10.2f %10.2f" $scene $hold [worst_slack -min -scene $scene] \
            $setup [worst_slack -max -scene $scene]]
    }
    close $channel
    report_checks -path_delay min -group_path_count 5 > $::build/trim_hold.rpt
}
