source flow/lib.tcl
source flow/kudu_edf/setup.tcl

read_db $build/floorplan.odb
read_constraints $constraints
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

global_placement -timing_driven -routability_driven -density 0.5
# The top's chains are shortened within each gate's flops. The partition keeps the nearest-first order,
# whose 7.4 mm of chain has no target, since a new order there moved its clock tree and raised its power.
# Each top chain crosses the die from its ports at the west edge. It is walked from scan_out, so that
# its long way back lies on the scan_in side, where the functional input budget of 427 ps leaves about
# 250 ps more than the 533 ps output budget does on the scan_out side. Walked from scan_in, a chain
# that ended on an egress flop at the east edge left 9 ps of functional setup on scan_out[68].
stitch_scan_chains SDFH* $scan_chains horizontal 1 1

# The chain ports keep the places of release 1.4, which the floorplan gives them.

# spare cells, after global placement and the chains, so that neither moves for them
# (doc/specification.rst, "Spare cells")
source flow/spares.tcl
place_spares 21 9 {{dff_core core_clk} {dff_cfg cfg_clk}} $build/spares_place.rpt

# scan_en is held by case analysis, which repair passes over, so it is freed for its buffer tree
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

# The filing decision behind the merge register (late, horizon and full checks into the SRAM enable) is
# the longest path of the slice, and placement alone leaves it about 70 ps short with ideal clocks.
repair_timing -setup -setup_margin 10

detailed_placement
fix_spares
check_placement -verbose
check_macros {R0 MX MY}
check_supplies {VDD VSS}
check_constrained $build/place_constraints.rpt

estimate_parasitics -placement
report_clock_slack [concat core_clk cfg_clk [lmap port {0 1 2 3 4 5 6 7} {string cat pipe_clk_ $port}]] $build/place_slack.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build/place_paths.rpt
report_checks -path_delay min -group_path_count 5 > $build/place_hold.rpt
save_stage $build place
write_verilog -remove_cells [list $tap] $build/place.v
