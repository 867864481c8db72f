# Slice route preparation: the last slew repair on the global route, and
# the guides that cross a macro moved around it
#
# The global route stage ends with its third route and the threshold swap.
# Its hold buffers, the shift mode's hold buffers and the legalization
# after them come after its last repair_design, and on E3's global route
# (record 29) they left 26 pins over the kit's 320 ps at SS; the routed
# slice then had 31 on the same nets, since a repair after the detailed
# route reroutes what it touches. Run on E3's global route, repair_design
# found 36 violations and mended them with 68 buffers in 35 nets, so it is
# repaired here once more, on the same route's wires, before the detailed
# route.

source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] setup.tcl]
source $project_dir/flow/lib/guides.tcl

set prep_shift_hold_margin 15

# Quiet two kit warnings: the FF RVT SIMPLE view has XOR, XNOR and HA arcs
# that the SS view lacks (STA-1111), and the register file's one view is
# read for both corners (STA-1140).
suppress_message STA 1111
suppress_message STA 1140

load_stage 5_1_grt
read_platform_libs {slow fast}
set ::clock_tree_built 1
read_constraints $sdc_func
set_platform_rc
set_platform_dont_use
foreach {layer resistance capacitance} $route_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set route_rounds 5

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

proc slew_pin_count {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::teeStringEnd]
  return [regexp -all {\(VIOLATED\)} $text]
}

estimate_parasitics -global_routing
report_corners "global route"
puts "prep: [slew_pin_count] pins over the slew or load limit on the global route"

# Slew and load, then hold again at the global route stage's margin, since
# faster slews shorten hold paths. Only the new and resized cells are
# legalized, with every other cell locked where it stands: legalizing all
# cells moved them by 582 um in all, and the incremental global route then
# gave 3,741 nets new guides, against which the detailed route's passes 0
# to 4 ran at 1.2 to 3.2 times E3's violations (run C of record 31).
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental -congestion_iterations $route_rounds -allow_congestion
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $route_hold_margin
# The shift mode's input hold, which only the functional mode's 30 ps
# stand for here: E3's route missed it at timeout_q[3] by 8.1 ps at FF (the
# flow's own extraction; 1.2 ps in sign-off's), whose functional slack had
# been over the global route stage's 35 ps there. The margin here covers
# what the detailed route's wires and the clock leaves' loads moved.
puts "prep: [repair_shift_hold $prep_shift_hold_margin] hold buffers for the shift mode's inputs"
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $repair_padding -right $repair_padding
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "prep: [expr {[llength [$block getInsts]] - [llength $locked]}] new or resized cells legalized, [llength $locked] locked"
source $project_dir/flow/lib/channels.tcl
find_channels
move_channel_misfits prep
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $build_dir/logs/5_1_prep_congestion.rpt \
  -congestion_iterations $route_rounds -allow_congestion
estimate_parasitics -global_routing
report_corners "after slew repair"

# The threshold swap where the repair cost setup, as at the global route
repair_timing -setup -sequence vt_swap -setup_margin $route_setup_margin
report_corners "after swap"
puts "prep: [slew_pin_count] pins over the slew or load limit after repair"
report_check_types -max_slew -max_capacitance -violators > $build_dir/logs/5_1_prep_drv.rpt
puts [format "prep: utilization %.1f%%" [utilization_pct]]

# Guides that cross a macro, moved around it (flow/lib/guides.tcl): on E3's
# global route the census named 8 nets, and the 3 whose runs crossed the
# valid macro deep on M4 ended as 8 of the route's 10 violations. Runs
# that only reach over a macro's pin edge corner are listed and left, as
# the detailed router found its way there.
lassign [guides::detour_macro_crossings $block] moved runs_left
puts "prep: guides of $moved nets moved around macros, $runs_left crossing runs left"

save_stage 5_1_prep
