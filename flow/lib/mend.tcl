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

# The signal nets of faults that lie against a macro (an obstruction or a
# macro instance among the fault's sources), except nets with a macro pin
proc mend::macro_nets {block faults} {
  set blocked {}
  foreach fault $faults {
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
  return $blocked
}

# Give each net guides around the macros and take its wires off
proc mend::route_around_macros {block blocked} {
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
}

# The supply via stack (cuts from M2 to M5 where a rail crosses a strap)
# whose centre lies nearest a fault, within reach (dbu) of the fault's
# centre: a list of its via boxes and its M3 and M4 pads, or an empty list
proc mend::stack_at {block fault reach} {
  set fx [dict get $fault x]
  set fy [dict get $fault y]
  set best {}
  set best_distance $reach
  set shapes {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($cx - $fx) > $reach || abs($cy - $fy) > $reach} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M2 M3 M4}} {
            continue
          }
          set distance [expr {hypot($cx - $fx, $cy - $fy)}]
          if {$distance <= $best_distance} {
            set best [list $cx $cy]
            set best_distance $distance
          }
          lappend shapes [list $box $cx $cy]
        } elseif {[[$box getTechLayer] getName] in {M3 M4} && [$box getDX] < 200 && [$box getDY] < 200} {
          lappend shapes [list $box $cx $cy]
        }
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best bx by
  set stack {}
  foreach shape $shapes {
    lassign $shape box cx cy
    if {abs($cx - $bx) <= 20 && abs($cy - $by) <= 20} {
      lappend stack $box
    }
  }
  return $stack
}

# Mend the faults of a detailed route report for the next round, as
# mend::resume below describes. Returns the supply via stacks taken off.
proc mend::mend_faults {block report} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set faults [faults $report $dbu]
  set removed 0
  set blocked [macro_nets $block $faults]
  route_around_macros $block $blocked
  # Find each fault's stack before any is taken off, so that a fault whose
  # stack goes with an earlier fault's takes no second one
  set nets {}
  set stacks {}
  foreach fault $faults {
    set names [dict get $fault nets]
    set skip 0
    foreach name $names {
      if {[dict exists $blocked $name]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set where [format "(%.3f, %.3f) um on %s" [expr {double([dict get $fault x]) / $dbu}] \
      [expr {double([dict get $fault y]) / $dbu}] [dict get $fault layer]]
    set stack [stack_at $block $fault [expr {round(0.6 * $dbu)}]]
    if {[llength $stack] > 0} {
      set box [lindex $stack 0]
      set centre [format "(%.3f, %.3f)" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      set key "[[[$box getSWire] getNet] getName] via stack at $centre um"
      dict set stacks $key $stack
      puts "resume: [dict get $fault kind] fault at $where: $key to be taken off, nets [join $names {, }] routed anew"
    } else {
      puts "resume: [dict get $fault kind] fault at $where: nets [join $names {, }] routed anew"
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  dict for {key stack} $stacks {
    foreach box $stack {
      odb::dbSBox_destroy $box
    }
    incr removed
    puts "resume: $key taken off ([llength $stack] shapes)"
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $removed
}

# One route round in an OpenROAD session of its own: read in_db, mend the
# faults of the report (mend_faults), or, with a first report, give guides
# around the macros to the nets that short against one there, route, and
# write out_db. Returns the violations left.
#
# A detailed route run again in the session of an earlier one keeps that
# router's own copy of the design and misses edits made in between: on S3
# the second round of the resume stage (record 38) reported the first
# round's faults again at the same places, its four taken-off via stacks and
# rerouted nets unseen, where the same edits on the database read afresh
# (trial B) routed clean. So each round reads its database anew.
proc mend::session {in_db out_db report iterations {first_report ""}} {
  global project_dir build_dir
  set name [file rootname [file tail $out_db]]
  set script $build_dir/logs/${name}.tcl
  set out [open $script w]
  puts $out "source $project_dir/flow/lib/platform.tcl"
  puts $out "source $project_dir/flow/$::env(LEVEL)/setup.tcl"
  puts $out "read_db $in_db"
  puts $out {set block [ord::get_db_block]}
  puts $out {set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer}
  foreach lib {guides maze detours mend} {
    puts $out "source $project_dir/flow/lib/$lib.tcl"
  }
  if {$first_report ne ""} {
    puts $out "mend::route_around_macros \$block \[mend::macro_nets \$block \[mend::faults $first_report \[\[ord::get_db_tech\] getDbUnitsPerMicron\]\]\]"
  } else {
    puts $out "puts \"resume: \[mend::mend_faults \$block $report\] supply via stacks taken off\""
  }
  puts $out "set left \[mend::route_round \$block $report $iterations\]"
  puts $out "write_db $out_db"
  puts $out {puts "resume: session ended with $left violations"}
  close $out
  set log $build_dir/logs/${name}.log
  if {[catch {exec openroad -exit -no_init -threads $::env(THREADS) $script > $log 2>@1} message]} {
    error "mend: the session $script failed (see $log): $message"
  }
  set in [open $log]
  set text [read $in]
  close $in
  set left ""
  foreach line [split $text \n] {
    if {[string match "resume: *" $line]} {
      puts $line
    }
    regexp {^resume: session ended with (\d+) violations$} $line -> left
  }
  if {$left eq ""} {
    error "mend: the session $script did not end (see $log)"
  }
  return $left
}

# Mend the faults of in_db's report in up to max_rounds sessions, each
# reading the database of the one before (mend_faults, then a route
# round). Returns the violations left and the last database written.
proc mend::rounds {in_db report iterations prefix first max_rounds} {
  set db $in_db
  set left -1
  set stacks_removed 0
  for {set round $first} {$round < $first + $max_rounds} {incr round} {
    set in [open $report]
    set left [regexp -all {violation type:} [read $in]]
    close $in
    if {$left == 0} {
      break
    }
    set next ${prefix}_round${round}.odb
    set left [session $db $next $report $iterations]
    set db $next
    puts "resume: $left violations left after round $round"
  }
  return [list $left $db]
}

# Route the repaired database again, and mend the faults that each round
# leaves, for at most three more rounds. On S3 (record 37) the round left
# seven: two of _03224_ on M4 against the valid macro, and five M2 shorts
# and M3 spacing faults beside the VSS via stacks under the M5 straps at x
# 28.4 and 33.8 um in the match logic. Moving the nearest cell two sites and
# then four (the mend of record 34) raised them to 9 and 13, the moved
# cells landing by the next stack. A mend round therefore moves no cell:
# - a net that shorts against a macro gets guides around the macros
#   (guides::maze), before the first round and in every later one;
# - where a fault lies within 0.6 um of a supply via stack from M2 to M5,
#   that one stack is taken off (its rail keeps the stacks at the straps
#   5.4 um on either side, and its M1 to M2 cuts), and the fault's nets are
#   routed anew from their guides;
# - any other fault has its nets routed anew from their guides.
# Each round is a session of its own (mend::session) that writes its
# database beside the stage's. Returns the violations left and the last
# database, which is the repair stage's when it left none.
proc mend::resume {repair_db repair_report report iterations prefix} {
  set in [open $repair_report]
  set left [regexp -all {violation type:} [read $in]]
  close $in
  puts "resume: the repair stage left $left violations"
  if {$left == 0} {
    file copy -force $repair_report $report
    return [list 0 $repair_db]
  }
  set db ${prefix}_round1.odb
  set left [session $repair_db $db $report $iterations $repair_report]
  puts "resume: $left violations left after round 1"
  if {$left == 0} {
    return [list 0 $db]
  }
  return [rounds $db $report $iterations $prefix 2 3]
}
