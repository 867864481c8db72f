# Slice floorplan

source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] setup.tcl]
source $project_dir/flow/scan.tcl
source $project_dir/flow/lib/pins.tcl

# Read the netlist
read_platform_lefs
read_platform_libs slow
read_verilog $netlist
link_design $design
read_constraints $sdc_func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap flops for their scan twins before sizing, since scan adds area
scan_swap_flops $scan_exclude

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != $macro_count} {
  error "floorplan: found [llength $macros] macros, expected $macro_count"
}

# Derive the outline from the strip
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
set core_area [expr {($cell_area * $area_growth + $macro_area) / $utilization}]
set fixed [expr {6 * $strip_channel + $strip_centre + 2 * $strip_end - $strip_ratio * 2 * $strip_margin}]
set width [expr {(-$fixed + sqrt($fixed * $fixed + 4 * 8 * $strip_ratio * $core_area)) / 16.0}]
set width [snap_up $width $width_grid]
set height [expr {round($core_area / ($width - 2 * $column_margin) / $height_grid) * $height_grid}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area [expr {$width - 2 * $column_margin}] $height]
puts [format "floorplan: utilization %.1f%% now, %.1f%% once routed (target %.0f%%)" \
  [expr {100.0 * ($cell_area + $macro_area) / (($width - 2 * $column_margin) * $height)}] \
  [expr {100.0 * ($cell_area * $area_growth + $macro_area) / (($width - 2 * $column_margin) * $height)}] \
  [expr {100 * $utilization}]]

# Make rows and tracks inside the die by one row at the top and bottom, so
# that the outer rails keep their vias to the straps, and by four sites at
# the sides, so that no rail touches the edge and becomes a supply pin
set core_bottom $row_margin
set core_top [expr {$row_margin + $height}]
set height [expr {$height + 2 * $row_margin}]
set core_left $column_margin
set core_right [expr {$width - $column_margin}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] -site asap7sc7p5t
make_platform_tracks

# Order the macros west to east
set ordered {}
foreach pattern $macro_order {
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    if {[string match $pattern [$inst getName]] && [lsearch -exact $ordered $inst] < 0} {
      lappend ordered $inst
    }
  }
}
foreach inst $macros {
  if {[lsearch -exact $ordered $inst] < 0} {
    lappend ordered $inst
  }
}

# Place the macros in a row above the drain band, pins east
set macro_width [expr {double([[[lindex $ordered 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $ordered 0] getMaster] getHeight]) / $dbu}]
set site_width 0.054
set x $core_left
foreach inst $ordered {
  set y $macro_bottom
  if {$inst eq [lindex $ordered end]} {
    set y [expr {$macro_bottom + $last_macro_lift}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: macro %s at %.3f, %.3f, %s" [$inst getName] $x $y $macro_orient]
  set x [snap_up [expr {$x + $macro_width + $macro_gap}] $site_width]
}

# Cut rows around the macros and insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Find each macro's pin-side channel: from its pin edge to the next
# macro's back, or one gap wide for the last
set channels {}
for {set k 0} {$k < $macro_count} {incr k} {
  set box [[lindex $ordered $k] getBBox]
  set left [expr {double([$box xMax]) / $dbu}]
  if {$k + 1 < $macro_count} {
    set right [expr {double([[[lindex $ordered [expr {$k + 1}]] getBBox] xMin]) / $dbu}]
  } else {
    set right [expr {min($left + $macro_gap, $core_right)}]
  }
  lappend channels [list $left $right [expr {double([$box yMin]) / $dbu}]]
}

# Keep channel rows half free for hold buffers
foreach channel $channels {
  lassign $channel left right foot
  create_blockage -region [list $left $foot $right [expr {$foot + $macro_height}]] \
    -max_density $channel_max_density
}

# Block both mouths of each channel for global placement: the write side
# turns out of the north mouth, the read data out of the south one
set mouth_bottom [expr {$macro_bottom + $macro_height + $macro_halo}]
set mouth_top [expr {$mouth_bottom + $mouth_height}]
foreach channel $channels {
  lassign $channel left right foot
  set north_bottom [expr {$foot + $macro_height + $macro_halo}]
  set south_top [expr {$foot - $macro_halo}]
  set south_bottom [expr {max($south_top - $mouth_height, $core_bottom)}]
  foreach {bottom top} [list $north_bottom [expr {$north_bottom + $mouth_height}] $south_bottom $south_top] {
    create_blockage -region [list [expr {max($left - $mouth_overhang, 0)}] $bottom \
      [expr {min($right + $mouth_overhang, $core_right)}] $top] -soft
  }
}

# Reserve room for the merge enable revision above the middle macro
set middle [[lindex $ordered [expr {$macro_count / 2}]] getBBox]
set eco_left [expr {([$middle xMin] + [$middle xMax]) / 2.0 / $dbu - $eco_box_width / 2.0}]
create_blockage -region [list $eco_left $mouth_top [expr {$eco_left + $eco_box_width}] \
  [expr {$mouth_top + $eco_box_height}]] -max_density $eco_max_density

# Place the signal pins on the inner edge, the clock at mid-height
set clock_y [on_track $pin_layer [expr {$height / 2.0}]]
place_edge_pin [lindex [ports_of $clock_port] 0] east $pin_layer $clock_y $pin_depth
place_pin_run $pins_south east $pin_layer $pin_margin [expr {$clock_y - $clock_clearance}] $pin_depth
place_pin_run $pins_north east $pin_layer [expr {$clock_y + $clock_clearance}] [expr {$height - $pin_margin}] $pin_depth
check_pins_placed

save_stage 2_1_floorplan
