set corners {SS FF}
source flow/lib.tcl
source flow/kudu_edf/setup.tcl

set start $::env(ECO_START)
read_db $start
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# The trunk and the tree's upper levels stay on M6 and M7, as the clock stage laid them out.
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]
set db [ord::get_db]

# the change
# release_gap of every output resets to 101 in place of 32. The slice reset is synchronous, so a bit
# that resets to 0 is the AND of its data and the active-low reset, and one that resets to 1 the OR of
# its data and the active-high reset.
set old_value 32
set new_value 101
set register_pattern {u_slice_*.u_calendar.u_config.release_gap\\\[BIT\\\]*}
set reset_pattern {u_reset_pipe.*}
set or_cell OR2x2_ASAP7_75t_R

proc is_buffer {inst} {
    string match {BUF*} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    string match {INV*} [[$inst getMaster] getName]
}

proc is_hold_cell {inst} {
    string match {HB*} [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc cell_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the first cell behind a net that is not a buffer or an inverter, and the inversions on the way,
# counting a flop's QN as one
proc net_source {net} {
    set inversions 0
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [list NULL $inversions]
        }
        set inst [$driver getInst]
        if {[is_inverter $inst]} {
            incr inversions
        } elseif {![is_buffer $inst] && ![is_hold_cell $inst]} {
            if {[[$driver getMTerm] getName] eq "QN"} {
                incr inversions
            }
            return [list $inst $inversions]
        }
        set net [[cell_input $inst] getNet]
    }
}

# every net of a register's buffer and inverter tree, with its inversions from the register's state
proc register_tree {register} {
    set nets {}
    set queue [list [list [[cell_output $register] getNet] 1]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        dict set nets [$net getName] $inversions
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_inverter $inst]} {
                lappend queue [list [[cell_output $inst] getNet] [expr {$inversions + 1}]]
            } elseif {[is_buffer $inst] || [is_hold_cell $inst]} {
                lappend queue [list [[cell_output $inst] getNet] $inversions]
            }
        }
    }
    return $nets
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# the net of the tree with the given sense whose nearest pin lies closest to a point
proc nearest_net {tree sense point} {
    set best NULL
    set best_distance 0
    dict for {name inversions} $tree {
        if {$inversions % 2 != $sense} continue
        set net [[ord::get_db_block] findNet $name]
        foreach iterm [$net getITerms] {
            set gap [distance [inst_centre [$iterm getInst]] $point]
            if {$best eq "NULL" || $gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
    }
    return $best
}

# changed bits and their registers
set bits {}
for {set bit 0} {$bit < 12} {incr bit} {
    set before [expr {($old_value >> $bit) & 1}]
    set after [expr {($new_value >> $bit) & 1}]
    if {$before == $after} continue
    if {$after == 0} {
        fail "bit $bit of release_gap changes its reset value from 1 to 0, which this change does not handle"
    }
    lappend bits $bit
}
set registers {}
foreach bit $bits {
    set pattern [string map [list BIT $bit] $register_pattern]
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 8} {
        fail "[llength $found] registers match $pattern, 8 expected"
    }
    lappend registers {*}$found
}
set kept_bits {}
for {set bit 0} {$bit < 12} {incr bit} {
    if {($old_value >> $bit) & ($new_value >> $bit) & 1} {
        lappend kept_bits $bit
    }
}
puts "eco1: bits $bits of release_gap change, [llength $registers] registers"

# gates that drive the registers' D pins
set gates {}
foreach register $registers {
    set net [[$register findITerm D] getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        fail "[$register getName] has an undriven D pin"
    }
    set gate [$driver getInst]
    if {![string match {AND2x*} [[$gate getMaster] getName]]} {
        fail "[$register getName] is fed by [[$gate getMaster] getName], not by an AND2"
    }
    dict lappend gates [$gate getName] $register
}

# each gate's reset and data inputs
set plan {}
dict for {name members} $gates {
    set gate [$block findInst $name]
    set reset_pin ""
    foreach pin {A B} {
        set net [[$gate findITerm $pin] getNet]
        lassign [net_source $net] source inversions
        if {$source ne "NULL" && [string match $reset_pattern [$source getName]]} {
            if {$inversions % 2 != 1} {
                fail "$name reads the reset on $pin with $inversions inversions, an active-low reset expected"
            }
            set reset_pin $pin
            set reset_register $source
        }
    }
    if {$reset_pin eq ""} {
        fail "$name has no input from $reset_pattern"
    }
    set data_pin [expr {$reset_pin eq "A" ? "B" : "A"}]

    # a bit that resets to 1 in both releases reads the active-high reset, as a cross-check of the sense
    foreach bit $kept_bits {
        regexp {^(.*release_gap\\\[)[0-9]+(\\\].*)$} [[lindex $members 0] getName] -> head tail
        set twin_name $head$bit$tail
        set twin [$block findInst $twin_name]
        if {$twin eq "NULL"} {
            fail "no register $twin_name beside $name"
        }
        set twin_gate [[net_driver [[$twin findITerm D] getNet]] getInst]
        set sense ""
        foreach pin {A B} {
            lassign [net_source [[$twin_gate findITerm $pin] getNet]] source inversions
            if {$source ne "NULL" && [string match $reset_pattern [$source getName]]} {
                set sense [expr {$inversions % 2}]
            }
        }
        if {$sense ne "0"} {
            fail "[$twin_gate getName] of $twin_name does not read an active-high reset"
        }
    }
    set output [[$gate findITerm Y] getNet]
    set others 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $members [$iterm getInst]] < 0} {
            incr others
        }
    }
    set tree [register_tree $reset_register]
    set high [nearest_net $tree 0 [inst_centre $gate]]
    if {$high eq "NULL"} {
        fail "no active-high net in the tree of [$reset_register getName]"
    }
    dict set plan $name [dict create members $members reset_pin $reset_pin data_pin $data_pin others $others \
        high $high low [[$gate findITerm $reset_pin] getNet] data [[$gate findITerm $data_pin] getNet] output $output]
}

# free sites
# A new cell goes into the nearest run of fill cells, in the rows around the point, that is wide enough.
# The fill cells under it are taken out and the rest of the run is filled again at the end.
proc is_fill {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match {FILLER*} $name] || [string match {DECAP*} $name]}
}

proc fill_run_near {point width window} {
    set block [ord::get_db_block]
    lassign $point x y
    set rows {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {abs([$box xMin] - $x) > $window || abs([$box yMin] - $y) > $window} continue
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set best {}
    set best_distance 0
    dict for {row_y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        set run {}
        foreach cell [concat $cells [list {0 0 NULL}]] {
            lassign $cell x0 x1 inst
            set joins [expr {[llength $run] && $inst ne "NULL" && [is_fill $inst] && $x0 == [lindex $run end 1]}]
            if {!$joins && [llength $run]} {
                set run_x0 [lindex $run 0 0]
                set run_x1 [lindex $run end 1]
                if {$run_x1 - $run_x0 >= $width} {
                    set place_x [expr {min(max($x - $width / 2, $run_x0), $run_x1 - $width)}]
                    set gap [distance [list [expr {$place_x + $width / 2}] $row_y] $point]
                    if {![llength $best] || $gap < $best_distance} {
                        set best [list $place_x $row_y $run]
                        set best_distance $gap
                    }
                }
                set run {}
            }
            if {$inst ne "NULL" && [is_fill $inst] && ![llength $run]} {
                set run [list $cell]
            } elseif {$joins} {
                lappend run $cell
            }
        }
    }
    return $best
}

proc place_in_fill {inst point} {
    set block [ord::get_db_block]
    set master [$inst getMaster]
    set width [$master getWidth]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set found [fill_run_near $point $width [ord::microns_to_dbu 20]]
    if {![llength $found]} {
        fail "no free sites for [$inst getName] within 20 um of its registers"
    }
    lassign $found x y run
    set origin [lindex $run 0 0]
    set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
    set row NULL
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
            set row $candidate
        }
    }
    if {$row eq "NULL"} {
        fail "no row under [$inst getName] at $x $y"
    }
    set removed {}
    foreach cell $run {
        lassign $cell x0 x1 fill
        if {$x1 > $x && $x0 < $x + $width} {
            lappend removed [$fill getName]
            odb::dbInst_destroy $fill
        }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $removed
}

# the edits
global_route -start_incremental
set touched [dict create]
set added {}
set changed {}
set removed_fill {}
set or_master [$db findMaster $or_cell]
dict for {name step} $plan {
    set gate [$block findInst $name]
    set members [dict get $step members]
    set high [dict get $step high]
    set member_names [lmap member $members {$member getName}]
    set members_text [join [lmap member $member_names {regsub {\$_DFFE_PP_$} $member ""}] " and "]
    if {[dict get $step others] == 0} {
        # the gate feeds only these registers: it becomes an OR2 of the same footprint in place
        set old_master [$gate getMaster]
        set master [$db findMaster [string map {AND2 OR2} [$old_master getName]]]
        if {$master eq "NULL" || [$master getWidth] != [$old_master getWidth]} {
            fail "no OR2 of the footprint of [$old_master getName] for $name"
        }
        $gate swapMaster $master
        set pin [$gate findITerm [dict get $step reset_pin]]
        $pin disconnect
        $pin connect $high
        dict lappend touched [[dict get $step data] getName] "data input of $name"
        dict lappend touched [$high getName] "active-high reset into $name"
        dict lappend touched [[dict get $step output] getName] "output of $name into $members_text"
        dict lappend touched [[dict get $step low] getName] "active-low reset, no longer into $name"
        lappend changed [list $name [$old_master getName] [$master getName] [$high getName] $member_names]
    } else {
        # the gate has other loads: a new OR2 beside the registers takes over their D pins
        set label [string map {. _ \\ {} [ _ ] _ $ _} [lindex $member_names 0]]
        set cell_name eco1_[regsub {_+DFFE_PP_$} $label ""]
        set inst [odb::dbInst_create $block $or_master $cell_name]
        set net [odb::dbNet_create $block ${cell_name}_d]
        [$inst findITerm A] connect [dict get $step data]
        [$inst findITerm B] connect $high
        [$inst findITerm Y] connect $net
        foreach member $members {
            set pin [$member findITerm D]
            $pin disconnect
            $pin connect $net
        }
        set centre {0 0}
        foreach member $members {
            lassign [inst_centre $member] x y
            set centre [list [expr {[lindex $centre 0] + $x}] [expr {[lindex $centre 1] + $y}]]
        }
        set centre [lmap value $centre {expr {$value / [llength $members]}}]
        lappend removed_fill {*}[place_in_fill $inst $centre]
        dict lappend touched [[dict get $step data] getName] "data input of $cell_name"
        dict lappend touched [$high getName] "active-high reset into $cell_name"
        dict lappend touched [$net getName] "new, output of $cell_name into $members_text"
        dict lappend touched [[dict get $step output] getName] "output of $name, no longer into $members_text"
        lappend added [list $cell_name $or_cell [$high getName] $member_names [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]]
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $build/eco1_drc.rpt
set markers [detailed_route_num_drvs]
if {$markers} {
    fail "$markers routing violations after the change, see $build/eco1_drc.rpt"
}

# fill and supplies
set fill_cells {}
foreach vt {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement -prefix ECO1_FILL_ $fill_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}
set opens [wiring_faults]
if {$opens} {
    fail "$opens wiring faults"
}

# timing of the change
# The changed registers' D pins and the worst ends of the design, on the extraction that the sign-off runs
set eco_lefs [concat [lmap name {asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a} {
    string cat $platform/lef/ $name .lef
}] $ram_lef $port_lef]
read_signoff_parasitics eco1_timing $eco_lefs
set channel [open $build/eco1_timing.rpt w]
puts $channel [format "%-60s %10s %10s" register "setup ss" "hold ff"]
set misses 0
foreach register $registers {
    set pin [get_pins [$register getName]/D]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner ss] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner ff] 0] slack]
    puts $channel [format "%-60s %10.2f %10.2f" [$register getName] $setup $hold]
    if {$setup < $setup_margin || $hold < $hold_margin} {
        incr misses
    }
}
puts $channel [format "worst setup at ss %.2f ps, worst hold at ff %.2f ps" [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
close $channel
if {$misses} {
    fail "$misses changed registers miss the setup or hold margin, see $build/eco1_timing.rpt"
}

# record
set channel [open $build/eco1_cells.rpt w]
puts $channel "changed cells"
foreach item $changed {
    lassign $item name old new high members
    puts $channel [format "  %s %s -> %s, reset input on %s, feeds %s" $name $old $new $high [join $members ", "]]
}
puts $channel "added cells"
foreach item $added {
    lassign $item name master high members location
    puts $channel [format "  %s %s at %.3f %.3f, reset input on %s, feeds %s" $name $master {*}$location $high [join $members ", "]]
}
puts $channel "fill cells taken out under added cells"
foreach name $removed_fill {
    puts $channel "  $name"
}
puts $channel "nets routed again"
foreach name [lsort [dict keys $touched]] {
    puts $channel "  $name: [join [lsort -unique [dict get $touched $name]] {; }]"
}
close $channel
puts "eco1: [llength $changed] cells changed, [llength $added] added, [llength $removed_fill] fill cells taken out, [dict size $touched] nets routed again"

save_stage $build final
write_verilog -remove_cells [list $tap] $build/final.v
set gds_files [concat [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds] [list $port_views/final.gds]]
write_layout $platform/KLayout/asap7.lyt $gds_files $build/final.gds {fakeram.*}
