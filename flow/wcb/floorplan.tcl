# Top floorplan

source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] setup.tcl]
source $project_dir/flow/scan.tcl
source $project_dir/flow/lib/pins.tcl

# Copy the slice's abstract without its M5 obstruction
#
# Global routing counts only about 45% of M6 over a block whose abstract has
# an obstruction on M5, its top layer, while a top-level obstruction on M5
# leaves M6 whole. The power grid stage blocks the slice's M5 from the top
# instead, so the side buses get all of M6.
proc slice_routing_lef {source target} {
  set in [open $source]
  set text [read $in]
  close $in
  set obs [string first "\n  OBS\n" $text]
  set head [string range $text 0 $obs]
  set tail [string range $text [expr {$obs + 1}] end]
  if {$obs < 0 || ![regsub {\n    LAYER M5 ;\n(     RECT[^\n]*\n)+} $tail "\n" tail]} {
    error "floorplan: no M5 obstruction found in $source"
  }
  set out [open $target w]
  puts -nonewline $out "$head$tail"
  close $out
  return $target
}

# Read the netlist with the slice's abstract and model
read_platform_lefs
read_lef [slice_routing_lef $slice_lef $build_dir/wcb_slice.routing.lef]
read_platform_libs slow [list slow $slice_views/${slice_master}_slow.lib]
read_verilog $netlist
link_design $design
read_constraints $sdc_func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap flops for their scan twins, synchronizer stages excepted
scan_swap_flops $scan_exclude

# Sum the top's own cell area
set cell_area 0.0
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $slice_master} {
    lappend slices $inst
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {[llength $slices] != 8} {
  error "floorplan: found [llength $slices] slices, expected 8"
}

# Derive the outline from the slice and the centre's logic
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set centre [snap_up [expr {max($strip_centre, $cell_area / ($centre_density * $slice_height))}] 0.432]
set width [expr {2 * $strip_end + 8 * $slice_width + 6 * $slice_channel + $centre}]
set height [expr {$slice_height + 2 * $strip_margin}]
puts [format "floorplan: top cells %.1f um2, centre %.3f um, die %.3f x %.3f um, %.2f to 1" \
  $cell_area $centre $width $height [expr {$width / $height}]]

# Make rows and tracks, kept off the die's edges as in the slice
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $column_margin $row_margin [expr {$width - $column_margin}] [expr {$height - $row_margin}]] \
  -site asap7sc7p5t
make_platform_tracks

# Place the slices, west ones in R0 and east ones mirrored
set x $strip_end
foreach name $slices_west {
  place_macro -macro_name $name -location [list $x $strip_margin] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f, R0" $name $x]
  set x [expr {$x + $slice_width + $slice_channel}]
}
set centre_left [expr {$x - $slice_channel}]
set x [expr {$centre_left + $centre}]
foreach name $slices_east {
  place_macro -macro_name $name -location [list $x $strip_margin] -orientation MY -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f, MY" $name $x]
  set x [expr {$x + $slice_width + $slice_channel}]
}

# Cut rows around the slices and insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# Keep the north and south pins off the M5 strap pairs of the power grid
#
# The rails of the boundary rows lie on the core's edge, and a strap meets
# them only where it runs on to the die's edge, which pdngen stops short of
# any pin beside it. With pins over the whole centre span, no VSS strap met
# the north row's rail there and it dropped 5.27% (record 23). pdngen
# centres the first strap of each pair the offset in from the core's west
# edge; a pin stays a tenth of a micron clear of both straps.
set core_west [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set strap_clearance [expr {0.1 + 0.012}]
set strap_stretches {}
for {set centre_x [expr {$core_west + $pdn_m5_offset}]} {$centre_x < $width} {set centre_x [expr {$centre_x + $pdn_m5_pitch}]} {
  lappend strap_stretches [list [expr {$centre_x - $pdn_m5_width / 2 - $strap_clearance}] \
    [expr {$centre_x + $pdn_m5_width * 1.5 + $pdn_m5_spacing + $strap_clearance}]]
}
dict set ::pin_keepouts north $strap_stretches
dict set ::pin_keepouts south $strap_stretches

# Place the pins: store and fence north, L2 south, APB and scan west
set middle [expr {$centre_left + $centre / 2.0}]
set half [expr {$pin_span / 2.0}]
set layer $pin_layer_horizontal_edge
place_edge_pin [lindex [ports_of core_clk] 0] north $layer $middle $pin_depth
place_edge_pin [lindex [ports_of core_rst_n] 0] north $layer [expr {$middle + 0.48}] $pin_depth
place_pin_run $pins_north_west north $layer [expr {$middle - $half}] [expr {$middle - 0.48}] $pin_depth
place_pin_run $pins_north_east north $layer [expr {$middle + 0.96}] [expr {$middle + $half}] $pin_depth
place_pin_run $pins_south_west south $layer [expr {$middle - $half}] $middle $pin_depth
place_pin_run $pins_south_east south $layer $middle [expr {$middle + $half}] $pin_depth
place_pin_run $pins_west west $pin_layer_vertical_edge $pin_margin [expr {$height - $pin_margin}] $pin_depth
check_pins_placed

save_stage 2_1_floorplan
