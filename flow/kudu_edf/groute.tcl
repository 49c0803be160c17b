source flow/lib.tcl
source flow/kudu_edf/setup.tcl

read_db $build/place.odb
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# trial route
# It may end with overflow, which is its result: the report lists the crowded gcells and the segments
# give the congestion map.
global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $build/groute_congestion.rpt \
    -guide_file $build/groute.guide -verbose
write_global_route_segments $build/groute_segments.txt
report_wire_length -summary -global_route > $build/groute_wires.rpt
save_stage $build groute
