# Floorplan and scan check

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "wcb_slice"}]
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) build/$level
}
set script_dir [file dirname [info script]]
source [file join $script_dir .. flow lib platform.tcl]
source [file join $script_dir .. flow $level setup.tcl]
source [file join $script_dir .. flow scan.tcl]

# Targets of the specification and the plan, per level
set targets [dict create \
  wcb_slice [dict create utilization 52.0 top_layer M5 supply_layer M5 pin_edge east pin_layer M4 \
               macro_count 5 macro_orient MY chains {0 1 2} chain_max 1600 \
               eco_min_gap 1.35] \
  wcb       [dict create top_layer M7 supply_layer M7 chains {24 25 26 27 28} chain_max 1600 \
               slices_west {u_slice0 u_slice1 u_slice2 u_slice3} slices_east {u_slice4 u_slice5 u_slice6 u_slice7} \
               channel_max 10.0 \
               pin_sides {north {vst_* sst_* fnc_* core_clk core_rst_n} south {l2w_* l2b_* snp_*} \
                          west {apb_* scan_*}}]]
set target [dict get $targets $level]

set failures 0
proc result {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Area of cells over a box, fillers and macros left out, in dbu squared
proc covered_area {block lx ly ux uy} {
  set covered 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set cell [$inst getBBox]
    set dx [expr {min([$cell xMax], $ux) - max([$cell xMin], $lx)}]
    set dy [expr {min([$cell yMax], $uy) - max([$cell yMin], $ly)}]
    if {$dx > 0 && $dy > 0} {
      set covered [expr {$covered + double($dx) * $dy}]
    }
  }
  return $covered
}

# Free area over a box in gaps of at least min_gap along the rows that
# lie inside it, in dbu squared. Narrower gaps take no ECO flop and are
# not counted; fillers count as free.
proc usable_free_area {block lx ly ux uy min_gap} {
  set free 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $ly || [$box yMax] > $uy || [$box xMax] <= $lx || [$box xMin] >= $ux} {
      continue
    }
    set row_left [expr {max([$box xMin], $lx)}]
    set row_right [expr {min([$box xMax], $ux)}]
    set taken {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER"} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]
          && [$cell xMax] > $row_left && [$cell xMin] < $row_right} {
        lappend taken [list [$cell xMin] [$cell xMax]]
      }
    }
    set x $row_left
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span left right
      if {$left - $x >= $min_gap} {
        set free [expr {$free + double($left - $x) * [$box dy]}]
      }
      set x [expr {max($x, $right)}]
    }
    if {$row_right - $x >= $min_gap} {
      set free [expr {$free + double($row_right - $x) * [$box dy]}]
    }
  }
  return $free
}

# The ECO room's box, centred over the middle macro above its channel mouth
proc eco_room {block} {
  global dbu eco_box_width eco_box_height macro_halo mouth_height
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  set middle [[lindex $macros [expr {[llength $macros] / 2}]] getBBox]
  set left [expr {([$middle xMin] + [$middle xMax]) / 2 - round($eco_box_width / 2.0 * $dbu)}]
  set bottom [expr {[$middle yMax] + round(($macro_halo + $mouth_height) * $dbu)}]
  return [list $left $bottom [expr {$left + round($eco_box_width * $dbu)}] [expr {$bottom + round($eco_box_height * $dbu)}]]
}

# The ungated clock leaf whose buffer is nearest a point: name, distance
# in um and sinks
proc eco_leaf {block x y} {
  global clock_port dbu
  set best ""
  set best_distance 1e18
  set best_sinks 0
  set queue [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        incr sinks
      }
    }
    if {$sinks > 0 && $driver ne ""} {
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best [$net getName]
        set best_distance $distance
        set best_sinks $sinks
      }
    }
  }
  return [list $best [expr {$best_distance / double($dbu)}] $best_sinks]
}

# Utilization at the floorplan: cells and macros over the core, and the
# cells grown by the flow's settled growth for the routed slice
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build_dir/2_1_floorplan.odb
set fp_block [[$floorplan getChip] getBlock]
set dbu [$fp_block getDbUnitsPerMicron]
set cells 0.0
set macros 0.0
foreach inst [$fp_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set core [$fp_block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set growth [expr {[info exists area_growth] ? $area_growth : 1.0}]
set fp_util [expr {100.0 * ($cells + $macros) / $core_area}]
set routed_util [expr {100.0 * ($cells * $growth + $macros) / $core_area}]
puts [format "floorplan utilization %.1f%%, with the cells grown by %.3f %.1f%%" $fp_util $growth $routed_util]
if {[dict exists $target utilization]} {
  set goal [dict get $target utilization]
  result [expr {abs($routed_util - $goal) <= 1.0}] \
    [format "floorplan sized for %.1f%% once routed (target %.0f%% +- 1)" $routed_util $goal]
}

# Load the placed design; a test case may then spoil it
read_db $build_dir/3_2_place.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if {[info exists ::env(CASE)]} {
  puts "case: $::env(CASE)"
  source $::env(CASE)
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "die %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
if {[info exists slice_master]} {
  puts [format "placed utilization outside the slices %.1f%%" [own_cell_utilization_pct $slice_master]]
} else {
  puts [format "placed utilization %.1f%%" [utilization_pct]]
}

# Routing layers of the flow's settings and of every pin and supply shape
set top_layer [dict get $target top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
result [expr {$max_routing_layer eq $top_layer}] "top routing layer $max_routing_layer (target $top_layer)"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result [expr {[llength $high_pins] == 0}] "no pin above $top_layer [lrange $high_pins 0 4]"
set supply_layer [dict get $target supply_layer]
foreach net {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  result [expr {$layers eq [list $supply_layer]}] "$net pins on {$layers} (target $supply_layer)"
  set high 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
  result [expr {$high == 0}] "$net grid below $top_layer ($high shapes above)"
}

# Macros: count, orientation, the row's foot, channels, halos
if {[dict exists $target macro_count]} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  result [expr {[llength $macros] == [dict get $target macro_count]}] \
    "[llength $macros] macros (target [dict get $target macro_count])"
  set orient [dict get $target macro_orient]
  foreach inst $macros {
    set box [$inst getBBox]
    result [expr {[$inst getOrient] eq $orient}] "[$inst getName] orientation [$inst getOrient] (target $orient)"
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
      "[$inst getName] fixed ([$inst getPlacementStatus])"
    set foot $macro_bottom
    if {$inst eq [lindex $macros end]} {
      set foot [expr {$macro_bottom + $last_macro_lift}]
    }
    result [expr {abs([microns [$box yMin]] - $foot) <= 0.001}] \
      [format "%s foot at the row's height (y %.3f, target %.3f)" [$inst getName] [microns [$box yMin]] $foot]
  }
  for {set k 0} {$k + 1 < [llength $macros]} {incr k} {
    set gap [microns [expr {[[[lindex $macros [expr {$k + 1}]] getBBox] xMin] - [[[lindex $macros $k] getBBox] xMax]}]]
    result [expr {$gap >= $macro_gap - 0.001}] [format "channel %d is %.3f um (at least %.3f)" $k $gap $macro_gap]
  }
  set last [[lindex $macros end] getBBox]
  set room [microns [expr {[$core xMax] - [$last xMax]}]]
  result [expr {$room >= $macro_gap - 0.001}] [format "last channel %.3f um (at least %.3f)" $room $macro_gap]

  # No cell inside a halo, no row under one
  set halo [expr {round($macro_halo * $dbu) - 1}]
  set intruders 0
  foreach inst $macros {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] - $halo}]
    set ly [expr {[$box yMin] - $halo}]
    set ux [expr {[$box xMax] + $halo}]
    set uy [expr {[$box yMax] + $halo}]
    foreach other [$block getInsts] {
      if {$other eq $inst || [[$other getMaster] isBlock]} {
        continue
      }
      set cell [$other getBBox]
      if {[$cell xMax] > $lx && [$cell xMin] < $ux && [$cell yMax] > $ly && [$cell yMin] < $uy} {
        incr intruders
      }
    }
  }
  result [expr {$intruders == 0}] "no cell within $macro_halo um of a macro ($intruders found)"

  # A soft blockage over each channel's north and south mouths
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr soft
    }
  }
  result [expr {$soft >= 2 * [llength $macros]}] "$soft soft blockages at channel mouths"

  # Room left in each channel for hold buffers
  set boxes {}
  for {set k 0} {$k < [llength $macros]} {incr k} {
    set box [[lindex $macros $k] getBBox]
    set left [expr {[$box xMax] + round($macro_halo * $dbu)}]
    if {$k + 1 < [llength $macros]} {
      set right [expr {[[[lindex $macros [expr {$k + 1}]] getBBox] xMin] - round($macro_halo * $dbu)}]
    } else {
      set right [expr {[$box xMax] + round($macro_gap * $dbu)}]
    }
    lappend boxes [list "channel $k" $left [$box yMin] $right [$box yMax] $channel_max_density]
  }
  foreach item $boxes {
    lassign $item what lx ly ux uy limit
    set covered [covered_area $block $lx $ly $ux $uy]
    set density [expr {100.0 * $covered / (double($ux - $lx) * ($uy - $ly))}]
    result [expr {$density <= $limit}] [format "%s filled %.0f%% (at most %d%%)" $what $density $limit]
  }
}

# ECO room above the middle macro: its free area on the placed database and
# on each later one that ROOM_STAGES names, and room on the clock leaf
# nearest it once the tree is built
set room_stages [expr {[info exists ::env(ROOM_STAGES)] ? $::env(ROOM_STAGES) : "3_2_place"}]
set eco_min_gap [expr {[dict exists $target eco_min_gap] ? round([dict get $target eco_min_gap] * $dbu) : 0}]
if {[info exists eco_box_width]} {
  foreach stage $room_stages {
    if {$stage eq "3_2_place"} {
      set stage_block $block
    } elseif {![file exists $build_dir/$stage.odb]} {
      result 0 "ECO room at $stage: $build_dir/$stage.odb is missing"
      continue
    } else {
      set stage_db [odb::dbDatabase_create]
      odb::read_db $stage_db $build_dir/$stage.odb
      set stage_block [[$stage_db getChip] getBlock]
    }
    lassign [eco_room $stage_block] lx ly ux uy
    set free [expr {[usable_free_area $stage_block $lx $ly $ux $uy $eco_min_gap] / $dbu / $dbu}]
    result [expr {$free >= $eco_free_area}] [format \
      "ECO room at %s: %.1f um2 free in gaps of %.2f um or more, of %.1f (at least %.1f)" \
      $stage $free [microns $eco_min_gap] [expr {double($ux - $lx) * ($uy - $ly) / $dbu / $dbu}] $eco_free_area]
    if {$stage ne "3_2_place"} {
      lassign [eco_leaf $stage_block [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]] leaf distance sinks
      result [expr {$leaf ne "" && $sinks <= $eco_leaf_max_sinks}] [format \
        "ECO leaf at %s: %s, %.1f um from the room, %d sinks (at most %d)" $stage $leaf $distance $sinks $eco_leaf_max_sinks]
    }
  }
}

# Pins: signal pins on the inner edge and layer, clock at mid-height
if {[dict exists $target pin_edge]} {
  set pin_layer_target [dict get $target pin_layer]
  set wrong {}
  set ys {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend wrong "[$bterm getName] unplaced"
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[$box xMax] != [$die xMax] || [[$box getTechLayer] getName] ne $pin_layer_target} {
          lappend wrong [$bterm getName]
        }
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  result [expr {[llength $wrong] == 0}] \
    "every signal pin on the east edge on $pin_layer_target ([llength $wrong] not: [lrange $wrong 0 4])"
  set ys [lsort -integer $ys]
  set closest 1e9
  for {set k 1} {$k < [llength $ys]} {incr k} {
    set closest [expr {min($closest, [lindex $ys $k] - [lindex $ys [expr {$k - 1}]])}]
  }
  result [expr {[microns $closest] >= 0.096 - 0.0005}] [format "pins at least %.3f um apart" [microns $closest]]
  set clock_pin [lindex [[$block findBTerm $clock_port] getBPins] 0]
  set clock_box [lindex [$clock_pin getBoxes] 0]
  set clock_y [microns [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
  set middle [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
  result [expr {abs($clock_y - $middle) <= 0.048}] [format "clock pin at %.3f um, mid-height %.3f" $clock_y $middle]
}

# Slices: west in R0, east mirrored, inner edges to the centre, channels
if {[dict exists $target slices_west]} {
  set row {}
  foreach name [dict get $target slices_west] {
    set inst [$block findInst $name]
    result [expr {$inst ne "NULL" && [$inst getOrient] eq "R0"}] "$name west in R0"
    lappend row $inst
  }
  foreach name [dict get $target slices_east] {
    set inst [$block findInst $name]
    result [expr {$inst ne "NULL" && [$inst getOrient] eq "MY"}] "$name east in MY"
    lappend row $inst
  }
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  set names {}
  foreach inst $row {
    lappend names [$inst getName]
  }
  set expected [concat [dict get $target slices_west] [dict get $target slices_east]]
  result [expr {$names eq $expected}] "slices west to east: $names"
  set widest 0.0
  for {set k 0} {$k + 1 < [llength $row]} {incr k} {
    if {$k == 3} {
      continue
    }
    set gap [microns [expr {[[[lindex $row [expr {$k + 1}]] getBBox] xMin] - [[[lindex $row $k] getBBox] xMax]}]]
    set widest [expr {max($widest, $gap)}]
  }
  result [expr {$widest <= [dict get $target channel_max]}] \
    [format "channels between slices at most %.3f um (limit %.0f)" $widest [dict get $target channel_max]]
  set centre [microns [expr {[[[lindex $row 4] getBBox] xMin] - [[[lindex $row 3] getBBox] xMax]}]]
  puts [format "centre %.3f um, die %.1f to 1" $centre [expr {double([$die dx]) / [$die dy]}]]
}

# Pin sides by port name
if {[dict exists $target pin_sides]} {
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [string map {\\ {}} [$bterm getName]]
    set side ""
    dict for {edge patterns} [dict get $target pin_sides] {
      if {[scan_matches_any $name $patterns]} {
        set side $edge
      }
    }
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} {
      lappend wrong "$name unplaced"
      continue
    }
    set box [lindex [$pin getBoxes] 0]
    set at [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
                  [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
    if {$at ne $side} {
      lappend wrong "$name $at"
    }
  }
  result [expr {[llength $wrong] == 0}] "every pin on its edge ([llength $wrong] not: [lrange $wrong 0 4])"
}

# Scan: every scan flop in one chain, chains threaded from scan_in to
# scan_out through buffers only, one clock domain each
proc follow_loads {net} {
  set found {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match {BUF*} $master] || [string match {INV*} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[scan_is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[scan_is_scan_flop $inst]} {
    incr scan_flops
  } elseif {[string match DFF* $master] && ![scan_matches_any [$inst getName] $scan_exclude]} {
    lappend plain_flops [$inst getName]
  }
}
result [expr {[llength $plain_flops] == 0}] \
  "every flop but synchronizer stages is a scan flop ([llength $plain_flops] not: [lrange $plain_flops 0 2])"

set in_chain [dict create]
set domain_of [dict create]
dict for {root chains} $scan_domains {
  foreach chain $chains {
    dict set domain_of $chain $root
  }
}
result [expr {[lsort -integer [dict keys $domain_of]] eq [lsort -integer [dict get $target chains]]}] \
  "chains [lsort -integer [dict keys $domain_of]] (target [dict get $target chains])"
foreach chain [lsort -integer [dict keys $domain_of]] {
  set root [dict get $domain_of $chain]
  set bterm [scan_find_bterm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    result 0 "chain $chain has a scan_in port"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ending ""
  set bad {}
  while {1} {
    set loads [follow_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    set outs [lsearch -all -inline -glob -index 1 $ports "scan_out*"]
    if {[llength $flops] == 1 && [llength $outs] == 0} {
      set inst [lindex $flops 0 1]
      if {[dict exists $in_chain [$inst getName]]} {
        lappend bad "loop at [$inst getName]"
        break
      }
      dict set in_chain [$inst getName] $chain
      incr length
      if {[scan_clock_root [$inst findITerm CLK]] ne $root} {
        lappend bad "[$inst getName] not on $root"
      }
      if {[scan_matches_any [$inst getName] $scan_exclude]} {
        lappend bad "[$inst getName] is a synchronizer stage"
      }
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend bad "[$inst getName] QN open"
        break
      }
      set last $inst
    } elseif {[llength $flops] == 0 && [llength $outs] == 1} {
      set ending [lindex $outs 0 1]
      break
    } else {
      lappend bad "fork or break after $length flops ([llength $flops] flops, [llength $outs] outputs)"
      break
    }
  }
  set plain [string map {\\ {}} $ending]
  result [expr {$plain eq "scan_out\[$chain\]" && [llength $bad] == 0}] \
    "chain $chain from scan_in\[$chain\] to '$plain', $length flops on $root [lrange $bad 0 2]"
  result [expr {$length > 0 && $length <= [dict get $target chain_max]}] \
    "chain $chain length $length (at most [dict get $target chain_max])"
}
result [expr {[dict size $in_chain] == $scan_flops}] "[dict size $in_chain] of $scan_flops scan flops in chains"

# Scan enable reaches every scan flop
set enable_pins 0
set queue [list [[scan_find_bterm $scan_enable] getNet]]
set seen [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[scan_is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SE"} {
      incr enable_pins
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
result [expr {$enable_pins == $scan_flops}] "$scan_enable reaches $enable_pins of $scan_flops SE pins"

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
