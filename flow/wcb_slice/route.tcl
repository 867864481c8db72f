# Slice detailed route
#
# Each round of the detailed route runs in an OpenROAD session of its own,
# which this script starts, waits for and reads back.

source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] setup.tcl]

# Route in detail on the global route's layers. The router runs passes 0
# to route_iterations. With the padded placement, eleven passes took 83
# minutes on 7 threads and ended at 775 violations, still falling, so the
# route goes on to pass 20.
set route_iterations 20

# Resume round
#
# Record 24's slice stopped at 202 violations after pass 20, falling by
# about 15 a pass in passes 17 to 20 at 8 minutes each. A new detailed
# route on the routed database keeps its wires: its first pass reroutes
# only the windows that hold a violation, and its own schedule's passes
# then take 2 to 4 minutes each. From record 24's routed slice one such
# round fell from 296 to 89 by pass 16; pass 17, whose windows are larger,
# rose to 146, and passes from 23 on took 11 minutes each; a second round
# from the 89 was back at 90 by its pass 7 (record 26). So one round is
# run, to pass 16. A second call of detailed_route in the session that
# routed does not behave so: on the same database it began at 592 against
# 296, so each round is a session of its own that reads the database
# written before.
set resume_iterations 16
set resume_rounds 1

# A pin can lose its access point in a later pass once a neighbouring net
# is routed again, and the router then stops (DRT-1231): a resumed route
# from which 53 nets' wires had been taken off stopped so in its pass 2 at
# match_data[64]'s register (record 27). The round then takes that pin's
# net's wires off too, saves the database as it read it, and the round
# is run again from there, at most five times.
set route_attempts 5

proc route_round {round source iterations} {
  global build_dir project_dir route_attempts
  for {set attempt 1} {$attempt <= $route_attempts} {incr attempt} {
    set script $build_dir/logs/route_round$round.tcl
    set out [open $script w]
    puts $out "source $project_dir/flow/lib/platform.tcl"
    puts $out "source $project_dir/flow/wcb_slice/setup.tcl"
    puts $out "load_stage $source"
    puts $out {set block [ord::get_db_block]}
    puts $out {set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer}
    puts $out "utl::teeStringBegin"
    puts $out "set failed \[catch {detailed_route -output_drc \$build_dir/logs/5_route_drc.rpt -droute_end_iter $iterations -verbose 1} message\]"
    puts $out "set route_log \[utl::teeStringEnd\]"
    puts $out {
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {[llength $pins] == 0} {
    error "route round: detailed route failed: $message"
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "route round: no pin $pin in the database"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "route round: access point lost at $pin, net [$net getName] taken off"
  }
  save_stage 5_route_retry
  puts "route round: retry"
  exit
}
puts "route round: [detailed_route_num_drvs] violations"
check_antennas -report_file $build_dir/logs/5_route_antennas.rpt
save_stage 5_route
}
    close $out
    set log $build_dir/logs/route_round$round.log
    if {$attempt > 1} {
      append log .$attempt
    }
    exec openroad -exit -no_init -threads $::env(THREADS) $script > $log 2>@1
    set in [open $log]
    set text [read $in]
    close $in
    if {[regexp {route round: (\d+) violations} $text -> left]} {
      puts "route: round $round (passes 0 to $iterations from $source, attempt $attempt) left $left violations"
      file delete -force $build_dir/5_route_retry.odb
      return $left
    }
    if {![string match "*route round: retry*" $text]} {
      error "route: round $round wrote no violation count (see $log)"
    }
    puts "route: round $round attempt $attempt stopped on a pin without access; run again"
    set source 5_route_retry
  }
  error "route: round $round stopped $route_attempts times on pins without access"
}

set left [route_round 0 5_1_prep $route_iterations]
for {set round 1} {$left > 0 && $round <= $resume_rounds} {incr round} {
  set left [route_round $round 5_route $resume_iterations]
}
if {$left > 0} {
  puts "route: $left violations left after $resume_rounds resume round(s)"
}
