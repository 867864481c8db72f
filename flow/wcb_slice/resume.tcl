# Slice detailed route resumed after repair

source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] setup.tcl]

# The repair stage's reroute runs the route's 20 passes, and on run S2 of
# record 34 it ended with 2 violations left, as the route's own first round
# ends with some. A new detailed route on the repaired database keeps its wires and
# reroutes only the windows that hold a violation, as the route stage's
# resume round does (22 to 3 on run S, 5 to 1 on S2), so one such round
# runs here, to pass 16, when the repair left any.
set resume_iterations 16

load_stage 5_2_repair
set block [ord::get_db_block]
set in [open $build_dir/logs/5_2_repair_drc.rpt]
set left [regexp -all {violation type:} [read $in]]
close $in
puts "resume: the repair stage left $left violations"
if {$left == 0} {
  file copy -force $build_dir/logs/5_2_repair_drc.rpt $build_dir/logs/5_3_resume_drc.rpt
  save_stage 5_3_resume
  exit
}

# Route again in the repair stage's session settings. A pin that loses its
# access point stops the router (DRT-1231): its net's wires are then taken
# off and the round is run again, at most five times.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
proc route_round {block report iterations} {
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
set report $build_dir/logs/5_3_resume_drc.rpt
set left [route_round $block $report $resume_iterations]
puts "resume: $left violations left"

# Move the cells at faults that the rounds leave. On S2 of record 34 one M3
# spacing fault of _17411_ to a VDD strap by _38977_/B stayed through the
# route's resume round, the repair's reroute and this stage's round, each
# of which reroutes the window but keeps every pin where it is. The nearest
# cell with a pin on a fault's net moves two sites away from it, then four,
# and its nets are routed again.
source $project_dir/flow/lib/mend.tcl
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach sites {2 4} {
  if {$left == 0} {
    break
  }
  set moves {}
  foreach fault [mend::faults $report $dbu] {
    set inst [mend::cell_at $block $fault [expr {1.0 * $dbu}]]
    if {$inst eq ""} {
      puts "resume: no movable cell within 1 um of the [dict get $fault kind] fault at\
        [expr {double([dict get $fault x]) / $dbu}] [expr {double([dict get $fault y]) / $dbu}]"
      continue
    }
    dict set moves $inst [dict get $fault x]
  }
  if {[dict size $moves] == 0} {
    break
  }
  set nets {}
  foreach moved [mend::shift $block $moves $sites] {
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
  set left [route_round $block $report $resume_iterations]
  puts "resume: $left violations left after moving cells by $sites sites"
}
check_antennas -report_file $build_dir/logs/5_3_resume_antennas.rpt
save_stage 5_3_resume
