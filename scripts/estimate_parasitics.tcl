source scripts/timing_setup.tcl

# Stands in for the sign-off extraction before routing: parasitics estimated from the placement of one
# level's database, with the netlist that goes with them.
read_corner_libraries SS
if {[info exists ::env(PORT_VIEW)] && $::env(PORT_VIEW) ne ""} {
    read_liberty [input_file PORT_VIEW]
}
read_db [input_file DATABASE]
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
estimate_parasitics -placement -spef_file [input SPEF]
write_verilog [input NETLIST]
