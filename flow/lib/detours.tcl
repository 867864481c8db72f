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

# Route the detoured nets globally once more, after the negotiation has
# ended. A net routed while the rounds still had overflow keeps its detour
# after the overflow clears: on R1c's repaired slice (record 33) net4477's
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

# Guides over a net's whole pin box on every routing layer, one gcell
# beyond it, in place of its own apart from the pins' access guides. The
# slice's global route keeps overflow over the match logic, and a net
# routed there again after every other keeps its detour even with the
# layers' reserves taken off (net4477 on R1c's repaired slice: 306 um of
# guides for a pin span of 65 um, 188 um without reserves); the detailed
# router then finds room within the box that the global route does not
# count.
proc detours::grid_below {lines value} {
  set found [lindex $lines 0]
  foreach line $lines {
    if {$line <= $value} {
      set found $line
    }
  }
  return $found
}

proc detours::grid_above {lines value edge} {
  foreach line $lines {
    if {$line >= $value} {
      return $line
    }
  }
  return $edge
}

proc detours::box_guides {block net min_layer max_layer} {
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step [expr {max([lindex $xs 1] - [lindex $xs 0], [lindex $ys 1] - [lindex $ys 0])}]
  set die [$block getDieArea]
  set low [[$tech findLayer $min_layer] getRoutingLevel]
  set high [[$tech findLayer $max_layer] getRoutingLevel]

  # keep the pins' access guides below the lowest routing layer
  set keep {}
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getRoutingLevel] < $low} {
      set box [$guide getBox]
      lappend keep [list $layer [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested]]
    }
  }

  # the pins' box
  set px0 [$die xMax]; set py0 [$die yMax]; set px1 [$die xMin]; set py1 [$die yMin]
  set pins [concat [$net getITerms] [$net getBTerms]]
  foreach pin $pins {
    set box [$pin getBBox]
    set px0 [expr {min($px0, [$box xMin])}]
    set py0 [expr {min($py0, [$box yMin])}]
    set px1 [expr {max($px1, [$box xMax])}]
    set py1 [expr {max($py1, [$box yMax])}]
  }
  if {[llength $pins] < 2} {
    return 0
  }

  # widen it to the gcell lines one gcell out
  set bx0 [expr {max([$die xMin], [grid_below $xs $px0] - $step)}]
  set by0 [expr {max([$die yMin], [grid_below $ys $py0] - $step)}]
  set bx1 [expr {min([$die xMax], [grid_above $xs $px1 [$die xMax]] + $step)}]
  set by1 [expr {min([$die yMax], [grid_above $ys $py1 [$die yMax]] + $step)}]
  $net clearGuides
  foreach guide $keep {
    lassign $guide layer via gx0 gy0 gx1 gy1 congested
    odb::dbGuide_create $net $layer $via [odb::new_Rect $gx0 $gy0 $gx1 $gy1] $congested
  }
  for {set level $low} {$level <= $high} {incr level} {
    set layer [$tech findRoutingLayer $level]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $bx0 $by0 $bx1 $by1] 0
    if {$level < $high} {
      odb::dbGuide_create $net $layer [$tech findRoutingLayer [expr {$level + 1}]] \
        [odb::new_Rect $bx0 $by0 $bx1 $by1] 0
    }
  }
  return 1
}
