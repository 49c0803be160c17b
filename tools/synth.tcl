set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# DFFHQx4 has no scan twin, and the asynchronous and negative-edge flops have none either
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFASRHQNx1_* DFFL* DHL* DLL* SDF* ICG*DC_*}
set gate $::env(SYNTH_CLOCK_GATE)
set_dont_use [lsearch -all -inline -not [lmap cell [get_lib_cells ICG*] {get_name $cell}] $gate]

# registers stay by name for the comparison with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells $gate

set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

file delete -force $out/stages
synthesize -effort high -stages $out/stages
write_hints $out/stages

report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat $out/synth.v
