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

# Take each layer's wire capacitance from extraction. On the routed slice
# of record 09, extraction gave 1.23 times the kit's layer capacitance
# over 355 nets of 10 um and more, and repair here then sized the drivers
# of long nets for too little load. The fitted values are 0.226, 0.187,
# 0.234 and 0.235 fF/um on M2 to M5; the kit's resistances stay.
foreach {layer resistance capacitance} $route_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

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

# Route globally on M2 to M5, clock on M4 and M5, with the reserves of
# the routing settings
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Some overflow stays, 275 units on the floorplan of record 28, nearly
# all in the match logic above the row; the detailed router takes it
# round. Each stalled set of rounds also drops one clock root's spacing
# rule and starts again, so five rounds are run: with twenty, the first
# route had not ended after 9 minutes.
set route_rounds 5
pin_access
global_route -congestion_report_file $build_dir/logs/5_route_congestion.rpt -verbose \
  -congestion_iterations $route_rounds -allow_congestion

# Repair setup and hold with global routing parasitics, then legalize and
# route again from the start. The incremental reroute stopped with signal
# 11 in the router's pin access (FlexGCWorker initPA0), a full one does not.
estimate_parasitics -global_routing
report_corners "global route"
# Slew, load and fanout on the global route's wires, before the detailed
# route. The last repair_design ran on placement's estimates, and record
# 24's routed slice had 691 pins over the kit's 320 ps at SS on 171 nets,
# most of them long broadcast nets such as a BUFx2 driving 43 fF over 95
# um. Repaired only after the detailed route, each new buffer's net is
# routed again, and a reroute rips up every net in the windows it crosses:
# 670 touched nets made the repair stage's first pass 28,801 violations,
# as many as a fresh route (record 25). The margins leave room for the
# detailed route's detours.
repair_design_small_buffers -slew_margin $route_slew_margin -cap_margin $route_cap_margin
report_corners "after repair_design"
repair_timing -setup -repair_tns 100 -setup_margin $route_setup_margin
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $route_hold_margin
set_placement_padding -global -left $repair_padding -right $repair_padding
detailed_placement

# Keep the new hold buffers out of other macros' channels
source $project_dir/flow/lib/channels.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
find_channels
move_channel_misfits grt
check_placement -verbose
global_connect
global_route -congestion_report_file $build_dir/logs/5_route_congestion.rpt -verbose \
  -congestion_iterations $route_rounds -allow_congestion
estimate_parasitics -global_routing
report_corners "after repair"

# Repair slew and load once more on the last global route. Setup repair's
# buffers, the hold buffers and legalization come after the first
# repair_design, and on the slice of record 28 (s10i) they left 68 pins
# over 320 ps at SS, such as the 11 loads of one setup buffer at 409 ps
# and seven write data inverters (INVx1) driving 33 um to data_macro[3]
# at up to 425 ps. The detailed route kept nearly all of them, and the
# repair stage's reroute of them undid the route. Faster slews shorten
# some hold paths, so hold is repaired again with them.
repair_design_small_buffers -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -hold -hold_margin $route_hold_margin

# Hold for the shift mode's inputs. The input registers stand by their
# pins, so these paths are short, and with the global route stage's margin
# the loop put in 316 buffers for 184 registers. The new buffers' wires are
# estimated only after the next global route: estimated in the loop, their
# missing routes later stopped the threshold swap (EST-0104).
puts "global route: [repair_shift_hold $shift_hold_margin] hold buffers for the shift mode's inputs"

set_placement_padding -global -left $repair_padding -right $repair_padding
detailed_placement
move_channel_misfits grt
check_placement -verbose
global_connect
global_route -congestion_report_file $build_dir/logs/5_route_congestion.rpt -verbose \
  -congestion_iterations $route_rounds -allow_congestion
estimate_parasitics -global_routing
report_corners "after slew repair"

# Swap threshold voltage where the new route's detours cost setup. A swap
# keeps the cell's footprint and pins, so the route stays as it is.
repair_timing -setup -sequence vt_swap -setup_margin $route_setup_margin
report_corners "after swap"

report_check_types -max_slew -max_capacitance -violators > $build_dir/logs/5_1_grt_drv.rpt
puts [format "global route: utilization %.1f%%" [utilization_pct]]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {cap slew} \
  -digits 1 > $build_dir/logs/5_1_grt_setup.rpt
report_checks -path_delay max -scenes slow -to [get_cells {u_drain.chosen_q* u_drain.read_entry_q*}] \
  -format full -fields {cap slew} -digits 1 > $build_dir/logs/5_1_grt_drain.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $build_dir/logs/5_1_grt_hold.rpt

# The kit's technology LEF has no antenna rules, so this finds nothing
# unless the LEF changes; there is no diode cell to repair with.
check_antennas -report_file $build_dir/logs/5_route_antennas.rpt

save_stage 5_1_grt
