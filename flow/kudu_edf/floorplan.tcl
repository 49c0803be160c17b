source flow/lib.tcl
source flow/kudu_edf/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $ram_lef
read_lef $port_lef
read_verilog $build/synth.v
link_design $top
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# scan flops
set scan_en [[$block findBTerm scan_en] getNet]
set swapped [swap_scan_flops {^DFFHQNx([123])_ASAP7_75t_([RL])$} {SDFHx\1_ASAP7_75t_\2} $scan_exclude $scan_en]
set gates [connect_test_enables ICG*_ASAP7_75t_* SE $scan_en]
puts "scan: $swapped flops swapped, $gates clock gates on scan_en"

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        fail "no master $name"
    }
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# block sizes
lassign [master_size kudu_port] port_width port_height
lassign [master_size fakeram_256x64] ram_width ram_height

# placement steps
# An x step of 0.432 um keeps the partitions' M3 and M5 pins on the top's tracks (0.036, 0.048) and rows
# whole in sites (0.054). A y step of 2.16 um is eight rows and 45 M4 tracks.
set x_step 0.432
set y_step 2.16

# die
# The band height is set by its routing: about 1,030 wires cross its east end, 520 of them crossbar and
# 455 egress, and the SRAMs block M4 over 42 um of it. In trial global routes a band of 86 um ended
# without overflow but with 0.7% of the die above what detailed routing can fill, and one of 101.5 um
# with 0.1% (0.3% with the top's own netlist), so the band keeps about 100 um. The die is twice as wide
# as high. Channels take what the four columns leave, up to their limit, and the two ends the rest. The
# column pitch is a whole number of x steps, so every partition's pins fall on the same top tracks.
set band_height 100.0
set outer_margin 4.32
set end_margin 4.32
set channel_limit 12.0
set die_height [snap_up [expr {2 * $port_height + $band_height + 2 * $outer_margin}] $y_step]
set die_width [expr {2 * $die_height}]
set column_pitch [expr {$port_width + min($channel_limit, ($die_width - 4 * $port_width - 2 * $end_margin) / 3)}]
set channel [expr {floor($column_pitch / $x_step + 1e-6) * $x_step - $port_width}]
set west [snap [expr {($die_width - 4 * $port_width - 3 * $channel) / 2}] $x_step]
if {$channel < 0 || $west < $end_margin} {
    fail [format "partitions of %.3f um don't fit a die %.3f um wide" $port_width $die_width]
}
set band_low [expr {$outer_margin + $port_height}]
set band_high [expr {$die_height - $outer_margin - $port_height}]
set centre_y [expr {$die_height / 2}]
# the core stands two rows and eight sites in from the die, so rails and strap ends at its edge stay inside
set core_inset_y 0.54
set core_inset_x 0.432
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -site $site \
    -core_area [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, partition %.3f x %.3f um, band %.3f um, channel %.3f um, west end %.3f um" \
    $die_width $die_height $port_width $port_height [expr {$band_high - $band_low}] $channel $west]

# partitions
# North row R0 and south row MX, so ingress and pipe_clk face the die edge and the core_clk interface
# faces the band.
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_x [expr {$west + $column * ($port_width + $channel)}]
}
for {set port 0} {$port < 8} {incr port} {
    set x [lindex $column_x [expr {$port % 4}]]
    if {$port < 4} {
        place_macro -macro_name u_port_$port -location [list $x $band_high] -orientation R0
    } else {
        place_macro -macro_name u_port_$port -location [list $x $outer_margin] -orientation MX
    }
}

# process monitor keep-out
# No cells and no wiring below M5.
set keepout_size 20.0
set keepout_x [expr {0.4 * $die_width}]
set keepout [list [expr {$keepout_x - $keepout_size / 2}] [expr {$centre_y - $keepout_size / 2}] \
                  [expr {$keepout_x + $keepout_size / 2}] [expr {$centre_y + $keepout_size / 2}]]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4} {
    create_obstruction -region $keepout -layer $layer
}

# calendar SRAMs
# Each stands upright, centred on the band's middle line, a quarter of a partition width in from its
# column's edge. Pins face the column centre, where the column tap and the calendar gates sit, so the
# west slice of a column is mirrored (MY). An SRAM that would meet the keep-out moves off it, keeping a
# pin channel between the two.
set pin_channel 5.0
set ram_y [snap [expr {$centre_y - $ram_height / 2}] 0.27]
for {set slice 0} {$slice < 8} {incr slice} {
    set column [expr {$slice / 2}]
    set centre_x [expr {[lindex $column_x $column] + ($slice % 2 ? 0.75 : 0.25) * $port_width}]
    set x [expr {$centre_x - $ram_width / 2}]
    set orient [expr {$slice % 2 ? "R0" : "MY"}]
    if {$x < [lindex $keepout 2] + $pin_channel && $x + $ram_width > [lindex $keepout 0] - $pin_channel} {
        if {$centre_x > $keepout_x} {
            set x [expr {[lindex $keepout 2] + $pin_channel}]
        } else {
            set x [expr {[lindex $keepout 0] - $pin_channel - $ram_width}]
        }
    }
    set ram [lindex [get_cells -filter "ref_name == fakeram_256x64" u_slice_$slice.*] 0]
    if {$ram eq ""} {
        fail "no calendar SRAM in u_slice_$slice"
    }
    place_macro -macro_name [get_full_name $ram] -location [list [snap $x $x_step] $ram_y] -orientation $orient
}

# rows
# Rows are cut around the macros with the taps' halo, and then around the keep-out, so neither rails
# nor taps reach into it.
set row_halo 1.08
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo
set cut {}
foreach coordinate $keepout {
    lappend cut [ord::microns_to_dbu $coordinate]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [lindex $cut 1] || [$box yMin] >= [lindex $cut 3]} continue
    if {[$box xMax] <= [lindex $cut 0] || [$box xMin] >= [lindex $cut 2]} continue
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set site_width [$row_site getWidth]
    set left_sites [expr {([lindex $cut 0] - [$box xMin]) / $site_width}]
    set right_start [expr {int(ceil(double([lindex $cut 2]) / $site_width)) * $site_width}]
    set right_sites [expr {([$box xMax] - $right_start) / $site_width}]
    set y [$box yMin]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $row_site [$box xMin] $y $orient HORIZONTAL $left_sites $site_width
    }
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $row_site $right_start $y $orient HORIZONTAL $right_sites $site_width
    }
}

# clock trunk
source flow/kudu_edf/trunk_plan.tcl
reserve_trunk

# pipe clocks
# Each pipe_clk port stands on the die edge straight out from its partition's pipe_clk pin, and its scan
# mux is fixed between the two in the outer margin, so the pipe clock makes no detour on its way in.
for {set port 0} {$port < 8} {incr port} {
    set pin [[$block findInst u_port_$port] findITerm pipe_clk]
    set x [ord::dbu_to_microns [[$pin getBBox] xCenter]]
    set mux_y [expr {$port < 4 ? $die_height - $outer_margin / 2 : $outer_margin / 2}]
    place_at_site [$block findInst u_pipe_mux_$port.u_mux] $x $mux_y
}

# pins
# Every pin stands where release 1.4 put it, which the chip's floorplan was made for: ingress, pipe
# clocks and chains on each partition's outer edge, egress east across the band, and configuration,
# time, clocks and control from the west. Each takes its layer and shape from flow/kudu_edf/pins.lef,
# written from that release's LEF, since placing them again would follow the new netlist.
place_planned_pins flow/kudu_edf/pins.lef

# taps
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x $row_halo -halo_width_y $row_halo

source flow/kudu_edf/grid.tcl

check_macros {R0 MX MY}
check_supplies {VDD VSS}
save_stage $build floorplan
