# Top power grid

source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] setup.tcl]

load_stage 2_1_floorplan

# Connect every supply pin, the slices' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps where the top has rows, M6 and M7 over everything
#
# The M6 pairs start just inside the slices' south edge, every 10.8 um,
# and every 5.4 um over the macro row, where the slices draw most of
# their current. One more pair lies just inside their north edge, so
# that both ends and the middle of every slice supply pin are crossed.
set slice_box [[[ord::get_db_block] findInst [lindex $slices_west 0]] getBBox]
set core_bottom [[[ord::get_db_block] getCoreArea] yMin]
set slice_bottom [expr {([$slice_box yMin] - $core_bottom) / 1000.0 + $pdn_m6_edge}]
set slice_top [expr {([$slice_box yMax] - $core_bottom) / 1000.0 - $pdn_m6_edge - 2 * $pdn_m6_width - $pdn_m6_spacing}]

# Find the slice's macro row from its abstract
#
# The straps over the slice's macros are its M5 supply pins shorter than
# the slice, apart from the stubs at its edges. The extra pairs go half a pitch after the regular ones, on
# every such place whose pair lies within the row.
set slice_cell [[ord::get_db] findMaster $slice_master]
set row_low ""
set row_high ""
foreach net {VDD VSS} {
  foreach mpin [[$slice_cell findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M5" || [$box getDY] >= 0.9 * [$slice_cell getHeight]
          || [$box getDY] < 1000} {
        continue
      }
      if {$row_low eq "" || [$box yMin] < $row_low} {
        set row_low [$box yMin]
      }
      if {$row_high eq "" || [$box yMax] > $row_high} {
        set row_high [$box yMax]
      }
    }
  }
}
if {$row_low eq ""} {
  error "pdn: no macro straps among the slice's M5 supply pins"
}
set row_low [expr {([$slice_box yMin] + $row_low - $core_bottom) / 1000.0}]
set row_high [expr {([$slice_box yMin] + $row_high - $core_bottom) / 1000.0}]
set pair_height [expr {2 * $pdn_m6_width + $pdn_m6_spacing}]
set macro_first [expr {$slice_bottom + $pdn_m6_pitch / 2}]
while {$macro_first < $row_low} {
  set macro_first [expr {$macro_first + $pdn_m6_pitch}]
}
set macro_pairs 0
while {$macro_first + $macro_pairs * $pdn_m6_pitch + $pair_height <= $row_high} {
  incr macro_pairs
}
puts [format "pdn: slice macro row %.3f to %.3f um, %d extra M6 pairs from %.3f um" \
  $row_low $row_high $macro_pairs $macro_first]
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
  -pitch $pdn_m5_pitch -offset $pdn_m5_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
  -pitch $pdn_m6_pitch -offset $slice_bottom -number_of_straps $pdn_m6_count -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
  -pitch $pdn_m6_pitch -offset $macro_first -number_of_straps $macro_pairs -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
  -pitch $pdn_m6_pitch -offset $slice_top -number_of_straps 1 -extend_to_core_ring
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing \
  -pitch $pdn_m7_pitch -offset $pdn_m7_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_m6_m7_cut_pitch

# Put an M7 strap over every slice supply pin column
#
# The slice's VDD and VSS pins are M5 straps the height of the slice, each
# net at its own pitch. Each M7 strap is centred over its own pin, so the
# M6 straps carry the slices' current only to the nearest M7. The places
# are read from the slice's abstract for each orientation, since a
# mirrored slice has its pins in the opposite order, and the pins' pitch
# and spacing follow from them.
proc slice_pin_columns {master} {
  set height [$master getHeight]
  set columns {}
  foreach net {VDD VSS} {
    set xs {}
    foreach mpin [[$master findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M5" && [$box getDY] >= 0.9 * $height} {
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
    lappend columns $net [lsort -integer -unique $xs]
  }
  return $columns
}
set slice_columns [slice_pin_columns [[ord::get_db] findMaster $slice_master]]
set slice_width [[[ord::get_db] findMaster $slice_master] getWidth]
set vdd_columns [dict get $slice_columns VDD]
set vss_columns [dict get $slice_columns VSS]
set column_pitch [expr {[lindex $vdd_columns 1] - [lindex $vdd_columns 0]}]
if {[llength $vdd_columns] < 2 || [llength $vss_columns] < 2
    || [lindex $vss_columns 1] - [lindex $vss_columns 0] != $column_pitch} {
  error "pdn: the slice's supply pins are not at one pitch per net ($slice_columns)"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach orient {R0 MY} {
  if {$orient eq "R0"} {
    set vdd_first [lindex $vdd_columns 0]
    set vss_first [lindex $vss_columns 0]
  } else {
    set vdd_first [expr {$slice_width - [lindex $vdd_columns end]}]
    set vss_first [expr {$slice_width - [lindex $vss_columns end]}]
  }
  if {$vdd_first < $vss_first} {
    lassign [list POWER $vdd_first $vss_first] first x0 x1
  } else {
    lassign [list GROUND $vss_first $vdd_first] first x0 x1
  }
  set width_dbu [expr {round($pdn_slice_m7_width * $dbu)}]
  set spacing_dbu [expr {$x1 - $x0 - $width_dbu}]
  if {$spacing_dbu >= round($pdn_slice_m7_spacing * $dbu)} {
    set offset [expr {double($x0 - $width_dbu / 2) / $dbu}]
  } else {
    # pins too close for a strap over each: a pair centred over both
    set spacing_dbu [expr {round($pdn_slice_m7_spacing * $dbu)}]
    set offset [expr {double(($x0 + $x1) / 2 - $width_dbu - $spacing_dbu / 2) / $dbu}]
  }
  set spacing [expr {double($spacing_dbu) / $dbu}]
  set pitch [expr {double($column_pitch) / $dbu}]
  puts [format "pdn: M7 over %s slices from %.3f um, %s first, spacing %.3f um, pitch %.3f um" \
    $orient $offset $first $spacing $pitch]
  define_pdn_grid -name slices_$orient -voltage_domains CORE -macro -cells $slice_master -orient $orient \
    -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
  add_pdn_stripe -grid slices_$orient -layer M7 -width $pdn_slice_m7_width -spacing $spacing \
    -pitch $pitch -offset $offset -starts_with $first
  add_pdn_connect -grid slices_$orient -layers {M5 M6}
  add_pdn_connect -grid slices_$orient -layers {M6 M7} -cut_pitch $pdn_m6_m7_cut_pitch
}

pdngen

# Cut the core grid's M5 straps back to the channels
#
# pdngen keeps a core M5 strap over a slice wherever it fits between the
# slice's supply pins, since the abstract shows no other M5 there. The
# slice's own M5 signal wires run under it in the GDS: on T4 (record 39)
# such straps crossed slices 0, 1, 5, 6 and 7, and lvs found VDD joined
# to VSS through them. So each strap keeps only its parts outside the
# slices and their halo, and the vias on the parts taken off go too.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set halo_dbu [expr {round($slice_halo * [$block getDbUnitsPerMicron])}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
      [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}] $inst]
  }
}

proc in_keep_out {x y} {
  global keep_outs
  foreach area $keep_outs {
    lassign $area x0 y0 x1 y1 inst
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $inst
    }
  }
  return ""
}

proc on_slice_pin {inst net_name x y} {
  foreach shape [[$inst findITerm $net_name] getGeometries] {
    lassign $shape layer rect
    if {[$layer getName] eq "M5" && $x >= [$rect xMin] && $x <= [$rect xMax]
        && $y >= [$rect yMin] && $y <= [$rect yMax]} {
      return 1
    }
  }
  return 0
}

set straps_cut 0
set vias_removed 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[$via getBottomLayer] ne $m5 && [$via getTopLayer] ne $m5} {
          continue
        }
        lassign [$box getViaXY] x y
        set inst [in_keep_out $x $y]
        if {$inst ne "" && ![on_slice_pin $inst $name $x $y]} {
          odb::dbSBox_destroy $box
          incr vias_removed
        }
        continue
      }
      if {[$box getTechLayer] ne $m5} {
        continue
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      set spans [list [list [$box yMin] [$box yMax]]]
      set crossed 0
      foreach area $keep_outs {
        lassign $area a0 b0 a1 b1
        if {$x1 <= $a0 || $x0 >= $a1} {
          continue
        }
        set next {}
        foreach span $spans {
          lassign $span y0 y1
          if {$y1 <= $b0 || $y0 >= $b1} {
            lappend next $span
            continue
          }
          set crossed 1
          if {$y0 < $b0} {
            lappend next [list $y0 $b0]
          }
          if {$y1 > $b1} {
            lappend next [list $b1 $y1]
          }
        }
        set spans $next
      }
      if {!$crossed} {
        continue
      }
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      foreach span $spans {
        lassign $span y0 y1
        odb::dbSBox_create $wire $m5 $x0 $y0 $x1 $y1 $shape
      }
      incr straps_cut
    }
  }
}
puts "pdn: $straps_cut core M5 straps cut back from the slices, $vias_removed vias on them removed"

# Make the M7 straps over the slices supply pins too
set m7 [[ord::get_db_tech] findLayer M7]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slice_boxes [$inst getBBox]
  }
}
set slice_pins 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} {
        continue
      }
      foreach slice $slice_boxes {
        if {[$box xMin] >= [$slice xMin] && [$box xMax] <= [$slice xMax]} {
          odb::dbBox_create $pin $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr slice_pins
          break
        }
      }
    }
  }
}
puts "pdn: $slice_pins M7 pins over the slices"

# Block M5 over each slice around its supply pins
#
# The slice's abstract used here has no M5 obstruction (see the floorplan),
# so the top blocks every part of the slice's M5 that its VDD and VSS pins
# leave open, column by column.
set m5 [[ord::get_db_tech] findLayer M5]
set block [ord::get_db_block]
set obstructions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  set box [$inst getBBox]
  set columns [dict create]
  foreach net {VDD VSS} {
    foreach shape [[$inst findITerm $net] getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] eq "M5"} {
        dict lappend columns [list [$rect xMin] [$rect xMax]] [list [$rect yMin] [$rect yMax]]
      }
    }
  }
  set edges [list [$box xMin]]
  foreach column [lsort -integer -index 0 [dict keys $columns]] {
    lassign $column x0 x1
    lappend edges $x0 $x1
    set y [$box yMin]
    foreach span [lsort -integer -index 0 [dict get $columns $column]] {
      lassign $span y0 y1
      if {$y0 > $y} {
        odb::dbObstruction_create $block $m5 $x0 $y $x1 $y0
        incr obstructions
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < [$box yMax]} {
      odb::dbObstruction_create $block $m5 $x0 $y $x1 [$box yMax]
      incr obstructions
    }
  }
  lappend edges [$box xMax]
  foreach {x0 x1} $edges {
    if {$x1 > $x0} {
      odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
      incr obstructions
    }
  }
}
puts "pdn: $obstructions M5 obstructions over the slices"

# Check that every shape reaches a supply pin
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_2_pdn
