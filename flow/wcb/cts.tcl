# Top clock tree

source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] setup.tcl]

# Quiet two kit warnings: the FF RVT SIMPLE view has XOR, XNOR and HA arcs
# that the SS view lacks (STA-1111), and the register file's one view is
# read for both corners (STA-1140).
suppress_message STA 1111
suppress_message STA 1140

load_stage 3_2_place
read_platform_libs {slow fast} [list slow $slice_views/${slice_master}_slow.lib fast $slice_views/${slice_master}_fast.lib]
read_constraints $sdc_func
set_platform_rc
set_platform_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set block [ord::get_db_block]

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

# Build the trees of both clocks
#
# Each slice's clock pin is a sink whose view carries the slice's own
# insertion delay (max_clock_tree_path), which the builder balances, so the
# slices' registers are clocked with the top's.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets -dont_use_dummy_load

# Legalize the tree
detailed_placement -max_displacement $legalize_reach

# Time with the built tree: propagated clocks and the port budgets taken
# from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene -digits 1
  report_clock_latency -scenes $scene -digits 1
}
report_corners "tree"

# Repair setup, then hold with 10 ps to spare at both corners
repair_timing -setup -repair_tns 100
report_corners "after setup repair"

# Free the kit's hold buffers (HB*xp67), which the platform's list bars
# with the other weak cells
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin
report_corners "after hold repair"

# Legalize
detailed_placement -max_displacement $legalize_reach
optimize_mirroring
check_placement -verbose
global_connect

# Report the tree and the slack at both corners
estimate_parasitics -placement
foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene -digits 1
  report_clock_latency -scenes $scene -digits 1
}
report_corners "clock tree"
report_cts
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $build_dir/logs/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $build_dir/logs/4_cts_hold.rpt
puts [format "clock tree: utilization outside the slices %.1f%%" [own_cell_utilization_pct $slice_master]]

save_stage 4_cts
