# Global route guides that cross a macro, moved around it
#
# When the band around a macro is full, the global router takes a net's
# guide straight across the macro, where the layers under the macro's top
# are blocked, instead of around it: its maze search keeps to the net's
# bounding box and a margin, and a way around a macro 28 um tall lies
# outside that box. The detailed router keeps to the guides in windows of a
# few gcells, so it cannot find the way around either, and such nets ended
# as shorts against the macro (the slice's route of E3 in record 29: 8 of
# its 10 violations on the three nets whose guides crossed the valid macro,
# each named by the crossing census at global route).
#
# detour_macro_crossings takes each run of a net's guide that crosses a
# macro and moves it to the row (or column) outside every macro where the
# global route's own capacity and usage, as the global router saved them in
# the database, leave the most room, with the legs at columns (rows) of the
# net's run outside the macro. The parts of the run outside the macro stay
# as they were, so every branch that joins them stays joined. The detour
# takes both layers of its direction, and its corners every layer from M2
# to M5, so that the detailed router can choose.

namespace eval guides {
  # a detour step through a gcell with no room left costs this many steps
  # through one with room
  variable overflow_cost 40
  # a gcell counts as crossed by a guide that reaches this far into a
  # macro's box (um): beyond its pin strip and the pin stubs
  variable margin_x 0.7
  variable margin_y 0.6
}

# The macros' boxes, in database units
proc guides::macro_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set b [$inst getBBox]
      lappend boxes [list [$inst getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  return $boxes
}

# The macros that a box reaches into beyond the margins (the census of
# record 27)
proc guides::crossed_macros {box macros dbu} {
  variable margin_x
  variable margin_y
  lassign $box x0 y0 x1 y1
  set mx [expr {round($margin_x * $dbu)}]
  set my [expr {round($margin_y * $dbu)}]
  set hit {}
  foreach m $macros {
    lassign $m name a0 b0 a1 b1
    if {$x1 > $a0 + $mx && $x0 < $a1 - $mx && $y0 < $b1 - $my && $y1 > $b0 + $my} {
      lappend hit $name
    }
  }
  return $hit
}

# The nets whose M2 to M4 guides cross a macro, as {net {macro:layer ...}}
proc guides::crossing_census {block} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set macros [macro_boxes $block]
  set found {}
  foreach net [$block getNets] {
    set hits {}
    foreach g [$net getGuides] {
      set layer [[$g getLayer] getName]
      if {$layer ni {M2 M3 M4}} {
        continue
      }
      set b [$g getBox]
      foreach name [crossed_macros [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] $macros $dbu] {
        lappend hits $name:$layer
      }
    }
    if {[llength $hits] > 0} {
      lappend found [list [$net getName] [lsort -unique $hits]]
    }
  }
  return $found
}

# Index of the gcell that holds coordinate v on a grid of starts
proc guides::cell_of {starts v} {
  set lo 0
  set hi [expr {[llength $starts] - 1}]
  while {$lo < $hi} {
    set mid [expr {($lo + $hi + 1) / 2}]
    if {[lindex $starts $mid] <= $v} {
      set lo $mid
    } else {
      set hi [expr {$mid - 1}]
    }
  }
  return $lo
}

proc guides::detour_macro_crossings {block} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "guides: the database has no gcell grid; run the global route first"
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set nx [llength $xs]
  set ny [llength $ys]
  set die [$block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  foreach name {M2 M3 M4 M5} {
    set layer($name) [$tech findLayer $name]
    if {$layer($name) eq "NULL"} {
      error "guides: no layer $name"
    }
  }
  set macros [macro_boxes $block]

  # Room left per gcell, horizontal (M2 and M4) and vertical (M3 and M5),
  # from the global route's capacity and usage; and the gcells that touch
  # a macro's box, which no detour may enter
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      set room(h,$i,$j) [expr {[$grid getCapacity $layer(M2) $i $j] - [$grid getUsage $layer(M2) $i $j]
                               + [$grid getCapacity $layer(M4) $i $j] - [$grid getUsage $layer(M4) $i $j]}]
      set room(v,$i,$j) [expr {[$grid getCapacity $layer(M3) $i $j] - [$grid getUsage $layer(M3) $i $j]
                               + [$grid getCapacity $layer(M5) $i $j] - [$grid getUsage $layer(M5) $i $j]}]
      set closed($i,$j) 0
    }
  }
  foreach m $macros {
    lassign $m name a0 b0 a1 b1
    set i0 [cell_of $xs $a0]
    set i1 [cell_of $xs [expr {$a1 - 1}]]
    set j0 [cell_of $ys $b0]
    set j1 [cell_of $ys [expr {$b1 - 1}]]
    for {set i $i0} {$i <= $i1} {incr i} {
      for {set j $j0} {$j <= $j1} {incr j} {
        set closed($i,$j) 1
      }
    }
  }

  set moved 0
  set left {}
  foreach entry [crossing_census $block] {
    set net [$block findNet [lindex $entry 0]]
    set guides {}
    foreach g [$net getGuides] {
      set b [$g getBox]
      set via [$g getViaLayer]
      lappend guides [list [[$g getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [$b xMin] [$b yMin] [$b xMax] [$b yMax] [$g isCongested] $g]
    }
    set keep {}
    set add {}
    set changed 0
    foreach guide $guides {
      lassign $guide lname vname x0 y0 x1 y1 congested g
      set crossed [expr {$lname in {M2 M3 M4} && $vname eq $lname
                         && [llength [crossed_macros [list $x0 $y0 $x1 $y1] $macros $dbu]] > 0}]
      if {!$crossed} {
        continue
      }
      set plan [plan_detour $lname $x0 $y0 $x1 $y1 $xs $ys room closed $guides $g]
      if {[lindex $plan 0] ne "ok"} {
        lappend left "[$net getName] $lname: [lindex $plan 1]"
        continue
      }
      lappend keep $g {*}[lindex $plan 2]
      lappend add {*}[lindex $plan 1]
      set changed 1
    }
    if {!$changed} {
      continue
    }
    # Rebuild the net's guides: every guide but the moved runs, then the
    # runs' parts outside the macros, the detours and their corners
    set new {}
    foreach guide $guides {
      lassign $guide lname vname x0 y0 x1 y1 congested g
      if {$g ni $keep} {
        lappend new [list $lname $vname $x0 $y0 $x1 $y1 $congested]
      }
    }
    lappend new {*}$add
    $net clearGuides
    foreach guide $new {
      lassign $guide lname vname x0 y0 x1 y1 congested
      set via [expr {$vname eq "" ? "NULL" : [$tech findLayer $vname]}]
      odb::dbGuide_create $net [$tech findLayer $lname] $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
    incr moved
  }
  foreach line $left {
    puts "guides: crossing left: $line"
  }
  puts "guides: detours for $moved nets, [llength $left] crossing runs left"
  return [list $moved [llength $left]]
}

# The gcell key of a position along and across a run
proc guides::cell {horizontal a c} {
  if {$horizontal} {
    return "$a,$c"
  }
  return "$c,$a"
}

# Cost of a detour's step through a gcell with room r
proc guides::step {r} {
  variable overflow_cost
  if {$r >= 1} {
    return 1
  }
  return $overflow_cost
}

# Plan the detour of one crossing run. Returns {ok guides} or {no reason}.
# The run lies along its layer's direction; the detour moves its stretch
# over the macro across that direction by whole gcells, between a leg on
# each side of the macro.
proc guides::plan_detour {lname x0 y0 x1 y1 xs ys room_name closed_name guides self} {
  upvar $room_name room
  upvar $closed_name closed
  set nx [expr {[llength $xs] - 1}]
  set ny [expr {[llength $ys] - 1}]
  set i0 [cell_of $xs $x0]
  set i1 [cell_of $xs [expr {$x1 - 1}]]
  set j0 [cell_of $ys $y0]
  set j1 [cell_of $ys [expr {$y1 - 1}]]
  set horizontal [expr {$lname in {M2 M4}}]
  if {$horizontal} {
    if {$j0 != $j1} {
      return {no "run two or more gcells wide"}
    }
    set a0 $i0; set a1 $i1; set c0 $j0; set nc $ny
    set along h; set across v
  } else {
    if {$i0 != $i1} {
      return {no "run two or more gcells wide"}
    }
    set a0 $j0; set a1 $j1; set c0 $i0; set nc $nx
    set along v; set across h
  }
  # the run's stretch over a macro
  set kmin -1
  set kmax -1
  for {set a $a0} {$a <= $a1} {incr a} {
    if {$closed([cell $horizontal $a $c0])} {
      if {$kmin < 0} {
        set kmin $a
      }
      set kmax $a
    }
  }
  # A run that ends in a gcell that only touches a macro's box, where the
  # net goes on in the next gcell, ends there for the plan. net591 on the
  # fresh run's global route (record 34) crossed the valid macro on M4 from
  # the channel to the gcell over the pin edge, went on east from the next
  # one, and was left as ending inside the macro; its route then shorted
  # with the macro's obstruction and supply pins.
  set along_cells [expr {$horizontal ? $nx : $ny}]
  set next_guides {}
  if {$kmax >= $a1 && $a1 + 1 < $along_cells && !$closed([cell $horizontal [expr {$a1 + 1}] $c0])} {
    set a1 [expr {$a1 + 1}]
  }
  if {$kmin <= $a0 && $a0 > 0 && !$closed([cell $horizontal [expr {$a0 - 1}] $c0])} {
    set a0 [expr {$a0 - 1}]
  }
  if {$kmin <= $a0 || $kmax >= $a1} {
    return {no "run ends inside a macro"}
  }
  # another guide of the net in that stretch would lose its join; one on
  # the run's own layer and row within the run's gcells goes with the run
  set cut [box_guide x x $horizontal $kmin $kmax $c0 $c0 $xs $ys]
  lassign [lrange $cut 2 5] cx0 cy0 cx1 cy1
  set whole [box_guide x x $horizontal $a0 $a1 $c0 $c0 $xs $ys]
  lassign [lrange $whole 2 5] wx0 wy0 wx1 wy1
  set drop {}
  foreach guide $guides {
    lassign $guide ln vn gx0 gy0 gx1 gy1 cg g
    if {$g ne $self && $gx0 < $cx1 && $gx1 > $cx0 && $gy0 < $cy1 && $gy1 > $cy0} {
      if {$ln eq $lname && $vn eq $lname && $gx0 >= $wx0 && $gx1 <= $wx1 && $gy0 >= $wy0 && $gy1 <= $wy1} {
        lappend drop $g
        continue
      }
      return [list no "another guide of the net ($ln) in the stretch over the macro"]
    }
  }
  set best {}
  set best_cost 1e30
  for {set c 0} {$c < $nc} {incr c} {
    if {$c == $c0} {
      continue
    }
    set open 1
    for {set a $kmin} {$a <= $kmax} {incr a} {
      if {$closed([cell $horizontal $a $c])} {
        set open 0
        break
      }
    }
    if {!$open} {
      continue
    }
    # the stretch's own cost at c
    set cost 0
    for {set a $kmin} {$a <= $kmax} {incr a} {
      set cost [expr {$cost + [step $room($along,[cell $horizontal $a $c])]}]
    }
    set lo [expr {min($c, $c0)}]
    set hi [expr {max($c, $c0)}]
    set legs {}
    foreach side {w e} {
      if {$side eq "w"} {
        set start [expr {$kmin - 1}]; set stop $a0; set dir -1
      } else {
        set start [expr {$kmax + 1}]; set stop $a1; set dir 1
      }
      # walk out from the macro; the moved run grows with each step
      set run 0
      set leg_best {}
      for {set a $start} {$dir < 0 ? $a >= $stop : $a <= $stop} {incr a $dir} {
        if {$closed([cell $horizontal $a $c])} {
          break
        }
        set run [expr {$run + [step $room($along,[cell $horizontal $a $c])]}]
        set leg 0
        set leg_open 1
        for {set cc $lo} {$cc <= $hi} {incr cc} {
          if {$cc == $c0} {
            continue
          }
          if {$closed([cell $horizontal $a $cc])} {
            set leg_open 0
            break
          }
          set leg [expr {$leg + [step $room($across,[cell $horizontal $a $cc])]}]
        }
        if {$leg_open && ($leg_best eq {} || $run + $leg < [lindex $leg_best 1])} {
          set leg_best [list $a [expr {$run + $leg}]]
        }
      }
      if {$leg_best eq {}} {
        break
      }
      lappend legs $leg_best
    }
    if {[llength $legs] < 2} {
      continue
    }
    set cost [expr {$cost + [lindex $legs 0 1] + [lindex $legs 1 1]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $c [lindex $legs 0 0] [lindex $legs 1 0]]
    }
  }
  if {$best eq {}} {
    return {no "no open row or column around the macro"}
  }
  lassign $best c w e
  set lo [expr {min($c, $c0)}]
  set hi [expr {max($c, $c0)}]
  # take the detour's room
  for {set a $w} {$a <= $e} {incr a} {
    set room($along,[cell $horizontal $a $c]) [expr {$room($along,[cell $horizontal $a $c]) - 1}]
  }
  foreach a [list $w $e] {
    for {set cc $lo} {$cc <= $hi} {incr cc} {
      set room($across,[cell $horizontal $a $cc]) [expr {$room($across,[cell $horizontal $a $cc]) - 1}]
    }
  }
  # the guides: the run outside the macro on its own layer, the moved
  # stretch and the legs on both layers of their directions, the corners on
  # every layer with the vias between them
  set out {}
  if {$horizontal} {
    set along_layers {M2 M4}; set across_layers {M3 M5}
  } else {
    set along_layers {M3 M5}; set across_layers {M2 M4}
  }
  lappend out [box_guide $lname $lname $horizontal $a0 [expr {$kmin - 1}] $c0 $c0 $xs $ys]
  lappend out [box_guide $lname $lname $horizontal [expr {$kmax + 1}] $a1 $c0 $c0 $xs $ys]
  foreach ln $along_layers {
    lappend out [box_guide $ln $ln $horizontal $w $e $c $c $xs $ys]
  }
  foreach ln $across_layers {
    lappend out [box_guide $ln $ln $horizontal $w $w $lo $hi $xs $ys]
    lappend out [box_guide $ln $ln $horizontal $e $e $lo $hi $xs $ys]
  }
  foreach corner [list [list $w $c0] [list $e $c0] [list $w $c] [list $e $c]] {
    lassign $corner a cc
    foreach {ln vn} {M2 M2 M3 M3 M4 M4 M5 M5 M2 M3 M3 M4 M4 M5} {
      lappend out [box_guide $ln $vn $horizontal $a $a $cc $cc $xs $ys]
    }
  }
  return [list ok $out $drop]
}

# A guide over gcells a0..a1 along and c0..c1 across, as
# {layer via_layer x0 y0 x1 y1 congested}
proc guides::box_guide {ln vn horizontal a0 a1 c0 c1 xs ys} {
  if {$horizontal} {
    set i0 $a0; set i1 $a1; set j0 $c0; set j1 $c1
  } else {
    set i0 $c0; set i1 $c1; set j0 $a0; set j1 $a1
  }
  return [list $ln $vn [lindex $xs $i0] [lindex $ys $j0] [lindex $xs [expr {$i1 + 1}]] [lindex $ys [expr {$j1 + 1}]] 0]
}

# M5 runs beside a macro's pin edge, moved one column out
#
# The gcell column that holds a macro's pin edge is partly over the macro,
# and the global router counts the M5 tracks over the macro's edge strip
# as room, though a net can only come down to M4 outside the strip. A net
# whose M5 run stands in that column then drops into the strip: net812,
# from wire815 north of the valid macro down to waddr_in[0], did so in
# every slice route since record 27, ending as a short or a spacing fault
# against the macro (run B of record 31, R1 and R2 of record 32), with the strip
# blocked on M4 and, in R2, the M5 tracks over it blocked too. Each such
# run, its M5 guides and its M4-M5 via guides in that column, moves to the
# next column out, and an M4 guide over both columns joins it at each end.
proc guides::shift_pin_edge_runs {block {nets {}}} {
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "guides: the database has no gcell grid; run the global route first"
  }
  set die [$block getDieArea]
  set macros [macro_boxes $block]
  # each macro's pin edge: x, the side (1 east, -1 west) and its y span
  set edges {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pb [$iterm getBBox]
      set sum [expr {$sum + ([$pb xMin] + [$pb xMax]) / 2.0}]
      incr count
    }
    if {$count == 0} continue
    set mid [expr {$sum / $count}]
    if {$mid > ([$b xMin] + [$b xMax]) / 2.0} {
      lappend edges [list [$b xMax] 1 [$b yMin] [$b yMax]]
    } else {
      lappend edges [list [$b xMin] -1 [$b yMin] [$b yMax]]
    }
  }
  if {[llength $nets] == 0} {
    set nets [$block getNets]
  }
  set moved 0
  foreach net $nets {
    set guides {}
    foreach g [$net getGuides] {
      set b [$g getBox]
      set via [$g getViaLayer]
      lappend guides [list [[$g getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [$b xMin] [$b yMin] [$b xMax] [$b yMax] [$g isCongested]]
    }
    set drop {}
    set add {}
    foreach guide $guides {
      lassign $guide lname vname x0 y0 x1 y1 congested
      if {$lname ne "M5" || $vname ne "M5"} continue
      foreach edge $edges {
        lassign $edge ex side ey0 ey1
        if {!($x0 < $ex && $x1 > $ex) || $y1 <= $ey0 || $y0 >= $ey1} continue
        set width [expr {$x1 - $x0}]
        set height [expr {$y1 - $y0}]
        set row [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
        if {$height < 2 * $row} continue
        # only a run that ends beside the macro comes down there
        if {!($y0 >= $ey0 && $y0 < $ey1) && !($y1 > $ey0 && $y1 <= $ey1)} continue
        if {$side > 0} {
          set n0 $x1; set n1 [expr {$x1 + $width}]
        } else {
          set n0 [expr {$x0 - $width}]; set n1 $x0
        }
        if {$n0 < [$die xMin] || $n1 > [$die xMax]} continue
        set blocked 0
        foreach m $macros {
          lassign $m name a0 b0 a1 b1
          if {$n1 > $a0 && $n0 < $a1 && $y1 > $b0 && $y0 < $b1} { set blocked 1 }
        }
        if {$blocked} continue
        # drop the run and the column's M4-M5 vias along it
        foreach other $guides {
          lassign $other ol ov ox0 oy0 ox1 oy1
          if {$ox0 == $x0 && $ox1 == $x1 && $oy0 >= $y0 && $oy1 <= $y1
              && (($ol eq "M5" && $ov eq "M5") || ($ol eq "M4" && $ov eq "M5"))} {
            lappend drop $other
          }
        }
        set c0 [expr {min($x0, $n0)}]
        set c1 [expr {max($x1, $n1)}]
        lappend add [list M5 M5 $n0 $y0 $n1 $y1 0]
        foreach {e0 e1} [list $y0 [expr {$y0 + $row}] [expr {$y1 - $row}] $y1] {
          lappend add [list M4 M4 $c0 $e0 $c1 $e1 0]
          lappend add [list M4 M5 $n0 $e0 $n1 $e1 0]
        }
        break
      }
    }
    if {[llength $add] == 0} continue
    $net clearGuides
    foreach guide [concat $guides $add] {
      if {[lsearch -exact $drop $guide] >= 0} continue
      lassign $guide lname vname x0 y0 x1 y1 congested
      set via [expr {$vname eq "" ? "NULL" : [$tech findLayer $vname]}]
      odb::dbGuide_create $net [$tech findLayer $lname] $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
    puts "guides: [$net getName]'s M5 run beside a pin edge moved one column out"
    incr moved
  }
  puts "guides: M5 runs of $moved nets moved off the pin edges"
  return $moved
}
