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
set area [cell_area]
set core [core_box $site [expr {$area * $placement_growth}] $utilization $aspect $margin]
set die [list 0 0 [expr {[lindex $core 2] + [lindex $core 0]}] [expr {[lindex $core 3] + [lindex $core 1]}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, die %.3f x %.3f um" $area [lindex $die 2] [lindex $die 3]]

# pins
# Ingress, the pipe clock and the scan chains face the outer (north) edge, where the top's ports for them
# are. Everything from the top's band faces the inner (south) edge, wake too, because its synchronizer is a
# band flop. Configuration and time come from the west, the crossbar link heads for the slices east of the
# middle, and both clocks sit at the middle of their edge where the column tap and the ingress port are.
set width [lindex $die 2]
proc span {edge from to} {
    global width
    format "%s:%.2f-%.2f" $edge [expr {$from * $width}] [expr {$to * $width}]
}
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}
set ingress [concat [bus ing_desc 32] ing_valid ing_ready pipe_rst_n [lrange [bus ing_desc 64] 32 end]]
set_io_pin_constraint -pin_names $ingress -region [span top 0.30 0.70] -group -order
set_io_pin_constraint -pin_names pipe_clk -region [span top 0.49 0.51]
set_io_pin_constraint -pin_names [concat [bus scan_in 8] [bus scan_out 8]] -region [span top 0.74 0.86] -group -order
set configuration [concat cfg_valid cfg_write [bus cfg_addr 6] [bus cfg_wdata 32] [bus cfg_rdata 32] [bus time_now 16]]
set_io_pin_constraint -pin_names $configuration -region [span bottom 0.05 0.40] -group -order
set control [concat core_reset busy wake scan_en]
set_io_pin_constraint -pin_names $control -region [span bottom 0.40 0.48] -group -order
set_io_pin_constraint -pin_names core_clk -region [span bottom 0.49 0.51]
set crossbar [concat [bus xbar_credit 8] xbar_valid [bus xbar_desc 64]]
set_io_pin_constraint -pin_names $crossbar -region [span bottom 0.55 0.95] -group -order
place_pins -hor_layers M4 -ver_layers M3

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
