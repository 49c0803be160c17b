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
# The local gates of the crosspoint entries get a buffer of their own beside each tap. It is fed from
# the branch ahead of the tap, one trunk level early, because below it the builder spreads 32 or more
# gates over the column and each gate has its own tree of 64 registers: fed from the tap, those
# registers ended 35 to 40 ps after the free tree's once routed. The pipe clock muxes take scan_clk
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

proc tap_branch {column name offset feed_net {cell BUFx12f_ASAP7_75t_L}} {
    global trunk trunk_sites
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] clock_$name]
    place_at_site $inst [dict get $trunk_sites free_$column x] [expr {[dict get $trunk_sites free_$column y] + $offset}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $feed_net
    set net [odb::dbNet_create [ord::get_db_block] core_clk_$name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

set ungated {}
set branch_nets {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [string match u_slice_*.g_crosspoint* [$inst getName]]} {
        set kind gates
        set offset -2.16
        set feed branch_[expr {[nearest_column $iterm] < 2 ? "west" : "east"}]
    } elseif {[regexp {^u_pipe_mux_([0-7])\.u_mux$} [$inst getName]  -> port]} {
        set column [expr {$port % 4}]
        set offset [expr {$port < 4 ? 1.62 : 1.89}]
        set feed_net [[[dict get $trunk branch_[expr {$column < 2 ? "west" : "east"}]] findITerm Y] getNet]
        set net [tap_branch $column pipe_$port $offset $feed_net BUFx16f_ASAP7_75t_L]
        set inst [driver $net]
        move_load $iterm $net
        lappend trunk_insts $inst
        lappend trunk_nets $net
        continue
    } else {
        lappend ungated $iterm
        continue
    }
    set column [nearest_column $iterm]
    if {![dict exists $branch_nets $kind,$column]} {
        set feed_net [[[dict get $trunk $feed] findITerm Y] getNet]
        dict set branch_nets $kind,$column [tap_branch $column ${kind}_$column $offset $feed_net]
    }
    move_load $iterm [dict get $branch_nets $kind,$column]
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

# The trees are built from the leaves up, one call for each depth of listed gates below a net, so that
# a tree knows the delay of the gates and trees below its sinks and balances them against its
# registers. Built in one call, the column trees ended their gated registers up to 130 ps late.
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
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
foreach depth [lsort -integer [dict keys $by_depth]] {
    build_clock_tree $clock_buffers BUFx12f_ASAP7_75t_L 40 [lmap net [dict get $by_depth $depth] {$net getName}]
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
# The partitions' registers are the reference: each partition clock pin's arrival plus the partition's
# own tree, from its timing view at the pin's slew. A top tree that ends earlier gets buffers ahead of
# its registers, after its root cell, so that the regional gates keep their early clock. One that ends
# later is reported.
set view $port_views/kudu_port_ss.lib
set partition_registers {}
for {set port 0} {$port < 8} {incr port} {
    set pin [get_pins u_port_$port/core_clk]
    lappend partition_registers [expr {[clock_arrival $pin core_clk ss] + [internal_latency $view core_clk [get_property $pin slew_max]]}]
}
set target [mean $partition_registers]
set delay_cell BUFx2_ASAP7_75t_R
set tree_roots [dict create]
for {set column 0} {$column < 4} {incr column} {
    dict set tree_roots free_$column [dict get $trunk free_$column]
}
for {set slice 0} {$slice < 8} {incr slice} {
    dict set tree_roots calendar_$slice [dict get $gates calendar_$slice]
}
foreach {key net} $branch_nets {
    lassign [split $key ,] kind column
    if {$kind eq "gates"} {
        dict set tree_roots gates_$column [driver $net]
    }
}

proc tree_mean {root clock} {
    mean [lmap pin [registers_below [output_net $root]] {clock_arrival $pin $clock ss}]
}

# The delay buffers stand at the far end of the root's wire, beside the tree's first buffer, so that
# the root cell drives the wire. Each adds 25 to 30 ps at SS. The first round adds half the buffers
# that a step of 30 ps asks for, and later rounds go by the step measured. Buffers are added while a
# tree ends half a step or more before its target.
proc delay_tree {root clock target} {
    global delay_cell
    set step 30.0
    set added 0
    for {set round 0} {$round < 6} {incr round} {
        set before [tree_mean $root $clock]
        set count [expr {int(round(($target - $before) / $step))}]
        if {$count < 1} break
        if {$round == 0} {
            set count [expr {max(1, $count / 2)}]
        }
        unset_dont_touch [$root getName]
        for {set index 0} {$index < $count} {incr index} {
            set net [output_net $root]
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    set box [[$iterm getInst] getBBox]
                }
            }
            insert_buffer -buffer_cell $delay_cell -net [$net getName] -buffer_name clock_delay \
                -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
        }
        set_dont_touch [$root getName]
        incr added $count
        estimate_parasitics -placement
        set step [expr {max(5.0, ([tree_mean $root $clock] - $before) / $count)}]
    }
    return $added
}

set balance {}
dict for {name root} $tree_roots {
    set before [tree_mean $root core_clk]
    set added [delay_tree $root core_clk $target]
    lappend balance [format "%-34s %8.1f %8.1f %8d" $name $before [tree_mean $root core_clk] $added]
}

# cfg_clk
# Its registers are balanced to the core_clk registers of the top, with which they exchange data.
set core_registers {}
dict for {name root} $tree_roots {
    lappend core_registers {*}[lmap pin [registers_below [output_net $root]] {clock_arrival $pin core_clk ss}]
}
set before [tree_mean $cfg_mux cfg_clk]
set added [delay_tree $cfg_mux cfg_clk [mean $core_registers]]
lappend balance [format "%-34s %8.1f %8.1f %8d" cfg_clk $before [tree_mean $cfg_mux cfg_clk] $added]

# port budgets
# The constraints are read again with the tree standing, so that port delays follow its mean arrival.
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
# Hold is repaired with scan_en free, so that shift paths get their buffers too.
repair_timing -setup -setup_margin 5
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
lappend lines [format "%-34s %8s %8s %8s" "balance at ss (ps)" before after buffers] {*}$balance
foreach scene {ss ff} {
    set view $port_views/kudu_port_$scene.lib
    set slew [expr {$scene eq "ss" ? "slew_max" : "slew_min"}]
    set rows {}
    set top {}
    dict for {name root} $tree_roots {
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
