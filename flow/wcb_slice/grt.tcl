# Slice routing

source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] setup.tcl]

# Quiet two kit warnings: the FF RVT SIMPLE view has XOR, XNOR and HA arcs
# that the SS view lacks (STA-1111), and the register file's one view is
# read for both corners (STA-1140).
suppress_message STA 1111
suppress_message STA 1140

load_stage 4_cts
read_platform_libs {slow fast}
set ::clock_tree_built 1
read_constraints $sdc_func
set_platform_rc
set_platform_dont_use

proc report_corners {label} {
  foreach scene {slow fast} {
    set corner [sta::find_scene $scene]
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f (ps)" $label $scene \
      [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
      [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
  }
}

# Route globally on M2 to M5, clock on M4 and M5. Congestion stops the
# stage here, with the overflowing cells in the congestion report.
#
# Global routing keeps 5% of M2 and M4 and all of M3 and M5, not the
# kit's quarter. With only M2 and M4 across the slice a quarter left 2,474
# cells of overflow (973 on M2, 1,294 on M4) and a tenth 178. At 5% the
# last 53 were vertical, at the mouth of the channel beside the byte-valid
# macro, which carries the drain buffer's read data.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment M2 0.05
set_global_routing_layer_adjustment M3 0.0
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.0
pin_access
global_route -congestion_report_file $build_dir/logs/5_route_congestion.rpt -verbose

# Report slack with global routing parasitics. Timing is not repaired
# here: the reroute after repair_timing and detailed_placement stopped with
# signal 11 in the router's pin access (FlexGCWorker initPA0), so hold
# rests on the clock tree stage's margin.
estimate_parasitics -global_routing
report_corners "global route"

# The kit's technology LEF has no antenna rules, so this finds nothing
# unless the LEF changes; there is no diode cell to repair with.
check_antennas -report_file $build_dir/logs/5_route_antennas.rpt

# Route in detail, for at most 40 iterations
set route_iterations 40
detailed_route -output_drc $build_dir/logs/5_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $build_dir/logs/5_route_antennas.rpt

save_stage 5_route
