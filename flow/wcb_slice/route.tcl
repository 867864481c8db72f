# Slice detailed route

source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] setup.tcl]

load_stage 5_1_grt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer

# Route in detail on the global route's layers. The router runs passes 0
# to route_iterations. With the padded placement, eleven passes took 83
# minutes on 7 threads and ended at 775 violations, still falling, so the
# route goes on to pass 20.
set route_iterations 20
detailed_route -output_drc $build_dir/logs/5_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $build_dir/logs/5_route_antennas.rpt

save_stage 5_route
