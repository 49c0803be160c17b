add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# top grid
# Rails on M1 and M2 and M5 straps serve the top's own rows, at the partition's own M5 pitch. M6 and M7
# straps run over everything, the M6 pairs leaving 2.7 um either side of the middle line free for the
# trunk. M6 and M7 alone dropped 6.4% at the bumps in the trial, so M8 and M9, which carry no signals,
# are nearly solid meshes under the bumps. The M9 straps are the top's supply pins.
set m6_width 0.288
set m6_pitch 10.8
set m6_offset [expr {fmod($centre_y + 2.7 - $m6_width / 2, $m6_pitch)}]
set m7_width 0.544
set m7_pitch 10.0
set mesh_width 2.0
set mesh_pitch 5.0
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
# A checkerboard at the bump pitch, centred on the die. Each bump feeds the M9 strap of its net nearest to
# its centre, and the feed points go to the drop analysis with the pad's size.
set bump_pitch 40.0
set bump_size 16.0
foreach net {VDD VSS} parity {0 1} volts {0.7 0} {
    set channel [open $build/bumps_$net.csv w]
    set strap_centre [expr {$mesh_offset + $mesh_width / 2 + ($net eq "VDD" ? 0 : $mesh_pitch / 2)}]
    set columns [expr {int(floor($die_width / 2 / $bump_pitch))}]
    set rows [expr {int(floor($die_height / 2 / $bump_pitch))}]
    for {set i -$columns} {$i <= $columns} {incr i} {
        for {set j -$rows} {$j <= $rows} {incr j} {
            if {($i + $j) % 2 != $parity} continue
            set x [expr {$die_width / 2 + $i * $bump_pitch}]
            set y [expr {$die_height / 2 + $j * $bump_pitch}]
            set strap [expr {round(($x - $strap_centre) / $mesh_pitch) * $mesh_pitch + $strap_centre}]
            puts $channel [format "%.3f,%.3f,%.3f,%s" $strap $y $bump_size $volts]
        }
    }
    close $channel
}
