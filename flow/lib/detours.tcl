# Global route detours

namespace eval detours {}

# Length of a net's guides along their runs, in um. Via guides, whose
# layer differs from their via layer, are left out.
proc detours::guide_length {net} {
  set total 0
  foreach guide [$net getGuides] {
    set via [$guide getViaLayer]
    if {$via eq "NULL" || [$via getName] ne [[$guide getLayer] getName]} continue
    set box [$guide getBox]
    set total [expr {$total + max([$box dx], [$box dy])}]
  }
  return [expr {double($total) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Half perimeter of a net's pins, in um
proc detours::pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {double($span) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Signal nets, of the given ones or else of the block, whose guides run
# more than ratio times their pins' half perimeter and extra um besides
proc detours::find {block {nets {}} {ratio 1.5} {extra 20.0}} {
  if {[llength $nets] == 0} {
    set nets [$block getNets]
  }
  set found {}
  foreach net $nets {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set span [pin_span $net]
    set length [guide_length $net]
    if {$length > $ratio * $span + $extra} {
      lappend found $net
    }
  }
  return $found
}

# The nets with pins over the slew limit, as {name net}
proc detours::slew_nets {block} {
  set nets {}
  foreach name [slew_pins] {
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  return $nets
}

# Route the detoured nets globally once more, after the negotiation has
# ended. A net routed while the rounds still had overflow keeps its detour
# after the overflow clears: on R1c's repaired slice (record 34) net4477's
# guides ran 306 um for a pin span of 65 um, round the logic by the
# macros' top edge and the slice's north edge, and its far loads read 492
# ps of slew; routed again alone it took 104 um. The incremental route
# takes again only nets whose pins change in its session, so their pins
# are taken off while it starts and put back after. Returns the nets and
# their guide lengths before and after.
proc detours::reroute {block rounds {candidates {}} {report ""} {allow_congestion 1}} {
  if {[llength $candidates] == 0} {
    set candidates [$block getNets]
  }
  set nets [find $block $candidates]
  if {[llength $nets] == 0} {
    return [list 0 0.0 0.0 0]
  }
  set before 0.0
  set pins {}
  foreach net $nets {
    set before [expr {$before + [guide_length $net]}]
    foreach iterm [$net getITerms] {
      lappend pins $iterm $net
      $iterm disconnect
    }
  }
  set options [list -congestion_iterations $rounds]
  if {$allow_congestion} {
    lappend options -allow_congestion
  }
  global_route -start_incremental {*}$options
  foreach {iterm net} $pins {
    $iterm connect $net
  }
  if {$report ne ""} {
    lappend options -congestion_report_file $report
  }
  global_route -end_incremental {*}$options
  set after 0.0
  foreach net $nets {
    set after [expr {$after + [guide_length $net]}]
  }
  return [list [llength $nets] $before $after [llength [find $block $nets]]]
}

# Straight guides for a detoured net: from its driver to each load, the L
# of runs (M2 and M4 across, M3 and M5 up) with the more global route room,
# and via guides at its pins and corners. Returns 0 and leaves the guides
# as they are for a net with ports or whose L would cross a macro.
#
# Routed against a full core, the global route takes a net round the
# overflow even where the detailed router finds room: the ECO's _09943_
# on R1c's slice went from 140 to 56.5 um of wire with such guides (record
# 35), routed with no violation.
proc detours::straighten {block net} {
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set cell_x [concat $xs [$die xMax]]
  set cell_y [concat $ys [$die yMax]]
  set macros [guides::macro_boxes $block]
  set dbu [$tech getDbUnitsPerMicron]
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }

  # the driver's and loads' gcells
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set cell [list [guides::cell_of $xs [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [guides::cell_of $ys [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[$iterm isOutputSignal]} {
      set driver $cell
    } else {
      lappend loads $cell
    }
  }
  if {[llength $driver] == 0} {
    return 0
  }

  # an L to each load, the leg with more room first
  lassign $driver di dj
  set guides {}
  set nodes [list $driver]
  foreach load $loads {
    lassign $load li lj
    set across_first [expr {[run_room $grid $tech 1 $di $li $dj] + [run_room $grid $tech 0 $dj $lj $li]}]
    set up_first [expr {[run_room $grid $tech 0 $dj $lj $di] + [run_room $grid $tech 1 $di $li $lj]}]
    if {$across_first >= $up_first} {
      set corner [list $li $dj]
      set across [list $di $dj $li $dj]
      set up [list $li $dj $li $lj]
    } else {
      set corner [list $di $lj]
      set up [list $di $dj $di $lj]
      set across [list $di $lj $li $lj]
    }
    foreach run [list $across $up] {
      if {[llength [guides::crossed_macros [cell_box $cell_x $cell_y {*}$run] $macros $dbu]] > 0} {
        return 0
      }
    }
    foreach name {M2 M4} {
      lappend guides [list $name $name {*}[cell_box $cell_x $cell_y {*}$across]]
    }
    foreach name {M3 M5} {
      lappend guides [list $name $name {*}[cell_box $cell_x $cell_y {*}$up]]
    }
    lappend nodes $corner $load
  }
  foreach node [lsort -unique $nodes] {
    lassign $node i j
    foreach {name via} {M1 M2 M2 M3 M3 M4 M4 M5} {
      lappend guides [list $name $via {*}[cell_box $cell_x $cell_y $i $j $i $j]]
    }
  }

  $net clearGuides
  foreach guide [lsort -unique $guides] {
    lassign $guide name via x0 y0 x1 y1
    odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  return 1
}

# Global route room along a run of gcells on a direction's two layers
proc detours::run_room {grid tech horizontal a0 a1 c} {
  set layers [expr {$horizontal ? {M2 M4} : {M3 M5}}]
  set room 0
  for {set a [expr {min($a0, $a1)}]} {$a <= max($a0, $a1)} {incr a} {
    foreach name $layers {
      set layer [$tech findLayer $name]
      set i [expr {$horizontal ? $a : $c}]
      set j [expr {$horizontal ? $c : $a}]
      set room [expr {$room + [$grid getCapacity $layer $i $j] - [$grid getUsage $layer $i $j]}]
    }
  }
  return $room
}

# The box of gcells i0..i1 by j0..j1
proc detours::cell_box {cell_x cell_y i0 j0 i1 j1} {
  return [list [lindex $cell_x [expr {min($i0, $i1)}]] [lindex $cell_y [expr {min($j0, $j1)}]] \
    [lindex $cell_x [expr {max($i0, $i1) + 1}]] [lindex $cell_y [expr {max($j0, $j1) + 1}]]]
}
