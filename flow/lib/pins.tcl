# Pin placement

# Pins are given on the edge and pulled in by half their depth (PPL-0070)
suppress_message PPL 70

# Bus bits may come escaped (dr_data\[3\]) from a netlist with split ports.
proc ports_of {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set plain [string map {\\ {}} [$bterm getName]]
    if {$plain eq $name} {
      return [list $bterm]
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $plain -> base index] && $base eq $name} {
      lappend bits [list $index $bterm]
    }
  }
  set ordered {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $bit 1]
  }
  return $ordered
}

# Nearest track of a layer in the direction across the edge
proc on_track {layer value} {
  set tech [[ord::get_db] getTech]
  set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[$tech findLayer $layer] ne "NULL" && [[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set pattern [$grid getGridPatternY 0]
  } else {
    set pattern [$grid getGridPatternX 0]
  }
  lassign $pattern origin count step
  set value [expr {round($value * $dbu)}]
  return [expr {double($origin + round(double($value - $origin) / $step) * $step) / $dbu}]
}

# Stretches of each edge that pins keep off, as {from to} in um along it,
# such as the supply straps that must reach the rail at the core's edge.
# Empty unless a level sets it before placing its pins.
set ::pin_keepouts [dict create]

# Whether a pin centred at a position (um) keeps off the edge's stretches
proc pin_clear {edge position} {
  if {![dict exists $::pin_keepouts $edge]} {
    return 1
  }
  foreach stretch [dict get $::pin_keepouts $edge] {
    lassign $stretch from to
    if {$position > $from && $position < $to} {
      return 0
    }
  }
  return 1
}

# Track positions (um) of a layer between two places along an edge that
# keep off the edge's stretches
proc free_tracks {edge layer from to} {
  set tech [[ord::get_db] getTech]
  set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set first [expr {int(ceil((round($from * $dbu) - $origin) / double($step)))}]
  set last [expr {int(floor((round($to * $dbu) - $origin) / double($step)))}]
  set tracks {}
  for {set i $first} {$i <= $last} {incr i} {
    set position [expr {double($origin + $i * $step) / $dbu}]
    if {[pin_clear $edge $position]} {
      lappend tracks $position
    }
  }
  return $tracks
}

# Place one pin on an edge at a position along it, on the nearest track
# that keeps off the edge's stretches
proc place_edge_pin {bterm edge layer position depth} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set position [on_track $layer $position]
  if {![pin_clear $edge $position]} {
    set best ""
    foreach track [free_tracks $edge $layer [expr {$position - 5.0}] [expr {$position + 5.0}]] {
      if {$best eq "" || abs($track - $position) < abs($best - $position)} {
        set best $track
      }
    }
    if {$best eq ""} {
      error "pins: no free track within 5 um of $position um on the $edge edge"
    }
    set position $best
  }
  switch $edge {
    east  {set location [list [expr {double([$die xMax]) / $dbu}] $position]; set size [list $depth 0.024]}
    west  {set location [list [expr {double([$die xMin]) / $dbu}] $position]; set size [list $depth 0.024]}
    north {set location [list $position [expr {double([$die yMax]) / $dbu}]]; set size [list 0.024 $depth]}
    south {set location [list $position [expr {double([$die yMin]) / $dbu}]]; set size [list 0.024 $depth]}
  }
  place_pin -pin_name [$bterm getName] -layer $layer -location $location -pin_size $size \
    -force_to_die_boundary
}

# Spread the ports of the list evenly over a stretch of an edge, in order.
# With stretches to keep off, the pins are spread evenly over the free
# tracks instead.
proc place_pin_run {ports edge layer from to depth} {
  set bterms {}
  foreach port $ports {
    set found [ports_of $port]
    if {[llength $found] == 0} {
      puts "pins: no port $port"
    }
    lappend bterms {*}$found
  }
  set count [llength $bterms]
  if {$count == 0} {
    return 0
  }
  set pitch [[[[ord::get_db] getTech] findLayer $layer] getPitch]
  set pitch [expr {double($pitch) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set step [expr {($to - $from) / $count}]
  if {$step < 2 * $pitch} {
    error "pins: $count pins do not fit between $from and $to um on $layer"
  }
  if {[dict exists $::pin_keepouts $edge]} {
    set tracks [free_tracks $edge $layer $from $to]
    if {[llength $tracks] < 2 * $count} {
      error "pins: $count pins do not fit on the [llength $tracks] free tracks between $from and $to um on $layer"
    }
    set index 0
    foreach bterm $bterms {
      set track [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
      place_edge_pin $bterm $edge $layer $track $depth
      incr index
    }
    puts [format "pins: %d on the %s edge from %.3f to %.3f um, on %d free tracks" $count $edge $from $to \
      [llength $tracks]]
    return $count
  }
  set index 0
  foreach bterm $bterms {
    place_edge_pin $bterm $edge $layer [expr {$from + ($index + 0.5) * $step}] $depth
    incr index
  }
  puts [format "pins: %d on the %s edge from %.3f to %.3f um, %.3f um apart" $count $edge $from $to $step]
  return $count
}

# Fail when a pin was left out of every list
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "pins: [llength $missing] pins missing from the lists in setup.tcl: [lrange $missing 0 9]"
  }
}
