# Macro channels

# Find each macro's pin-side channel, from its pin edge to the next
# macro's back, or one gap wide for the last
proc find_channels {} {
  global block dbu macro_gap macros channels macro_top macro_foot
  set macros {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend macros $inst
    }
  }
  set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  set macro_gap_dbu [expr {round($macro_gap * $dbu)}]
  set channels {}
  foreach inst $macros next [lrange $macros 1 end] {
    set left [[$inst getBBox] xMax]
    set right [expr {$next eq "" ? $left + $macro_gap_dbu : [[$next getBBox] xMin]}]
    lappend channels [list $left $right]
  }
  set macro_top [[[lindex $macros 0] getBBox] yMax]
  set macro_foot [[[lindex $macros 0] getBBox] yMin]
}

# Find the macros that a cell reaches directly or through a chain of
# buffers and hold buffers
proc macros_reached {inst} {
  global macros
  set reached {}
  set visited [list $inst]
  set frontier [list $inst]
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set index [lsearch -exact $macros $neighbour]
          if {$index >= 0} {
            lappend reached $index
          } elseif {[lsearch -exact $visited $neighbour] < 0 \
              && [string match {[BH][UB]*} [[$neighbour getMaster] getName]]} {
            lappend visited $neighbour
            lappend next $neighbour
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $reached]
}

# Move out of a channel every cell that reaches another macro's pins,
# directly or through buffers. Global placement puts a few drain buffer
# bits, read muxes and write register bits there, and their nets then
# cross the macro between on M2 to M4, where its obstruction leaves no
# track. A cell fed by one macro goes to that macro's channel at the same
# height, one fed by several, or one that the legalizer puts back, to just
# out of the macro row on its nearer side.
proc channel_misfits {} {
  global block macros channels macro_top macro_foot
  set misfits {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y >= $macro_top || $y < $macro_foot} {
      continue
    }
    set channel -1
    for {set k 0} {$k < [llength $channels]} {incr k} {
      lassign [lindex $channels $k] left right
      if {$x >= $left && $x < $right} {
        set channel $k
      }
    }
    if {$channel < 0} {
      continue
    }
    set sources {}
    foreach source [macros_reached $inst] {
      if {$source != $channel} {
        lappend sources $source
      }
    }
    if {[llength $sources] > 0} {
      lappend misfits [list $inst $sources]
    } elseif {$channel + 1 < [llength $channels] && ![channel_local $inst $channel]} {
      lappend misfits [list $inst {}]
    }
  }
  return $misfits
}

# A cell in a channel between two macros belongs there only if a net of
# its own reaches that channel's macro or another cell in it. Repair put
# long-wire repeaters of the drain outputs into the channel of
# data_macro[3], and each such net then passed its mouth twice.
proc channel_local {inst channel} {
  global macros
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      return 1
    }
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      if {[$cell isBlock]} {
        if {[lsearch -exact $macros $cell] == $channel} {
          return 1
        }
      } elseif {[cell_channel $cell] == $channel} {
        return 1
      }
    }
  }
  return 0
}

# Channel of a cell in the macro row, or -1
proc cell_channel {inst} {
  global channels macro_top macro_foot
  lassign [$inst getLocation] x y
  if {$y >= $macro_top || $y < $macro_foot} {
    return -1
  }
  for {set k 0} {$k < [llength $channels]} {incr k} {
    lassign [lindex $channels $k] left right
    if {$x >= $left && $x < $right} {
      return $k
    }
  }
  return -1
}

# Cells that reach no macro and nothing else in their channel go out of
# the row past the channel mouth on their nearer side, above the row or
# below it, so that they are not legalized into a mouth.
proc out_of_row {inst y clearance} {
  global macro_top macro_foot dbu
  if {$y - $macro_foot < $macro_top - $y} {
    return [expr {$macro_foot - round($clearance * $dbu) - [[$inst getMaster] getHeight]}]
  }
  return [expr {$macro_top + round($clearance * $dbu)}]
}

proc move_channel_misfits {stage} {
  global channels macro_top macro_halo mouth_height dbu
  set misfits [channel_misfits]
  set strays 0
  foreach misfit $misfits {
    lassign $misfit inst sources
    lassign [$inst getLocation] x y
    if {[llength $sources] == 0} {
      $inst setLocation $x [out_of_row $inst $y [expr {$macro_halo + $mouth_height}]]
      incr strays
    } elseif {[llength $sources] == 1} {
      lassign [lindex $channels [lindex $sources 0]] left right
      $inst setLocation [expr {($left + $right) / 2}] $y
    } else {
      $inst setLocation $x [out_of_row $inst $y [expr {2 * $macro_halo}]]
    }
  }
  detailed_placement
  set left_over [channel_misfits]
  foreach misfit $left_over {
    lassign $misfit inst sources
    lassign [$inst getLocation] x y
    if {[llength $sources] == 0} {
      $inst setLocation $x [out_of_row $inst $y [expr {$macro_halo + $mouth_height}]]
    } else {
      lassign [lindex $channels [lindex $sources 0]] left right
      $inst setLocation [expr {($left + $right) / 2}] [out_of_row $inst $y [expr {2 * $macro_halo}]]
    }
  }
  detailed_placement
  puts "$stage: [llength $misfits] cells moved out of channels that another macro feeds\
    or that reach nothing in them ($strays), [llength $left_over] of them out of the macro row,\
    [llength [channel_misfits]] left"
}
