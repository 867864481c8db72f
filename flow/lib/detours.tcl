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
