add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# top grid
# Rails on M1 and M2 and M5 straps serve the top's own rows, at the partition's own M5 pitch. M6 and M7
# straps run over everything, the M6 pairs leaving 2.7 um either side of the middle line free for the
# trunk. M6 and M7 alone dropped 6.4% at the bumps in the trial, so M8 and M9, which carry no signals,
# are dense meshes under the bumps. Their straps run the die's length and stand 1 um apart, the least
# spacing that the rules allow wires that long. The M9 straps are the top's supply pins.
set m6_width 0.288
set m6_pitch 10.8
set m6_offset [expr {fmod($centre_y + 2.7 - $m6_width / 2, $m6_pitch)}]
set m7_width 0.544
set m7_pitch 10.0
set mesh_width 2.0
set mesh_pitch 6.0
set mesh_offset 0.25
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.096 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# default V6 arrays stand 34 nm apart where the rules ask for 45, and V8 arrays break the GDS check
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supply pins are the M5 straps, which the M6 straps cross.
define_pdn_grid -macro -name partitions -cells kudu_port -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M6}

# calendar SRAMs
# Upright, their supply stripes run along M4, so M5 straps across them reach every stripe.
define_pdn_grid -macro -name calendars -cells fakeram_256x64 -grid_over_boundary
add_pdn_stripe -grid calendars -layer M5 -width 0.12 -spacing 0.096 -pitch 2.16 -offset 0.54
add_pdn_connect -grid calendars -layers {M4 M5}
add_pdn_connect -grid calendars -layers {M5 M6}

pdngen

# bumps
# A checkerboard at the bump pitch, centred on the die, alternating VDD and VSS. Each bump feeds the M9
# straps of its net under its pad, at three points along each, and the points are written as the drop
# analysis's sources.
set bump_pitch 40.0
set bump_size 16.0
set columns [expr {int(floor($die_width / 2 / $bump_pitch))}]
set rows [expr {int(floor($die_height / 2 / $bump_pitch))}]
set bump_file [open $build/bumps.toml w]
puts $bump_file {[power]}
foreach net {VDD VSS} parity {0 1} {
    set straps [dict create]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict set straps [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
        }
    }
    set points {}
    for {set i -$columns} {$i <= $columns} {incr i} {
        for {set j -$rows} {$j <= $rows} {incr j} {
            if {($i + $j) % 2 != $parity} continue
            set x [expr {$die_width / 2 + $i * $bump_pitch}]
            set y [expr {$die_height / 2 + $j * $bump_pitch}]
            dict for {x0 x1} $straps {
                if {$x0 < $x - $bump_size / 2 || $x1 > $x + $bump_size / 2} continue
                foreach step {-1 0 1} {
                    lappend points [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] [expr {$y + $step * $bump_size / 3}]]
                }
            }
        }
    }
    if {![llength $points]} {
        fail "no M9 strap of $net lies under a bump"
    }
    puts $bump_file "sources.$net = \[\n    [join $points ",\n    "],\n\]"
}
close $bump_file
