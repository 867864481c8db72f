# Slice global route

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

# Route globally on M2 to M5, clock on M4 and M5
#
# Global routing keeps 5% of M2 and M4 and none of M3 and M5, not the
# kit's quarter, since only M2 and M4 cross the slice. Reserving a fifth
# of M2 and 15% of M3 for pin access left 367 gcells over capacity, and 12%
# and 8% still had not settled after 74 rounds of overflow repair.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment M2 0.05
set_global_routing_layer_adjustment M3 0.0
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.0
# A few gcells stay one track over at the mouth of the channel beside the
# byte-valid macro, which also carries the drain buffer's read data; 150
# rounds of overflow repair took 15 minutes and left 5. Twenty rounds are
# run, and the detailed router takes what is left.
set route_rounds 20
pin_access
global_route -congestion_report_file $build_dir/logs/5_route_congestion.rpt -verbose \
  -congestion_iterations $route_rounds -allow_congestion

# Repair setup and hold with global routing parasitics, then legalize and
# route again from the start. The incremental reroute stopped with signal
# 11 in the router's pin access (FlexGCWorker initPA0), a full one does not.
estimate_parasitics -global_routing
report_corners "global route"
repair_timing -setup -repair_tns 100 -setup_margin $route_setup_margin
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $route_hold_margin
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $build_dir/logs/5_route_congestion.rpt -verbose \
  -congestion_iterations $route_rounds -allow_congestion
estimate_parasitics -global_routing
report_corners "after repair"
puts [format "global route: utilization %.1f%%" [utilization_pct]]

# The kit's technology LEF has no antenna rules, so this finds nothing
# unless the LEF changes; there is no diode cell to repair with.
check_antennas -report_file $build_dir/logs/5_route_antennas.rpt

save_stage 5_1_grt
