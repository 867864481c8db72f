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
for {set attempt 1} {$attempt <= 5} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build_dir/logs/5_3_resume_drc.rpt \
    -droute_end_iter $resume_iterations -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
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
puts "resume: [detailed_route_num_drvs] violations left"
check_antennas -report_file $build_dir/logs/5_3_resume_antennas.rpt
save_stage 5_3_resume
