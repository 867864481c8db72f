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

# Reserve the ECO room
#
# The floorplan's partial blockage over the merge enable's band lasts only
# to legalization, and the clock tree and repair then filled the band. A
# hard blockage over whole rows in its middle keeps the ECO's free rows to
# the final database. It is never removed in the flow; the ECO stage takes
# it out before it places its cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_room ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getMaxDensity] == $eco_max_density
      && abs([$box getDX] - round($eco_box_width * $dbu)) <= 1} {
    set eco_room $box
  }
}
if {$eco_room eq ""} {
  error "place: no partial blockage of $eco_box_width um at $eco_max_density% for the ECO room"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]
set eco_rows [expr {int(ceil($eco_free_area / ($eco_box_width * double($row_height) / $dbu)))}]
set eco_middle [expr {([$eco_room yMin] + [$eco_room yMax]) / 2}]
set eco_bottom [expr {$core_bottom + round(double($eco_middle - $core_bottom) / $row_height - $eco_rows / 2.0) * $row_height}]
set eco_top [expr {$eco_bottom + $eco_rows * $row_height}]

# Block each row of the room between its tap cells, which stay in place
for {set y $eco_bottom} {$y < $eco_top} {incr y $row_height} {
  set taps {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$box yMin] == $y
        && [$box xMax] > [$eco_room xMin] && [$box xMin] < [$eco_room xMax]} {
      lappend taps [list [$box xMin] [$box xMax]]
    }
  }
  set left [$eco_room xMin]
  foreach tap [lsort -integer -index 0 $taps] {
    if {[lindex $tap 0] > $left} {
      odb::dbBlockage_create $block $left $y [lindex $tap 0] [expr {$y + $row_height}]
    }
    set left [lindex $tap 1]
  }
  if {$left < [$eco_room xMax]} {
    odb::dbBlockage_create $block $left $y [$eco_room xMax] [expr {$y + $row_height}]
  }
}
puts [format "place: ECO room %.3f x %.3f um (%d rows) at %.3f, %.3f kept free" $eco_box_width \
  [expr {double($eco_top - $eco_bottom) / $dbu}] $eco_rows [expr {double([$eco_room xMin]) / $dbu}] \
  [expr {double($eco_bottom) / $dbu}]]

# Place globally with the pins left out of the wirelength. The tool turns
# its timing and routability modes off under -skip_io, so neither is asked
# for; repair below takes care of timing.
global_placement -skip_io -density $place_density -pad_left $place_padding -pad_right $place_padding

# Stitch the chains by location
set chains [scan_stitch $scan_domains $scan_enable scan_in scan_out $scan_buffer]
scan_write_report $chains $build_dir/scan_chains.txt
global_connect
save_stage 3_1_gpl

# Buffer the ports
#
# buffer_ports leaves out inputs that it does not see switching, such as
# those under case analysis, so any input that still meets logic gets its
# buffer from insert_buffer.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [$bterm getName] eq $clock_port} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq [[ord::get_db] findMaster $port_buffer]} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
    -buffer_name port_input_$port_buffers -net_name port_input_${port_buffers}_net
  incr port_buffers
}
puts "place: $port_buffers inputs buffered by insert_buffer"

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
keep_bays place $bay_max_pins [expr {round(($macro_halo + $mouth_height) * $dbu)}]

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

# Move repair's strays out of the channels
source $project_dir/flow/lib/channels.tcl
find_channels
move_channel_misfits place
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
