set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BLOCK_BUILD)

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
set name final
if {[info exists ::env(EXTRACT_NAME)]} {
    set name $::env(EXTRACT_NAME)
}
read_def $build/$name.def

# via resistance
# The technology LEF gives the cuts no resistance, and the extraction takes it from there alone. Each
# cut gets the value per via that setRC.tcl gives the wire estimates, in ohms.
set channel [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        incr vias
    }
}
close $channel
if {!$vias} {
    puts "FLOW-FAIL: no via resistance in $platform/setRC.tcl"
    exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$name.spef
