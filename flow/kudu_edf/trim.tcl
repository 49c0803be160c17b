set corners {SS FF}
source flow/lib.tcl
source flow/kudu_edf/setup.tcl
source flow/hold_trim.tcl

read_db $build/eco.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
# The trunk and the tree's upper levels stay on M6 and M7, as the clock stage laid them out.
set_routing_layers -signal M2-M7 -clock M6-M7

# modes and scenes
# Scenes are made before extraction, which hands its parasitics to the scenes that exist.
set_mode func
read_constraints $constraints
set_propagated_clock [all_clocks]
set scenes {ss ff}
set_mode shift
foreach corner {SS FF} {
    set views [list $ram_lib $port_views/kudu_port_[string tolower $corner].lib]
    define_scene shift_[string tolower $corner] -mode shift -liberty [scene_libraries $corner $views]
    lappend scenes shift_[string tolower $corner]
}
read_constraints constraints/kudu_edf.shift.sdc
set_propagated_clock [all_clocks]
set_mode func
set trim_lefs [concat [lmap name {asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a} {
    string cat $platform/lef/ $name .lef
}] $ram_lef $port_lef]
read_signoff_parasitics trim_input $trim_lefs

trim_hold_cells $scenes $hold_margin $port_hold_margin
check_supplies {VDD VSS}
save_stage $build trim
