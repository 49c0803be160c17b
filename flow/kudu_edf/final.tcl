set corners {SS FF}
source flow/lib.tcl
source flow/kudu_edf/setup.tcl

read_db $build/trim.odb
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# fill
# Decaps go first, into the larger gaps, and plain fillers close the rest. Each gap takes the flavour of
# its neighbours' implant.
set fill_cells {}
foreach vt {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros {R0 MX MY}
check_supplies {VDD VSS}

# wiring and rules
set opens [wiring_faults]
if {$opens} {
    fail "$opens wiring faults"
}
drt::check_drc -output_file $build/final_drc.rpt

save_stage $build final
write_verilog -remove_cells [list $tap] $build/final.v

# layout with the cells and the partition's own layout; the SRAM model has no layout
set gds_files [concat [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds] [list $port_views/final.gds]]
write_layout $platform/KLayout/asap7.lyt $gds_files $build/final.gds {fakeram.*}
