# Top global route

source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] setup.tcl]

# Quiet two kit warnings: the FF RVT SIMPLE view has XOR, XNOR and HA arcs
# that the SS view lacks (STA-1111), and the register file's one view is
# read for both corners (STA-1140).
suppress_message STA 1111
suppress_message STA 1140

load_stage 4_cts
read_platform_libs {slow fast} [list slow $slice_views/${slice_master}_slow.lib fast $slice_views/${slice_master}_fast.lib]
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

# Route globally on M2 to M7, clock on M4 to M7
#
# Over the slices only M6 and M7 are free, since the slices' views block
# M1 to M5, and M6 is the one layer that carries the side buses across a
# slice. It keeps a tenth for the power vias, like M7, and the lower layers
# keep the kit's quarter for pin access.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_routing_layer-M5 $routing_adjustment
set_global_routing_layer_adjustment M6-$max_routing_layer $upper_routing_adjustment
# The first route only gives repair its wires, and is routed again below
# from the start, so it may keep overflow. On record 24's slice views it
# kept 52 units after twenty rounds (44 on M4, in the north margin at
# S3's north-east corner, by the centre) and stopped the stage there
# (GRT-0116); allowed, the second route below had none (record 26).
# The second route may keep none: congestion stops the stage there, with
# the overflowing gcells in the congestion report.
set route_rounds 20
pin_access
global_route -congestion_report_file $build_dir/logs/5_1_grt_congestion.rpt -verbose \
  -congestion_iterations $route_rounds -allow_congestion

# Repair setup and hold with global routing parasitics, then legalize and
# route again from the start
estimate_parasitics -global_routing
report_corners "global route"
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $build_dir/logs/5_1_grt_setup.rpt
repair_timing -setup -repair_tns 100 -setup_margin $route_setup_margin
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement -max_displacement $legalize_reach
check_placement -verbose
global_connect

# Give the second route more rounds. With repair's buffers in, one unit of
# M4 overflow was left after twenty, on the north edge by the vst pins.
set route_rounds 50
global_route -congestion_report_file $build_dir/logs/5_route_congestion.rpt -verbose \
  -congestion_iterations $route_rounds
# Route the detoured nets once more, now that the overflow has cleared.
# On the top of record 32 (T1) the second route left 121 nets reaching
# over 20 um beyond their pins, side-bus bits across S3 that ran down a
# channel and along the south margin on M2 and M4 while M6 over S3 had
# free tracks, and their far ends broke the slew limit.
source $project_dir/flow/lib/detours.tcl
set block [ord::get_db_block]
# The reroute may leave overflow. Held to none, the incremental route kept
# adding the nets that cross the overflow by the vst pins on the north edge
# (x 374 to 378 um) and routing them again: on S3's and S4's slice views
# (record 39) it had not ended after 108 and 45 minutes, where the whole
# route takes 3. Allowed, it took 9 minutes on S4's views and left 17
# gcells over by 1 to 3 tracks there, for the detailed router.
lassign [detours::reroute $block $route_rounds {} $build_dir/logs/5_route_congestion.rpt 1] count before after left
puts [format "global route: %d detoured nets routed again, their guides %.0f to %.0f um, %d still detoured" \
  $count $before $after $left]
estimate_parasitics -global_routing
report_corners "after repair"
puts [format "global route: utilization outside the slices %.1f%%" [own_cell_utilization_pct $slice_master]]
check_antennas -report_file $build_dir/logs/5_route_antennas.rpt

save_stage 5_1_grt
