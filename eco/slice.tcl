# ECO stage of the slice

source [file join [file dirname [info script]] .. flow lib platform.tcl]
source [file join [file dirname [info script]] .. flow wcb_slice setup.tcl]

# Quiet two kit warnings: the FF RVT SIMPLE view has XOR, XNOR and HA arcs
# that the SS view lacks (STA-1111), and the register file's one view is
# read for both corners (STA-1140).
suppress_message STA 1111
suppress_message STA 1140

set base_dir [file normalize $::env(BASE_DIR)]
set edit_file [file normalize $::env(ECO_EDIT)]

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

# Read the signed-off base slice and the edit
read_db $base_dir/6_final.odb
read_platform_libs {slow fast}
set ::clock_tree_built 1
read_constraints $sdc_func
set_platform_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $edit_file
puts "eco: [llength $eco_cells] new cells and [llength $eco_edits] pins to move, from $edit_file"

# Time the base on its own extraction
foreach scene {slow fast} {
  read_spef -corner $scene $base_dir/6_final.spef
}
report_corners "base"

# Find the ECO room: centred over the middle macro, above its channel
# mouth, as the floorplan reserves it
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set middle [[lindex $macros [expr {[llength $macros] / 2}]] getBBox]
set room_left [expr {([$middle xMin] + [$middle xMax]) / 2 - round($eco_box_width / 2.0 * $dbu)}]
set room_bottom [expr {[$middle yMax] + round(($macro_halo + $mouth_height) * $dbu)}]
set room_right [expr {$room_left + round($eco_box_width * $dbu)}]
set room_top [expr {$room_bottom + round($eco_box_height * $dbu)}]
puts [format "eco: room %.3f %.3f %.3f %.3f um" [expr {double($room_left) / $dbu}] \
  [expr {double($room_bottom) / $dbu}] [expr {double($room_right) / $dbu}] [expr {double($room_top) / $dbu}]]

# Note every cell's place, master and status
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Create the new cells and their nets
# The database keeps a netlist's brackets escaped in its names.
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_net {name} {
  global block
  set net [$block findNet [odb_name $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}
set touched {}
set new_insts {}
foreach item $eco_cells {
  lassign $item name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: $name is already in the base database"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set net [eco_net $net_name]
    [$inst findITerm $pin] connect $net
    dict set touched $net_name $net
  }
  lappend new_insts $inst
}

# Move each pin onto its new net, after checking that it is where the
# edit found it
foreach item $eco_edits {
  lassign $item inst_name pin old_name new_name
  set inst [$block findInst [odb_name $inst_name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $inst_name]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || ([$old getName] ne $old_name && [$old getName] ne [odb_name $old_name])} {
    error "eco: $inst_name/$pin is not on $old_name"
  }
  $iterm disconnect
  $iterm connect [eco_net $new_name]
  dict set touched $old_name $old
  dict set touched $new_name [eco_net $new_name]
}
puts "eco: [llength $new_insts] cells added, [llength $eco_edits] pins moved"

# Place each new cell on a run of fillers in the room, nearest the middle
# of the cells that it connects to, and take those fillers out. Only
# fillers give way, so no other cell moves.
proc room_rows {} {
  global block room_left room_bottom room_right room_top
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $room_bottom && [$box yMax] <= $room_top} {
      lappend rows $row
    }
  }
  return $rows
}

proc filler_runs {row} {
  global block room_left room_right
  set box [$row getBBox]
  set cells {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell yMin] == [$box yMin] && [$cell xMax] > $room_left && [$cell xMin] < $room_right} {
      lappend cells $inst
    }
  }
  set cells [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $cells]
  set runs {}
  set run {}
  foreach inst $cells {
    set spacer [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
    set inside [expr {[[$inst getBBox] xMin] >= $room_left && [[$inst getBBox] xMax] <= $room_right}]
    if {$spacer && $inside && ([llength $run] == 0 || [[[lindex $run end] getBBox] xMax] == [[$inst getBBox] xMin])} {
      lappend run $inst
    } else {
      if {[llength $run] > 0} {
        lappend runs $run
      }
      set run [expr {$spacer && $inside ? [list $inst] : {}}]
    }
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  return $runs
}

proc pin_target {inst} {
  global room_left room_bottom room_right room_top
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set box [[$other getInst] getBBox]
      if {[$other getInst] ne $inst && [[$other getInst] getPlacementStatus] ne "NONE"} {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $xs] == 0} {
    return [list [expr {($room_left + $room_right) / 2}] [expr {($room_bottom + $room_top) / 2}]]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  return [list [expr {min(max($x, $room_left), $room_right)}] [expr {min(max($y, $room_bottom), $room_top)}]]
}

set removed_fillers 0
foreach inst $new_insts {
  lassign [pin_target $inst] room_x room_y
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_distance 1e18
  foreach row [room_rows] {
    foreach run [filler_runs $row] {
      set run_left [[[lindex $run 0] getBBox] xMin]
      set run_right [[[lindex $run end] getBBox] xMax]
      if {$run_right - $run_left < $width} {
        continue
      }

      # the run's end nearest the cell's target
      set from_left [expr {abs($run_left + $width / 2 - $room_x)}]
      set from_right [expr {abs($run_right - $width / 2 - $room_x)}]
      set y [[$row getBBox] yMin]
      set distance [expr {min($from_left, $from_right) + abs($y - $room_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $row $run [expr {$from_left <= $from_right ? "left" : "right"}]]
      }
    }
  }
  if {[llength $best] == 0} {
    error "eco: no room left for [$inst getName]"
  }
  lassign $best row run side
  if {$side eq "right"} {
    set run [lreverse $run]
  }
  set taken {}
  set span 0
  foreach filler $run {
    lappend taken $filler
    set span [expr {$span + [[$filler getMaster] getWidth]}]
    if {$span >= $width} {
      break
    }
  }
  set x [expr {$side eq "left" ? [[[lindex $taken 0] getBBox] xMin] : [[[lindex $taken 0] getBBox] xMax] - $width}]
  foreach filler $taken {
    odb::dbInst_destroy $filler
    incr removed_fillers
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  puts [format "eco: %s (%s) at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double([[$row getBBox] yMin]) / $dbu}]]
}
puts "eco: $removed_fillers fillers taken out of the room"

# Legalize the new cells alone, every other cell locked meanwhile
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
  puts [format "eco: %s legalized at %.3f %.3f um" [$inst getName] \
    {*}[lmap value [$inst getLocation] {expr {double($value) / $dbu}}]]
}
check_placement -verbose
global_connect

# Check that no base cell moved or changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] x y master status
    if {[list {*}[$inst getLocation] [[$inst getMaster] getName]] ne [list $x $y $master]} {
      incr moved
      puts "eco: base cell $name moved or resized"
    }
  }
}
if {$moved > 0} {
  error "eco: $moved base cells moved or resized"
}

# Take the wires off every net that gained or lost a pin. The global
# route is left to the route stage: an incremental one here also took the
# wires off 13 nets that the edit left alone (on run B2's slice).
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to reroute"

# Clear the guides of a net that the edit left with one pin (a buffer whose
# loads all moved). The detailed router stops at such a pin with its old
# guides (DRT-0222).
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    $net clearGuides
    puts "eco: [$net getName] left with one pin, guides cleared"
  }
}

# Fill what is left of the room's gaps
set fill_cells {}
foreach vt $platform_vts {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix eco_fill_ $fill_cells
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Check that only the edited nets lost their wires
set edited [lmap net [dict values $touched] {$net getName}]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getName] ni $edited} {
    puts "eco: [$net getName] has no wires but was not edited"
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "eco: $unrouted nets that the edit left alone have no wires"
}

# Save the edited slice, placed, with the edited nets unrouted
save_stage 6_1_eco
