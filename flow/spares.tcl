# spare cells (doc/specification.rst, "Spare cells")
# Islands of spare cells for metal-only changes, made after global placement. The die is cut into a grid
# of tiles. A tile that holds logic gets an island at the logic cell nearest its centre, so the island
# lands on rows that placement already uses and never in a macro, its halo, the keep-out or a trunk
# site, and a tile with rows but no logic yet gets one at the row point nearest its centre, for the
# clock and repair buffers that later stages put there. Every island holds one cell of each gate kind,
# a tie-low cell that drives every spare input and a tie-high cell, and the island nearest each
# register of a clock holds a flop for that clock. Outputs stay open. A flop's clock pin is tied low
# with its other inputs, so that no clock tree reaches it until a change connects it to a leaf net of its
# clock. Every spare and tie net is kept from later repair. All names start with the prefix, so a change
# finds the spares by query.

set spare_prefix spare_
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_flop DFFHQNx1_ASAP7_75t_R
set spare_gates {
    inv   INVx2_ASAP7_75t_R
    buf   BUFx4_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    ao21  AO21x1_ASAP7_75t_R
    oa21  OA21x2_ASAP7_75t_R
    xor2  XOR2x1_ASAP7_75t_R
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        fail "spares: no master $name"
    }
    return $master
}

proc is_spare {inst} {
    string match "$::spare_prefix*" [$inst getName]
}

proc is_logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_spare $inst]} {
        return 0
    }
    expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the registers that a clock net reaches through clock gates, buffers and inverters
proc spare_domain_registers {net} {
    set registers {}
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [is_spare $inst]} continue
            # a clock gate counts as sequential, so it is passed through before the register test
            if {[regexp {^(ICG|BUF|INV|CKINV|HB)} [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
                continue
            }
            if {[$master isSequential]} {
                lappend registers $inst
            }
        }
    }
    return $registers
}

# the net that a clock port reaches its registers by: the port's own net, or the output of the one mux
# or buffer that the port drives alone
proc spare_clock_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    return [$out getNet]
                }
            }
        }
    }
    return $net
}

proc spare_inst {name master_name x y} {
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL"} {
        fail "spares: $name exists already"
    }
    set inst [odb::dbInst_create $block [spare_master $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc spare_pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        fail "spares: [[$inst getMaster] getName] has no pin $name"
    }
    return $iterm
}

# nx by ny tiles over the die; clocks is a list of {kind clock_port}
proc place_spares {nx ny clocks report} {
    global spare_prefix spare_tie_low spare_tie_high spare_flop spare_gates
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set tile_x [expr {double([$die dx]) / $nx}]
    set tile_y [expr {double([$die dy]) / $ny}]

    # tiles with logic, and the logic cell nearest each tile's centre
    set tiles [dict create]
    foreach inst [$block getInsts] {
        if {![is_logic_cell $inst]} continue
        lassign [inst_centre $inst] x y
        set column [expr {min($nx - 1, max(0, int(($x - [$die xMin]) / $tile_x)))}]
        set row [expr {min($ny - 1, max(0, int(($y - [$die yMin]) / $tile_y)))}]
        set centre_x [expr {[$die xMin] + ($column + 0.5) * $tile_x}]
        set centre_y [expr {[$die yMin] + ($row + 0.5) * $tile_y}]
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        set key [format "r%dc%d" $row $column]
        if {![dict exists $tiles $key] || $distance < [lindex [dict get $tiles $key] 0]} {
            dict set tiles $key [list $distance $x $y]
        }
    }
    if {![dict size $tiles]} {
        fail "spares: no logic cell to place islands by"
    }

    # tiles with rows but no logic yet, where later buffers can go, take the row point nearest the centre
    set inset [ord::microns_to_dbu 2.0]
    set empty [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box dx] < 2 * $inset} continue
        set first [expr {max(0, int(([$box xMin] - [$die xMin]) / $tile_x))}]
        set last [expr {min($nx - 1, int(([$box xMax] - 1 - [$die xMin]) / $tile_x))}]
        set row_index [expr {min($ny - 1, max(0, int(([$box yMin] - [$die yMin]) / $tile_y)))}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set column $first} {$column <= $last} {incr column} {
            set key [format "r%dc%d" $row_index $column]
            if {[dict exists $tiles $key]} continue
            set centre_x [expr {[$die xMin] + ($column + 0.5) * $tile_x}]
            set centre_y [expr {[$die yMin] + ($row_index + 0.5) * $tile_y}]
            set low [expr {max([$box xMin] + $inset, int([$die xMin] + $column * $tile_x))}]
            set high [expr {min([$box xMax] - $inset, int([$die xMin] + ($column + 1) * $tile_x))}]
            if {$low > $high} continue
            set x [expr {int(min(max($centre_x, $low), $high))}]
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {![dict exists $empty $key] || $distance < [lindex [dict get $empty $key] 0]} {
                dict set empty $key [list $distance $x $y]
            }
        }
    }
    set tiles [dict merge $tiles $empty]
    puts "spares: [dict size $empty] islands in tiles without logic"

    # flops: each register's nearest island takes a flop for its clock
    set keys [dict keys $tiles]
    set anchors [lmap key $keys {lrange [dict get $tiles $key] 1 2}]
    set flops [dict create]
    foreach clock $clocks {
        lassign $clock kind port
        set clock_net [spare_clock_net $port]
        set registers [spare_domain_registers $clock_net]
        if {![llength $registers]} {
            fail "spares: no register on $port"
        }
        foreach inst $registers {
            lassign [inst_centre $inst] x y
            set best 0
            set best_distance 1e30
            set index 0
            foreach anchor $anchors {
                set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            dict set flops [lindex $keys $best] $kind $clock_net
        }
    }

    set row_height [[[lindex [$block getRows] 0] getBBox] dy]
    set lines {}
    set count 0
    foreach key [lsort -dictionary $keys] {
        lassign [dict get $tiles $key] distance x y
        set base "$spare_prefix${key}_"
        set cursor $x
        set y [expr {$y - $row_height / 2}]
        set line 0
        set cells {}
        set tie_net [odb::dbNet_create $block ${base}low]
        foreach {kind master} [list tie_lo $spare_tie_low tie_hi $spare_tie_high {*}$spare_gates] {
            set inst [spare_inst $base$kind $master $cursor [expr {$y + ($line % 2) * $row_height}]]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            if {$kind eq "tie_lo"} {
                [spare_pin $inst L] connect $tie_net
            }
            lappend cells $kind $inst
            set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
            incr line
        }
        if {[dict exists $flops $key]} {
            dict for {kind clock_net} [dict get $flops $key] {
                set inst [spare_inst $base$kind $spare_flop $cursor [expr {$y + ($line % 2) * $row_height}]]
                [spare_pin $inst D] connect $tie_net
                [spare_pin $inst CLK] connect $tie_net
                lappend cells $kind $inst
                set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
                incr line
            }
        }
        # two rows centred on the anchor, so that every kind stands within a few sites of it
        set widths {0 0}
        set index 0
        foreach {kind inst} $cells {
            lset widths [expr {$index % 2}] [expr {[lindex $widths [expr {$index % 2}]] + [[$inst getMaster] getWidth]}]
            incr index
        }
        set cursors [lmap width $widths {expr {$x - $width / 2}}]
        set index 0
        foreach {kind inst} $cells {
            set row [expr {$index % 2}]
            $inst setLocation [lindex $cursors $row] [expr {$y + $row * $row_height}]
            lset cursors $row [expr {[lindex $cursors $row] + [[$inst getMaster] getWidth]}]
            incr index
        }
        foreach {kind inst} $cells {
            set_dont_touch [$inst getName]
            incr count
        }
        set_dont_touch [$tie_net getName]
        lappend lines [format "%-8s %3d cells at %.3f %.3f um" $key [expr {[llength $cells] / 2}] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    global_connect
    set file [open $report w]
    puts $file [join $lines "\n"]
    close $file
    puts [format "spares: %d islands, %d cells" [llength $keys] $count]
}

# after detailed placement: the spares stay where they are
proc fix_spares {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_spare $inst]} {
            $inst setPlacementStatus FIRM
            incr count
        }
    }
    if {!$count} {
        fail "spares: none to fix in place"
    }
    puts "spares: $count fixed in place"
}
