set corners {SS FF}
source flow/lib.tcl
source flow/kudu_port/setup.tcl
source flow/hold_trim.tcl

read_db $build/eco.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# modes and scenes
# Shift mode is timed twice, with pipe_clk at both ends of the 0 to 40 ps window of the shift ECO.
# Scenes are made before extraction, which hands its parasitics to the scenes that exist.
set_mode func
read_constraints $constraints
set_propagated_clock [all_clocks]
set scenes {ss ff}
foreach mode {shift shift_late} {
    set_mode $mode
    foreach corner {SS FF} {
        define_scene ${mode}_[string tolower $corner] -mode $mode -liberty [scene_libraries $corner {}]
        lappend scenes ${mode}_[string tolower $corner]
    }
    read_constraints constraints/kudu_port.shift.sdc
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 40 [get_ports pipe_clk]
set_mode func
set trim_lefs [concat [lmap name {asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a} {
    string cat $platform/lef/ $name .lef
}]]
read_signoff_parasitics trim_input $trim_lefs

trim_hold_cells $scenes $hold_margin $port_hold_margin
check_supplies {VDD VSS}
save_stage $build trim
