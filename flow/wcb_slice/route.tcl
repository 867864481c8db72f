# Slice detailed route

source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] setup.tcl]

load_stage 5_1_grt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer

# Route in detail on the global route's layers, for five passes. Each pass
# takes 8 to 25 minutes on 8 threads at about 40,000 violations, and the
# count fell by a tenth a pass at most, so more passes do not reach a clean
# route in one session.
set route_iterations 5
detailed_route -output_drc $build_dir/logs/5_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $build_dir/logs/5_route_antennas.rpt

save_stage 5_route
