source flow/lib.tcl
source flow/kudu_port/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog $build/synth.v
link_design $top
read_constraints $constraints
source $platform/setRC.tcl

# scan flops
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped [swap_scan_flops {^DFFHQNx([123])_ASAP7_75t_([RL])$} {SDFHx\1_ASAP7_75t_\2} $scan_exclude $scan_en]
set gates [connect_test_enables ICG*_ASAP7_75t_* SE $scan_en]
puts "scan: $swapped flops swapped, $gates clock gates on scan_en"

# die and rows
set die [list 0 0 {*}$outline]
set core [core_box $site $die $margin]
initialize_floorplan -die_area $die -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl
set area [cell_area]
set rows_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
puts [format "floorplan: cells %.1f um2, die %.3f x %.3f um, %.1f%% of the rows" $area [lindex $die 2] [lindex $die 3] [expr {100 * $area / $rows_area}]]

# pins
# Ingress, the pipe clock and the scan chains face the outer (north) edge, where the top's ports for them
# are. Everything from the top's band faces the inner (south) edge, wake too, because its synchronizer is a
# band flop. Configuration and time come from the west, the crossbar link heads for the slices east of the
# middle, and both clocks sit at the middle of their edge where the column tap and the ingress port are.
# Each pin stands where release 1.4 put it, as the chip's floorplan and the top's were made for it, and
# takes its layer and shape from flow/kudu_port/pins.lef, written from that release's LEF.
place_planned_pins flow/kudu_port/pins.lef

# taps
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap

# power grid
# Rails on M1 and M2, and M5 straps that reach the die edge as the supply pins for the top's M6 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 6.0 -offset 1.5 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

check_supplies {VDD VSS}
save_stage $build floorplan
