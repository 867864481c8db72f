# Route fault mending by cell moves

namespace eval mend {}

# Read a detailed route report into a list of faults, each a dict of kind,
# nets, layer and centre (dbu). A line of any other form stops the stage,
# since a report cut short must not read as fewer faults.
proc mend::faults {path dbu} {
  set faults {}
  set kind ""
  set in [open $path]
  set number 0
  while {[gets $in line] >= 0} {
    incr number
    set text [string trim $line]
    if {$text eq ""} {
      continue
    }
    if {[regexp {^violation type:\s*(.*)$} $text -> name]} {
      if {$kind ne ""} {
        error "mend: $path line $number: fault without a box"
      }
      set kind $name
      set nets {}
      set insts {}
      set obstructed 0
    } elseif {$kind eq ""} {
      error "mend: $path line $number: text outside a fault"
    } elseif {[regexp {^srcs:\s*(.*)$} $text -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> net]} {
          lappend nets [string map {\\ {}} $net]
        } elseif {[regexp {^inst:(.*)$} $source -> inst]} {
          lappend insts [string map {\\ {}} $inst]
        } elseif {$source eq "obstruction:"} {
          set obstructed 1
        }
      }
    } elseif {[regexp {^comment:} $text]} {
      continue
    } elseif {[regexp {^bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)$} \
        $text -> x0 y0 x1 y1 layer]} {
      lappend faults [dict create kind $kind nets $nets insts $insts obstructed $obstructed layer $layer \
        x [expr {round(($x0 + $x1) / 2.0 * $dbu)}] y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]]
      set kind ""
    } else {
      error "mend: $path line $number: cannot read '[string range $text 0 60]'"
    }
  }
  close $in
  if {$kind ne ""} {
    error "mend: $path ends inside a fault"
  }
  return $faults
}

# The movable cell with a pin on one of the fault's signal nets nearest to
# the fault, within reach (dbu), or an empty string
proc mend::cell_at {block fault reach} {
  set best ""
  set best_distance $reach
  foreach name [dict get $fault nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        continue
      }
      set box [$iterm getBBox]
      set dx [expr {max(0, max([$box xMin] - [dict get $fault x], [dict get $fault x] - [$box xMax]))}]
      set dy [expr {max(0, max([$box yMin] - [dict get $fault y], [dict get $fault y] - [$box yMax]))}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance <= $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  return $best
}

# Move each cell by the given sites away from its fault, then legalize
# with every other cell locked, so that only the moved cells change place.
# Returns the cells that moved with their old and new places (um).
proc mend::shift {block moves sites} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set locked {}
  set movers [dict keys $moves]
  foreach inst [$block getInsts] {
    if {$inst ni $movers && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before {}
  foreach inst $movers {
    lassign [$inst getLocation] x y
    dict set before $inst [list $x $y]
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set step [expr {[dict get $moves $inst] < $centre ? $sites : -$sites}]
    $inst setLocation [expr {$x + $step * $site_width}] $y
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved {}
  foreach inst $movers {
    lassign [dict get $before $inst] x0 y0
    lassign [$inst getLocation] x1 y1
    lappend moved [list [$inst getName] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
      [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
  return $moved
}

# One detailed route round on a routed database, which keeps its wires and
# reroutes the windows that hold a violation. A pin that loses its access
# point stops the router (DRT-1231): its net's wires are then taken off and
# the round is run again, at most five times. Returns the violations left.
proc mend::route_round {block report iterations} {
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      return [detailed_route_num_drvs]
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$attempt == 5 || [llength $pins] == 0} {
      error "resume: detailed route failed: $message"
    }
    foreach {line pin} $pins {
      set net [[$block findITerm $pin] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "resume: attempt $attempt stopped at $pin, net [$net getName] rerouted too"
    }
  }
}

# Route the repaired database again, then move the cells at the faults
# that the round leaves. On S2 of record 34 one M3 spacing fault of _17411_
# to a VDD strap by _38977_/B stayed through the route's resume round, the
# repair's reroute and a resume round, each of which reroutes the window
# but keeps every pin where it is. The nearest cell within 2 um with a pin
# on a fault's net moves two sites away from it, then four, and its nets are
# routed again; a fault with no such cell has its own nets routed again.
# Before the first round, a net that shorts against a macro gets guides
# around the macros (guides::maze).
proc mend::resume {block repair_report report iterations} {
  set in [open $repair_report]
  set left [regexp -all {violation type:} [read $in]]
  close $in
  puts "resume: the repair stage left $left violations"
  if {$left == 0} {
    file copy -force $repair_report $report
    return 0
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Route nets that short against a macro again around it
  set blocked {}
  foreach fault [faults $repair_report $dbu] {
    set against_macro [dict get $fault obstructed]
    foreach name [dict get $fault insts] {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        set against_macro 1
      }
    }
    if {!$against_macro} {
      continue
    }
    foreach name [dict get $fault nets] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set to_macro 0
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set to_macro 1
        }
      }
      if {!$to_macro} {
        dict set blocked $name $net
      }
    }
  }
  dict for {name net} $blocked {
    if {[guides::maze $block $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts [format "resume: %s, short against a macro, given guides around the macros (%.1f um)" \
        $name [detours::guide_length $net]]
    } else {
      puts "resume: $name shorts against a macro and no way around was found; kept"
    }
  }

  set left [route_round $block $report $iterations]
  puts "resume: $left violations left"
  foreach sites {2 4} {
    if {$left == 0} {
      break
    }
    set moves {}
    set nets {}
    foreach fault [faults $report $dbu] {
      set inst [cell_at $block $fault [expr {2.0 * $dbu}]]
      if {$inst ne ""} {
        dict set moves $inst [dict get $fault x]
        continue
      }
      # Route a fault's nets anew from their guides where no cell is near:
      # net1406's M3 spacing fault to a VSS via stack on S3 (record 37) lay
      # 1.4 um from its nearest pin and stayed through every window reroute.
      puts [format "resume: no movable cell within 2 um of the %s fault at (%.3f, %.3f) um; its nets routed anew" \
        [dict get $fault kind] [expr {double([dict get $fault x]) / $dbu}] [expr {double([dict get $fault y]) / $dbu}]]
      foreach name [dict get $fault nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
    }
    if {[dict size $moves] == 0 && [llength $nets] == 0} {
      break
    }
    if {[dict size $moves] == 0} {
      set shifted {}
    } else {
      set shifted [shift $block $moves $sites]
    }
    foreach moved $shifted {
      puts [format "resume: moved %s from (%.3f, %.3f) to (%.3f, %.3f) um" {*}$moved]
      foreach iterm [[$block findInst [lindex $moved 0]] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
    }
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set left [route_round $block $report $iterations]
    puts "resume: $left violations left after moving cells by $sites sites"
  }
  return $left
}
