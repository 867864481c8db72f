# Routing blockages in the macros' edge strips
#
# The register file macro's obstruction on M4 stops 0.100 um short of its
# outline on both sides (its LEF: M4 obstruction from x 0.100 to 8.260 of
# 8.360), and its signal pins sit in the last 0.024 um of the pin edge. The
# strips are inside the macro's outline, but free on M4, and the M5 tracks
# over them are free too, so the detailed router drops M4-M5 vias into a
# strip: the via's M4 pad (0.046 um wide) then lies on or within 0.024 um of
# the obstruction. Run B's last two route violations were this, net812's
# via at x 67.884 beside the valid macro's pin edge (pad 67.861 to 67.907
# against the obstruction's edge at 67.876, a short) and net3322's at
# data_macro[3]'s back edge (pad 1 nm from the obstruction, metal spacing),
# and the same class ended routes since record 27.
#
# Each strip gets a routing blockage on the layer over the part of it that
# keeps a layer spacing clear of every pin shape in the strip, and, beside a
# signal pin, also room for an access via's pad centred on the pin. Between
# the blockage and the obstruction or a pin there is then less room than a
# pad and two spacings, so no via lands in a strip except on a pin's own
# column, and the pins keep their access from outside the outline.

namespace eval edge_strips {}

# Largest half width in x of the layer's pad among the tech's vias that
# have a shape on the layer
proc edge_strips::pad_half_x {tech layer} {
  set half 0
  foreach via [$tech getVias] {
    foreach box [$via getBoxes] {
      set l [$box getTechLayer]
      if {$l eq "NULL" || [$l getName] ne [$layer getName]} continue
      set h [expr {max(-[$box xMin], [$box xMax])}]
      if {$h > $half} { set half $h }
    }
  }
  return $half
}

# Subtract the interval [c0, c1] from a list of intervals
proc edge_strips::subtract {intervals c0 c1} {
  set out {}
  foreach iv $intervals {
    lassign $iv a b
    if {$c1 <= $a || $c0 >= $b} { lappend out $iv; continue }
    if {$c0 > $a} { lappend out [list $a $c0] }
    if {$c1 < $b} { lappend out [list $c1 $b] }
  }
  return $out
}

# Returns the list of blockages made: {inst x0 y0 x1 y1} in database units
proc edge_strips::block_macro_strips {block layer_name} {
  set tech [[$block getDb] getTech]
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} { error "edge_strips: no layer $layer_name" }
  set spacing [$layer getSpacing]
  set pad [pad_half_x $tech $layer]
  if {$spacing <= 0 || $pad <= 0} {
    error "edge_strips: no spacing ($spacing) or via pad ($pad) on $layer_name"
  }
  set made {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set w [$master getWidth]
    set h [$master getHeight]
    # the obstruction's extent in x on the layer, over the full height
    set ox0 $w
    set ox1 0
    foreach box [$master getObstructions] {
      set l [$box getTechLayer]
      if {$l eq "NULL" || [$l getName] ne $layer_name} continue
      if {[$box yMin] > 0 || [$box yMax] < $h} continue
      set ox0 [expr {min($ox0, [$box xMin])}]
      set ox1 [expr {max($ox1, [$box xMax])}]
    }
    if {$ox1 <= $ox0} continue
    set free {}
    if {$ox0 > 0} { lappend free [list 0 $ox0] }
    if {$ox1 < $w} { lappend free [list $ox1 $w] }
    if {$free eq {}} continue
    # keep clear of the pin shapes on the layer
    foreach mterm [$master getMTerms] {
      set signal [expr {[$mterm getSigType] ni {POWER GROUND}}]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set l [$box getTechLayer]
          if {$l eq "NULL" || [$l getName] ne $layer_name} continue
          set margin $spacing
          if {$signal} {
            set margin [expr {$spacing + max(0, $pad - ([$box xMax] - [$box xMin]) / 2)}]
          }
          set free [subtract $free [expr {[$box xMin] - $margin}] \
                                   [expr {[$box xMax] + $margin}]]
        }
      }
    }
    set bb [$inst getBBox]
    set orient [$inst getOrient]
    foreach iv $free {
      lassign $iv a b
      if {$b - $a <= 0} continue
      # master x to die x; the strips run the full height, so only x matters
      switch -- $orient {
        R0 - MX { set x0 [expr {[$bb xMin] + $a}]; set x1 [expr {[$bb xMin] + $b}] }
        MY - R180 { set x0 [expr {[$bb xMax] - $b}]; set x1 [expr {[$bb xMax] - $a}] }
        default { error "edge_strips: [$inst getName] orientation $orient not handled" }
      }
      odb::dbObstruction_create $block $layer $x0 [$bb yMin] $x1 [$bb yMax]
      lappend made [list [$inst getName] $x0 [$bb yMin] $x1 [$bb yMax]]
    }
  }
  return $made
}
