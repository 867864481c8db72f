# Top repair on the routed database

source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] setup.tcl]

# Quiet two kit warnings: the FF RVT SIMPLE view has XOR, XNOR and HA arcs
# that the SS view lacks (STA-1111), and the register file's one view is
# read for both corners (STA-1140).
suppress_message STA 1111
suppress_message STA 1140

load_stage 5_route
read_platform_libs {slow fast} [list slow $slice_views/${slice_master}_slow.lib fast $slice_views/${slice_master}_fast.lib]
set ::clock_tree_built 1
read_constraints $sdc_func
set_platform_rc
set_platform_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
# The incremental global route below routes every net again from the
# placement: it takes the global route stage's reserves, so that its guides
# match the ones that the detailed route followed (on the slice, without
# them the reroute's first pass began at 152,459 violations, with them at
# 28,801; record 25)
set_global_routing_layer_adjustment $min_routing_layer-M5 $routing_adjustment
set_global_routing_layer_adjustment M6-$max_routing_layer $upper_routing_adjustment
set block [ord::get_db_block]

proc report_corners {label} {
  foreach scene {slow fast} {
    set corner [sta::find_scene $scene]
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f (ps)" $label $scene \
      [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
      [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
  }
}

# Extract in a session of its own, since extraction drops the router's
# patches from the database that the detailed router reads again here
proc extract_and_annotate {name} {
  global build_dir project_dir
  set script $build_dir/logs/${name}_extract.tcl
  set out [open $script w]
  puts $out "source $project_dir/flow/lib/platform.tcl"
  puts $out "read_db $build_dir/$name.odb"
  puts $out "extract_parasitics -ext_model_file \$platform_dir/rcx_patterns.rules"
  puts $out "write_spef $build_dir/$name.spef"
  close $out
  exec openroad -exit -no_init -threads $::env(THREADS) $script > $build_dir/logs/${name}_extract.log 2>@1
  foreach scene {slow fast} {
    read_spef -corner $scene $build_dir/$name.spef
  }
}

# Time the routed top on extracted wires
extract_and_annotate 5_route
report_corners "routed"

# Find the slew misses on detoured nets before any repair, since a net
# whose route runs far round its pins keeps its slew whatever drives it
source $project_dir/flow/lib/detours.tcl
set slew_nets [detours::slew_nets $block]
set slew_detours [detours::find $block [dict values $slew_nets]]
puts "repair: [dict size $slew_nets] nets with slew misses, [llength $slew_detours] of them detoured"

# Note every cell's place and master, to find what repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Repair hold, then setup, with the routed wires in the timing
#
# Setup repair only sizes and swaps here. Buffering, unbuffering and
# cloning read the nets' global routes, which the routed nets no longer
# match (RSZ-0074).
#
# The hold buffers added at global route were timed without wires, so the
# margin there is small and the last misses are repaired here, where the
# other wires are real. The new buffers' own wires are not yet extracted.
# The global route stage may leave overflow by the vst pins (see its
# detours' reroute), which these incremental routes inherit: held to none,
# they would reroute nets that repair did not touch until it cleared, so
# they allow it too.
global_route -start_incremental -allow_congestion
# Slew, load and fanout on extracted wires. The last repair_design ran on
# placement's estimates at the clock tree stage, and the routed slice of
# 76835f2 then had 691 pins over the kit's 320 ps at SS on 171 nets, most of
# them long broadcast nets such as a BUFx2 driving 43 fF over 95 um
# (record 24). The margins leave room for the new buffers' own wires.
repair_design_uncased $case_ports -slew_margin 10 -cap_margin 10
# The kit's hold buffers (HB*xp67) are freed for hold repair only. Freed
# from the start, repair_design took them as wire repeaters: on the top of
# record 25, wire7663, an HB1xp67 behind u_slice0/dr_data[44] driving 20.7
# fF with 391 ps of slew, took the drain path from -90.8 to -197.4 ps.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $routed_hold_margin

# repair_timing -hold can stop with endpoints still short (RSZ-0064): on the
# slice it left 5 scan inputs, in_data[192]/SI worst at -9.0 ps, and
# inserted no buffer (record 22). A delay cell goes in front of each such
# load pin that has 40 ps of setup slack to give, up to three rounds.
set hold_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
set mended 0
for {set round 1} {$round <= 3} {incr round} {
  # each call of find_timing_paths frees the path ends of the one before
  set hold_pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $routed_hold_margin \
      -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    lappend hold_pins [$path_end pin]
  }
  set short {}
  foreach pin $hold_pins {
    set setup_ends [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    if {[llength $setup_ends] > 0 && [[lindex $setup_ends 0] slack] < 40e-12} {
      puts [format "repair: hold at %s left, %.1f ps of setup" [get_full_name $pin] \
        [expr {1e12 * [[lindex $setup_ends 0] slack]}]]
      continue
    }
    lappend short $pin
  }
  if {[llength $short] == 0} {
    break
  }
  foreach pin $short {
    insert_buffer -buffer_cell [get_name $hold_cell] -load_pins [list $pin] \
      -buffer_name hold_mend_$mended -net_name hold_mend_${mended}_net
    incr mended
  }
}
puts "repair: $mended delay cells put in front of hold endpoints that repair left"
repair_timing -setup -repair_tns 100 -setup_margin $routed_setup_margin \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning
# Legalize only the cells that repair added or resized: every other cell
# is locked meanwhile, so that its pins keep the access points that the
# router found for them
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $legalize_reach
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose cells were added, moved or resized
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
}
set repaired [dict size $touched]
foreach net $slew_detours {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "repair: [dict size $touched] nets rerouted, $repaired of them for repairs"
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/logs/5_2_repair_congestion.rpt

# Route the rerouted nets that came out detoured once more
lassign [detours::reroute $block 50 [dict values $touched] $build_dir/logs/5_2_repair_congestion.rpt 1] \
  count before after left
puts [format "repair: %d rerouted nets detoured, their guides %.0f to %.0f um, %d still detoured" \
  $count $before $after $left]

# Route the touched nets in detail. On record 24's top the reroute after
# a DRT-1231 retry stayed at 304 violations from pass 4 to pass 64, while
# the first route had converged in 8 passes, so the reroute stops after
# pass 20.
set route_iterations 20
# A pin whose cell stayed can lose its access point once a neighbour
# changes, and the router then stops (DRT-1231). Its net's wires are then
# taken off too and the route is run again, at most five times.
set route_attempt 0
while 1 {
  incr route_attempt
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build_dir/logs/5_2_repair_drc.rpt -droute_end_iter $route_iterations -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$route_attempt >= 5 || [llength $pins] == 0} {
    error "repair: detailed route failed: $message"
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "repair: no pin $pin in the database"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "repair: route attempt $route_attempt stopped at $pin, net [$net getName] rerouted too"
  }
}
check_antennas -report_file $build_dir/logs/5_2_repair_antennas.rpt

save_stage 5_2_repair
extract_and_annotate 5_2_repair
report_corners "repaired"

# Setup and slew on the extracted wires, by threshold swaps only, which
# leave the route as it is (swap_thresholds_on_extracted in
# flow/lib/platform.tcl), in a session of their own: in this one the
# incremental global route would take the swapped cells' wires off. On the
# top of record 29's rebuild on E3's slice views (s11t), the repaired route
# read -98.4 ps at SS on the drain joins' paths, which the setup repair
# before the reroute had timed on estimated wires; the swaps took it to
# +5.9 ps with 34 cells and 14 slew drivers, FF hold unchanged (record 31).
set script $build_dir/logs/5_2_repair_swap.tcl
set out [open $script w]
puts $out "source $project_dir/flow/lib/platform.tcl"
puts $out "source $project_dir/flow/wcb/setup.tcl"
puts $out {
suppress_message STA 1111
suppress_message STA 1140
load_stage 5_2_repair
read_platform_libs {slow fast} [list slow $slice_views/${slice_master}_slow.lib fast $slice_views/${slice_master}_fast.lib]
set ::clock_tree_built 1
read_constraints $sdc_func
set_platform_rc
set_platform_dont_use
foreach scene {slow fast} {
  read_spef -corner $scene $build_dir/5_2_repair.spef
}
proc report_corners {label} {
  foreach scene {slow fast} {
    set corner [sta::find_scene $scene]
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f (ps)" $label $scene \
      [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
      [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
  }
}
swap_thresholds_on_extracted
report_corners "swapped"
save_stage 5_2_repair
}
close $out
exec openroad -exit -no_init -threads $::env(THREADS) $script > $build_dir/logs/5_2_repair_swap.log 2>@1
set in [open $build_dir/logs/5_2_repair_swap.log]
set text [read $in]
close $in
foreach line [split $text \n] {
  if {[regexp {^swapped |^threshold swaps} $line]} {
    puts $line
  }
}
if {![regexp {swapped fast} $text]} {
  error "repair: the threshold swap session did not finish (see $build_dir/logs/5_2_repair_swap.log)"
}
