set corners {SS FF}
source flow/lib.tcl
source flow/kudu_edf/setup.tcl

read_db $build/place.odb
read_constraints $constraints
source $platform/setRC.tcl

# Nets of the clock network that reach no register or macro (trunk, gates and the tree's upper levels)
# are routed and priced on M6 and M7. Leaf wires are estimated on M5, where the platform's clock
# average of 51 ohm/um is far above the 19 of the layers that carry them.
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -layer M5

source flow/kudu_edf/trunk_plan.tcl
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set gates [regional_gates]
set mux [dict get $gates mux]
set mux_net [output_net $mux]

# trunk runs
# The obstructions that kept the runs free are taken away for the trunk's own wires.
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in {M6 M7}} {
        odb::dbObstruction_destroy $obstruction
    }
}

# trunk buffers
# They are made at the plan's sites from the die centre outwards and fixed there, in place of the
# blockages that kept the sites free (the keep-out's larger blockage stays). Each column tap drives its
# four regional gates and a buffer on the free site below it, which roots the column's ungated tree.
dict for {name where} $trunk_sites {
    set x [ord::microns_to_dbu [dict get $where x]]
    set y [ord::microns_to_dbu [dict get $where y]]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] < $x && $x < [$box xMax] && [$box yMin] < $y && $y < [$box yMax] && [$box getDX] < [ord::microns_to_dbu 10]} {
            odb::dbBlockage_destroy $blockage
        }
    }
}
set trunk_cell BUFx16f_ASAP7_75t_L
set trunk_insts {}
set trunk_nets {}
proc trunk_buffer {name} {
    global trunk_cell trunk_sites trunk_insts
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $trunk_cell] clock_trunk_$name]
    place_at_site $inst [dict get $trunk_sites $name x] [dict get $trunk_sites $name y]
    lappend trunk_insts $inst
    return $inst
}

proc drive {inst name} {
    global trunk_nets
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend trunk_nets $net
    return $net
}

proc move_load {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

set sinks {}
set regional [dict values [dict remove $gates mux]]
foreach iterm [$mux_net getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ni $regional} {
        lappend sinks $iterm
    }
}

foreach name {root branch_west branch_east tap_0 tap_1 tap_2 tap_3 free_0 free_1 free_2 free_3 repeater entry} {
    dict set trunk $name [trunk_buffer $name]
}
foreach {from to} {mux entry entry repeater repeater root} {
    if {$from eq "mux"} {
        set net $mux_net
    } else {
        set net [drive [dict get $trunk $from] core_clk_$from]
    }
    [[dict get $trunk $to] findITerm A] connect $net
}
set root_net [drive [dict get $trunk root] core_clk_root]
foreach side {west east} first {0 2} {
    [[dict get $trunk branch_$side] findITerm A] connect $root_net
    set branch_net [drive [dict get $trunk branch_$side] core_clk_branch_$side]
    foreach column [list $first [expr {$first + 1}]] {
        [[dict get $trunk tap_$column] findITerm A] connect $branch_net
    }
}
set tap_x {}
for {set column 0} {$column < 4} {incr column} {
    set tap_net [drive [dict get $trunk tap_$column] core_clk_tap_$column]
    foreach gate [list port_$column port_[expr {$column + 4}] calendar_[expr {2 * $column}] calendar_[expr {2 * $column + 1}]] {
        move_load [[dict get $gates $gate] findITerm CLK] $tap_net
    }
    [[dict get $trunk free_$column] findITerm A] connect $tap_net
    dict set free_nets $column [drive [dict get $trunk free_$column] core_clk_free_$column]
    lappend tap_x [dict get $trunk_sites tap_$column x]
}

# crosspoint gates and pipe clock muxes
# The local gates of the crosspoint entries get a buffer of their own for each column, fed from the
# branch of their slice's calendar gate, so that a crosspoint and the merge register that takes its head
# share the trunk down to the branch. It is fed one trunk level ahead of the tap, because below it the
# builder spreads 32 gates over up to 110 um and each gate has its own tree of 64 registers: fed from
# the tap, those registers ended 35 to 40 ps after the free tree's once routed. The pipe clock muxes take scan_clk
# from the core root for shift mode. Each gets a buffer of its own beside its column's tap, fed from
# the branch as the crosspoint gates are, which drives the 110 um to the die edge alone on the
# trunk's wide wires. With a built tree there, fed from the tap, the pipe clock pins came 65 to 100 ps
# after the core clock pins in shift mode, and without the tree still 44 ps after them at SS.
proc nearest_column {iterm} {
    global tap_x
    set x [ord::dbu_to_microns [[[$iterm getInst] getBBox] xCenter]]
    set nearest 0
    for {set column 1} {$column < 4} {incr column} {
        if {abs($x - [lindex $tap_x $column]) < abs($x - [lindex $tap_x $nearest])} {
            set nearest $column
        }
    }
    return $nearest
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
}

proc tap_branch {column name offset feed_net {cell BUFx12f_ASAP7_75t_L} {x ""}} {
    global trunk trunk_sites
    if {$x eq ""} {
        set x [dict get $trunk_sites free_$column x]
    }
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] clock_$name]
    place_at_site $inst $x [expr {[dict get $trunk_sites free_$column y] + $offset}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $feed_net
    set net [odb::dbNet_create [ord::get_db_block] core_clk_$name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

set ungated {}
set gate_sinks [dict create]
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [regexp {^u_slice_([0-7])\.g_crosspoint} [$inst getName] -> slice]} {
        dict lappend gate_sinks [expr {$slice / 2}] $iterm
    } elseif {[regexp {^u_pipe_mux_([0-7])\.u_mux$} [$inst getName]  -> port]} {
        set column [expr {$port % 4}]
        set offset [expr {$port < 4 ? 1.62 : 1.89}]
        set feed_net [[[dict get $trunk branch_[expr {$column < 2 ? "west" : "east"}]] findITerm Y] getNet]
        set net [tap_branch $column pipe_$port $offset $feed_net BUFx16f_ASAP7_75t_L]
        set inst [driver $net]
        move_load $iterm $net
        lappend trunk_insts $inst
        lappend trunk_nets $net
    } else {
        lappend ungated $iterm
    }
}

# A column's crosspoint gate buffer stands on its branch's middle line at the mean x of its gates, held
# between the branch's two taps, where the branch wire already runs. Beside the tap, slices 0 and 1's
# gates lay 60 to 110 um east of it, and their registers ended 20 ps after the others'.
set branch_nets {}
dict for {column iterms} $gate_sinks {
    set side [expr {$column < 2 ? "west" : "east"}]
    set first [expr {$column < 2 ? 0 : 2}]
    set low [dict get $trunk_sites tap_$first x]
    set high [dict get $trunk_sites tap_[expr {$first + 1}] x]
    set x [mean [lmap iterm $iterms {ord::dbu_to_microns [[[$iterm getInst] getBBox] xCenter]}]]
    set x [expr {min(max($x, $low), $high)}]
    set feed_net [[[dict get $trunk branch_$side] findITerm Y] getNet]
    set net [tap_branch $column gates_$column -2.16 $feed_net BUFx12f_ASAP7_75t_L $x]
    dict set branch_nets gates,$column $net
    foreach iterm $iterms {
        move_load $iterm $net
    }
}
set sinks $ungated

# ungated sinks
# Each goes to the free tree of the nearest tap.
foreach iterm $sinks {
    set x [ord::dbu_to_microns [[[$iterm getInst] getBBox] xCenter]]
    set nearest 0
    for {set column 1} {$column < 4} {incr column} {
        if {abs($x - [lindex $tap_x $column]) < abs($x - [lindex $tap_x $nearest])} {
            set nearest $column
        }
    }
    move_load $iterm [dict get $free_nets $nearest]
}
set leftover [llength [$mux_net getITerms]]
if {$leftover != 2} {
    fail "the core_clk mux still drives [expr {$leftover - 1}] pins"
}

# trunk cells and wires
# The scan mux and the regional gates take LVT, as the trunk buffers do, and the trunk nets twice the
# width and spacing. All of them are kept from later repairs.
foreach inst [concat $regional $mux] {
    if {[regsub {_R$} [[$inst getMaster] getName] _L fast]} {
        replace_cell [$inst getName] $fast
    }
}
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach inst [concat $trunk_insts $regional $mux] {
    set_dont_touch [$inst getName]
}
foreach net [concat $trunk_nets $mux_net] {
    if {$net ni [dict values $free_nets]} {
        set_dont_touch [$net getName]
    }
}

# calendar SRAMs
# The tree builder would put them on an early tree of macros, so their clock pins come off before it
# and go onto the register tree after.
foreach slice {0 1 2 3 4 5 6 7} {
    set gate_net [output_net [dict get $gates calendar_$slice]]
    foreach iterm [$gate_net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "fakeram_256x64"} {
            dict set ram_clocks $slice $iterm
            $iterm disconnect
        }
    }
}

# leaf trees
# A gated net gets a tree only if it is listed. The builder starts every tree with a buffer, 950 more
# for the local gates of three to six registers each, so only gates with more loads are listed. Repair
# sizes the local gates up instead, which kept their clock slew under 75 ps at SS. The partition gates
# drive one pin each.
set gate_fanout 8

# A gate whose few loads lie far apart, as the egress registers at the east edge do from a gate beside
# their free tree, gets a tree too, or its wire breaks the clock slew limit.
set gate_span 15.0
proc load_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    expr {[ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
        + [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}
}
set leaf_nets [concat [dict values $free_nets] [dict values $branch_nets]]
set port_gates [lmap port {0 1 2 3 4 5 6 7} {dict get $gates port_$port}]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $port_gates} continue
    set net [output_net $inst]
    if {[llength [$net getITerms]] > $gate_fanout + 1 || [load_span $net] > $gate_span} {
        lappend leaf_nets $net
    }
}
set cfg_mux [[lindex [[[$block findBTerm cfg_clk] getNet] getITerms] 0] getInst]
lappend leaf_nets [output_net $cfg_mux]

# target
# Every region of core_clk at the top (a calendar gate's, a column's crosspoint gates' and a column's
# free tree) is built to the arrival of the partitions' registers: each partition clock pin's arrival on
# the built trunk plus the partition's own tree, from its timing view at the pin's slew.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set view $port_views/kudu_port_ss.lib
set partition_registers {}
for {set port 0} {$port < 8} {incr port} {
    set pin [get_pins u_port_$port/core_clk]
    lappend partition_registers [expr {[clock_arrival $pin core_clk ss] + [internal_latency $view core_clk [get_property $pin slew_max]]}]
}
# Routing moves both ends. In release 1.5's two layouts the partitions' registers arrived 10.3 and 9.9 ps
# later on the routed top than on these placement estimates, and the regions' medians 4.7 and 4.2 ps later
# on average, so free_0 ended 16.3 and 20.6 ps early against a window of 20 ps. The regions are built to
# 6 ps past the estimate, the difference of the two.
set routing_allowance 6.0
set target [expr {[mean $partition_registers] + $routing_allowance}]

set regions [dict create]
for {set slice 0} {$slice < 8} {incr slice} {
    dict set regions calendar_$slice [dict get $gates calendar_$slice]
}
for {set column 0} {$column < 4} {incr column} {
    dict set regions gates_$column [driver [dict get $branch_nets gates,$column]]
}
for {set column 0} {$column < 4} {incr column} {
    dict set regions free_$column [dict get $trunk free_$column]
}
set region_nets [lmap root [dict values $regions] {output_net $root}]

proc median {values} {
    set values [lsort -real $values]
    set middle [expr {[llength $values] / 2}]
    if {[llength $values] % 2} {
        return [lindex $values $middle]
    }
    expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2}
}

proc region_arrivals {root {scene ss}} {
    lmap pin [registers_below [output_net $root]] {clock_arrival $pin core_clk $scene}
}

# clock cells from a region's root to its deepest register, local gates included
proc region_depth {net} {
    set deepest 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} {
            set deepest [expr {max($deepest, 1 + [region_depth [output_net $inst]])}]
        }
    }
    return $deepest
}

# The trees are built from the leaves up, one depth of listed gates below a net at a time, so that a
# tree knows the delay of the gates and trees below its sinks and balances them against its registers.
# Built in one call, the column trees ended their gated registers up to 130 ps late.
proc gate_depth {net} {
    global leaf_nets
    set depth 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
        set below [output_net [$iterm getInst]]
        if {$below in $leaf_nets} {
            set depth [expr {max($depth, 1 + [gate_depth $below])}]
        }
    }
    return $depth
}
set by_depth [dict create]
foreach net $leaf_nets {
    dict lappend by_depth [gate_depth $net] $net
}

# Each region's tree is built in a call of its own. Built together, the builder's trees of one region
# took up room and wires that another then had to go round, so which calendar ended 20 to 30 ps late
# changed with the order and the set of nets in the call. A region passes when its median register
# ends by the target, its last by the target and half the standard skew bound, and its depth is within
# the bound. One that fails is built once more with the strong cells only and a tighter skew. The first
# build that passes is kept, else the one within the depth bound, else the earlier. Six cells is the
# deepest tree that can fit the 148 ps below a calendar gate's own delay at 22 ps a level.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set region_builds [dict create \
    standard [list $clock_buffers BUFx12f_ASAP7_75t_L 40] \
    strong [list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} BUFx16f_ASAP7_75t_L 20]]
set depth_bound 6
set late_bound 20.0
set region_trees [dict create]

# buffers of a region's own tree, down to its registers and local gates
proc region_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst]} {
            lappend found [[$inst getMaster] getName] {*}[region_buffers [output_net $inst]]
        }
    }
    return $found
}

proc build_tree {name root build} {
    global region_builds
    set net [output_net $root]
    lassign [dict get $region_builds $build] buffers root_cell skew
    build_clock_tree $buffers $root_cell $skew [list [$net getName]]
    estimate_parasitics -placement

    # A second build must replace the first tree, not grow below it.
    set allowed [concat $buffers $root_cell]
    foreach master [region_buffers $net] {
        if {$master ni $allowed} {
            fail "the $build tree of $name holds $master, which that build does not use"
        }
    }
    set arrivals [region_arrivals $root]
    list [median $arrivals] [tcl::mathfunc::max {*}$arrivals] [region_depth $net]
}

proc passes {figures} {
    global target depth_bound late_bound
    lassign $figures late last depth
    expr {$late <= $target && $last <= $target + $late_bound && $depth <= $depth_bound}
}

proc build_region {name root} {
    global depth_bound
    set tried {}
    foreach build {standard strong} {
        set figures [build_tree $name $root $build]
        dict set tried $build $figures
        if {[passes $figures]} {
            break
        }
    }
    if {[passes $figures]} {
        set kept $build
    } else {
        set order [lsort -stride 2 -index 1 -command {apply {{a b} {
            global depth_bound
            lassign $a late_a last_a depth_a
            lassign $b late_b last_b depth_b
            set deep_a [expr {$depth_a > $depth_bound}]
            set deep_b [expr {$depth_b > $depth_bound}]
            if {$deep_a != $deep_b} {
                return [expr {$deep_a - $deep_b}]
            }
            expr {$late_a < $late_b ? -1 : $late_a > $late_b}
        }}} $tried]
        set kept [lindex $order 0]
        if {$kept ne "strong"} {
            dict set tried again [build_tree $name $root $kept]
        }
    }
    global region_trees
    dict set region_trees $name [list $kept $tried]
}

foreach depth [lsort -integer [dict keys $by_depth]] {
    set plain {}
    foreach net [dict get $by_depth $depth] {
        if {$net ni $region_nets} {
            lappend plain [$net getName]
        }
    }
    if {[llength $plain]} {
        build_clock_tree {*}[dict get $region_builds standard] $plain
    }
    dict for {name root} $regions {
        if {[output_net $root] in [dict get $by_depth $depth]} {
            build_region $name $root
        }
    }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clocks onto the register tree
# Each SRAM gets a buffer of its own beside the leaf of its calendar tree nearest to its clock pin, fed
# from the same net. Its clock pin is as large as 25 flops', and on the leaf it slowed that leaf's
# registers and came 37 ps after them.
proc leaf_nets_below {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_clock_buffer $inst]} {
                lappend nets [output_net $inst]
            } elseif {[is_register $inst]} {
                set registers 1
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_distance {net x y} {
    set box [[driver $net] getBBox]
    expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}
}

dict for {slice iterm} $ram_clocks {
    lassign [$iterm getAvgXY] found x y
    set gate [dict get $gates calendar_$slice]
    set nearest ""
    foreach net [leaf_nets_below [output_net $gate]] {
        if {$nearest eq "" || [driver_distance $net $x $y] < [driver_distance $nearest $x $y]} {
            set nearest $net
        }
    }
    if {$nearest eq ""} {
        fail "the calendar tree of u_slice_$slice has no leaf"
    }
    set leaf [driver $nearest]
    if {$leaf eq $gate} {
        $iterm connect $nearest
        continue
    }
    set buffer [odb::dbInst_create $block [$leaf getMaster] clock_ram_$slice]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    set net [odb::dbNet_create $block core_clk_ram_$slice]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
}
estimate_parasitics -placement

# balance
# A region that ends before its target gets buffers ahead of its registers, after its root cell, so
# that the regional gates keep their early clock. The delay buffers stand at the far end of the root's
# wire, beside the tree's first buffer, so that the root cell drives the wire. A BUFx2 adds 25 to 30 ps
# at SS. The first round adds half the buffers that a step of 30 ps asks for, and later rounds go by the
# step measured. The last buffer is then sized up, or taken out again, where that brings the median
# nearer the target, or moved beside the root so that it drives the wire, since one buffer more or less
# can miss the target by 15 ps.
set delay_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

proc tree_median {root clock} {
    median [lmap pin [registers_below [output_net $root]] {clock_arrival $pin $clock ss}]
}

proc add_delay {root} {
    global delay_cells
    set net [output_net $root]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
        }
    }
    unset_dont_touch [$root getName]
    set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -net [$net getName] -buffer_name clock_delay \
        -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]]
    set_dont_touch [$root getName]
    return [get_name $buffer]
}

proc delay_tree {root clock target} {
    global delay_cells
    set step 30.0
    set added {}
    for {set round 0} {$round < 6} {incr round} {
        set before [tree_median $root $clock]
        set count [expr {int(round(($target - $before) / $step))}]
        if {$count < 1} break
        if {$round == 0} {
            set count [expr {max(1, $count / 2)}]
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend added [add_delay $root]
        }
        estimate_parasitics -placement
        set step [expr {max(5.0, ([tree_median $root $clock] - $before) / $count)}]
    }

    # trim
    set miss [expr {[tree_median $root $clock] - $target}]
    set fresh 0
    if {abs($miss) < 3.0 || ($miss > 0 && ![llength $added])} {
        return [llength $added]
    }
    if {$miss < 0} {
        lappend added [add_delay $root]
        set fresh 1
        estimate_parasitics -placement
    }
    set last [lindex $added end]
    set inst [[ord::get_db_block] findInst $last]
    set far [$inst getLocation]
    set near [[$root getBBox] xMin]
    set near [list $near [[$root getBBox] yMin]]
    set best [list [lindex $delay_cells 0] $far [expr {abs([tree_median $root $clock] - $target)}]]
    foreach cell $delay_cells {
        replace_cell $last $cell
        foreach place [list $far $near] {
            $inst setLocation {*}$place
            estimate_parasitics -placement
            set error [expr {abs([tree_median $root $clock] - $target)}]
            if {$error < [lindex $best 2]} {
                set best [list $cell $place $error]
            }
        }
    }
    replace_cell $last [lindex $best 0]
    $inst setLocation {*}[lindex $best 1]
    estimate_parasitics -placement
    if {$fresh && abs($miss) < [lindex $best 2]} {
        remove_buffers $last
        set added [lrange $added 0 end-1]
        estimate_parasitics -placement
    }
    return [llength $added]
}

set balance {}
dict for {name root} $regions {
    set before [tree_median $root core_clk]
    set added [delay_tree $root core_clk $target]
    lappend balance [format "%-34s %8.1f %8.1f %8d" $name $before [tree_median $root core_clk] $added]
}

# cfg_clk
# Its registers are balanced to the core_clk registers of the top, with which they exchange data.
set core_registers {}
dict for {name root} $regions {
    lappend core_registers {*}[lmap pin [registers_below [output_net $root]] {clock_arrival $pin core_clk ss}]
}
set before [tree_median $cfg_mux cfg_clk]
set added [delay_tree $cfg_mux cfg_clk [median $core_registers]]
lappend balance [format "%-34s %8.1f %8.1f %8d" cfg_clk $before [tree_median $cfg_mux cfg_clk] $added]

# port budgets
# The constraints are read again with the tree standing, so that port delays follow its mean arrival.
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
# Hold is repaired with scan_en free, so that shift paths get their buffers too.
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
with_hold_cells {repair_timing -hold -hold_margin $hold_margin}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_connect
check_placement -verbose
check_macros {R0 MX MY}
check_supplies {VDD VSS}
check_keepout
check_constrained $build/cts_constraints.rpt

# reports
estimate_parasitics -placement
set clocks [concat core_clk cfg_clk [lmap port {0 1 2 3 4 5 6 7} {string cat pipe_clk_ $port}]]
report_clock_slack $clocks $build/cts_slack.rpt
set channel [open $build/cts_slack.rpt a]
foreach scene {ss ff} {
    puts $channel [format "%-10s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps  tns %10.1f ps" $scene \
        [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
        [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
}
close $channel
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -scenes ff > $build/cts_hold.rpt
report_cts -out_file $build/cts_tree.rpt

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    format "%8.1f %8.1f %8.1f %8.1f" $low [mean $values] $high [expr {$high - $low}]
}

# insertion and skew
# The partitions' registers are reckoned as in the balance, from each scene's own view.
set counts [dict create trunk 0 tree 0 delay 0 hold 0]
foreach inst [$block getInsts] {
    foreach {kind pattern} {trunk clock_trunk_* tree clkbuf_* delay clock_delay* hold hold*} {
        if {[string match $pattern [$inst getName]]} {
            dict incr counts $kind
        }
    }
}
set lines [list "cells added [expr {[llength [$block getInsts]] - $cells_before}]: [join [lmap {kind count} $counts {string cat "$count $kind"}] {, }]" ""]
lappend lines [format "%-34s %8.1f" "target at ss (ps)" $target] ""
lappend lines [format "%-34s %8s %8s %8s %8s" "region trees at ss (ps)" build median last depth]
dict for {name record} $region_trees {
    lassign $record kept tried
    dict for {attempt figures} $tried {
        lappend lines [format "%-34s %8s %8.1f %8.1f %8d" $name $attempt {*}$figures]
    }
    lappend lines [format "%-34s %8s" $name "kept $kept"]
}
lappend lines "" [format "%-34s %8s %8s %8s" "balance at ss (ps)" before after buffers] {*}$balance
foreach scene {ss ff} {
    set view $port_views/kudu_port_$scene.lib
    set slew [expr {$scene eq "ss" ? "slew_max" : "slew_min"}]
    set rows {}
    set top {}
    dict for {name root} $regions {
        set arrivals [lmap pin [registers_below [output_net $root]] {clock_arrival $pin core_clk $scene}]
        lappend rows [format "%-34s %s" "$name registers" [spread $arrivals]]
        lappend top {*}$arrivals
    }
    set pins {}
    set inside {}
    for {set port 0} {$port < 8} {incr port} {
        set pin [get_pins u_port_$port/core_clk]
        lappend pins [clock_arrival $pin core_clk $scene]
        lappend inside [expr {[lindex $pins end] + [internal_latency $view core_clk [get_property $pin $slew]]}]
    }
    set regional [lmap {name inst} [dict remove $gates mux] {clock_arrival [get_pins [$inst getName]/CLK] core_clk $scene}]
    set rams [lmap iterm [dict values $ram_clocks] {clock_arrival [get_pins [[$iterm getInst] getName]/clk] core_clk $scene}]
    set cfg [lmap pin [registers_below [output_net $cfg_mux]] {clock_arrival $pin cfg_clk $scene}]
    lappend lines "" [format "%-34s %8s %8s %8s %8s" "$scene arrival (ps)" min mean max spread]
    lappend lines [format "%-34s %s" "core_clk top registers" [spread $top]]
    lappend lines [format "%-34s %s" "core_clk partition registers" [spread $inside]]
    lappend lines [format "%-34s %s" "core_clk registers of both levels" [spread [concat $top $inside]]]
    lappend lines [format "%-34s %s" "core_clk partition pins" [spread $pins]]
    lappend lines [format "%-34s %s" "core_clk regional gates" [spread $regional]]
    lappend lines [format "%-34s %s" "core_clk SRAM clocks" [spread $rams]]
    lappend lines [format "%-34s %s" "cfg_clk registers" [spread $cfg]]
    lappend lines {*}$rows
}
lappend lines "" [format "%-34s %8s %8s" "arrival (ps)" ss ff]
dict for {name inst} [lsort -stride 2 -index 0 [dict remove $gates mux]] {
    set pin [get_pins [$inst getName]/CLK]
    lappend lines [format "%-34s %8.1f %8.1f" "gate $name" [clock_arrival $pin core_clk ss] [clock_arrival $pin core_clk ff]]
}
for {set port 0} {$port < 8} {incr port} {
    set pin [get_pins u_port_$port/core_clk]
    lappend lines [format "%-34s %8.1f %8.1f" u_port_$port/core_clk [clock_arrival $pin core_clk ss] [clock_arrival $pin core_clk ff]]
}
dict for {slice iterm} $ram_clocks {
    set pin [get_pins [[$iterm getInst] getName]/clk]
    lappend lines [format "%-34s %8.1f %8.1f" "u_slice_$slice SRAM clk" [clock_arrival $pin core_clk ss] [clock_arrival $pin core_clk ff]]
}
set channel [open $build/cts_clocks.rpt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

source flow/kudu_edf/clock_report.tcl
report_core_clock $build/cts_core_clock.rpt "core_clk after the clock stage, placement estimates" {ss ss ff ff}

# The tool's own figures count the regional gates as sinks, whose early clock is by design.
foreach scene {ss ff} {
    report_clock_latency -scenes $scene -include_internal_latency >> $build/cts_clocks.rpt
    report_clock_skew -scenes $scene >> $build/cts_clocks.rpt
}

# The functional constraints' cut through the pipe clock muxes would stay, so it is undone first.
unset_disable_timing -from B1 -to Y [get_cells {u_pipe_mux_*.u_mux}]
read_constraints constraints/kudu_edf.shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_shift_pins $build/cts_shift_pins.rpt "scan_clk at the partition clock pins after the clock stage, placement estimates" {ss ss ff ff}

save_stage $build cts
