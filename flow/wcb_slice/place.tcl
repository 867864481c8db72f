# Slice placement

source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] setup.tcl]
source $project_dir/flow/scan.tcl

load_stage 2_2_pdn
read_platform_libs slow
read_constraints $sdc_func
set_platform_rc
set_platform_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Place globally with the pins left out of the wirelength. The tool turns
# its timing and routability modes off under -skip_io, so neither is asked
# for; repair below takes care of timing.
global_placement -skip_io -density $place_density -pad_left $place_padding -pad_right $place_padding

# Stitch the chains by location
set chains [scan_stitch $scan_domains $scan_enable scan_in scan_out $scan_buffer]
scan_write_report $chains $build_dir/scan_chains.txt
global_connect
save_stage 3_1_gpl

# Repair slew, load and fanout, then setup
estimate_parasitics -placement
repair_design
report_stage_timing "after repair_design"
repair_timing -setup -repair_tns 100
report_stage_timing "after repair_timing"

# Keep the macro bays apart
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
find_bays
keep_bays place $bay_max_pins [expr {$bay_top + round(($macro_halo + $mouth_height) * $dbu)}]

# Drop the partial blockages before legalizing. The legalizer fails on cells
# inside them (DPL-0036), and global placement has already kept the room.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Legalize
set_placement_padding -global -left $legalize_padding -right $legalize_padding
detailed_placement
optimize_mirroring
check_placement -verbose
check_constraints
global_connect

# Report timing at the slow corner, and the area
estimate_parasitics -placement
lassign [report_stage_timing "placed"] wns tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $build_dir/logs/3_2_place_checks.rpt
set util [utilization_pct]
puts [format "placed: utilization %.1f%%" $util]
set out [open $build_dir/3_2_place.metrics w]
puts $out "wns_ps $wns"
puts $out "tns_ps $tns"
puts $out [format "utilization_pct %.1f" $util]
close $out

save_stage 3_2_place
write_layout_image 3_2_place
