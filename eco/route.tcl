# ECO detailed route of the slice

source [file join [file dirname [info script]] .. flow lib platform.tcl]
source [file join [file dirname [info script]] .. flow wcb_slice setup.tcl]
source $project_dir/flow/lib/guides.tcl
source $project_dir/flow/lib/detours.tcl
source $project_dir/flow/lib/edge_strips.tcl
source $project_dir/flow/lib/maze.tcl
source $project_dir/flow/lib/mend.tcl

suppress_message STA 1111
suppress_message STA 1140

# A second session, run below after mend rounds, reads their last database
# and only writes and times the result (eco/route_end.tcl)
if {[info exists ::env(ECO_ROUTED_DB)]} {
  read_db $::env(ECO_ROUTED_DB)
} elseif {[info exists ::env(ECO_START_DB)]} {
  read_db $::env(ECO_START_DB)
} else {
  load_stage 6_1_eco
}
read_platform_libs {slow fast}
set ::clock_tree_built 1
read_constraints $sdc_func
set_platform_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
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

# Extract in a session of its own, since extraction drops the router's patches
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

proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

if {[info exists ::env(ECO_ROUTED_DB)]} {
  source $project_dir/eco/route_end.tcl
  exit
}

# Find the ECO's nets, the only ones that the edit left without wires
set eco_nets [unrouted_nets $block]
puts "eco route: [llength $eco_nets] nets without wires"

# Block the macros' M4 edge strips where the base's route preparation has not
set strips 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M4"} {
    incr strips
  }
}
if {$strips == 0} {
  set strips [llength [edge_strips::block_macro_strips $block M4]]
  puts "eco route: $strips edge strip blockages on M4 added"
} else {
  puts "eco route: $strips blockages on M4 in the base"
}

# Route globally with the global route stage's reserves, rounds and wire
# models, as the repair stage does
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set route_rounds 5
foreach {layer resistance capacitance} $route_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# The incremental global route reads the saved guides only if every net
# with pins has some, which the edit's new nets lack, and it routes only
# nets whose pins change in its own session. So the ECO nets' pins are
# taken off while it starts and put back once it has.
set eco_pins {}
foreach net $eco_nets {
  foreach iterm [$net getITerms] {
    lappend eco_pins $iterm $net
    $iterm disconnect
  }
}
global_route -start_incremental -congestion_iterations $route_rounds -allow_congestion
foreach {iterm net} $eco_pins {
  $iterm connect $net
}
global_route -end_incremental -congestion_report_file $build_dir/logs/eco_congestion.rpt \
  -congestion_iterations $route_rounds -allow_congestion

# Check that every ECO net has guides
foreach net $eco_nets {
  if {[llength [$net getGuides]] == 0} {
    error "eco route: the global route gave [$net getName] no guides"
  }
}
set route_nets [unrouted_nets $block]
puts "eco route: [llength $route_nets] nets to route, [expr {[llength $route_nets] - [llength $eco_nets]}] of them\
  taken off by the global route"

# Straighten the ECO nets that the global route sent the long way round.
# Routed against the base's usage, in which the rows between the entries'
# flops and the match logic are full, a net that took over a load 52 um
# away got guides over three times the gcells of its star (_09943_ on
# R1c's slice, 140 um of wire). The wire that the load left ran straight
# along the same row, so its tracks are free for the detailed router. Such
# a net gets straight guides from its driver to each load
# (detours::straighten); a net whose guides would cross a macro keeps its own.
set detour_ratio 2.0
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

proc pin_cell {iterm} {
  global grid_x grid_y
  set box [$iterm getBBox]
  return [list [guides::cell_of $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [guides::cell_of $grid_y [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc guide_cells {net} {
  global grid_x grid_y
  set cells {}
  foreach guide [$net getGuides] {
    set via [$guide getViaLayer]
    if {$via ne "NULL" && [$via getName] ne [[$guide getLayer] getName]} {
      continue
    }
    set box [$guide getBox]
    for {set i [guides::cell_of $grid_x [$box xMin]]} {$i <= [guides::cell_of $grid_x [expr {[$box xMax] - 1}]]} {incr i} {
      for {set j [guides::cell_of $grid_y [$box yMin]]} {$j <= [guides::cell_of $grid_y [expr {[$box yMax] - 1}]]} {incr j} {
        dict set cells $i,$j 1
      }
    }
  }
  return [dict size $cells]
}

set straightened 0
foreach net $route_nets {
  set driver {}
  set star 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [pin_cell $iterm]
    }
  }
  if {[llength $driver] == 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [pin_cell $iterm] i j
      incr star [expr {abs($i - [lindex $driver 0]) + abs($j - [lindex $driver 1])}]
    }
  }
  set cells [guide_cells $net]
  if {$cells <= $detour_ratio * $star} {
    continue
  }
  if {![detours::straighten $block $net]} {
    puts "eco route: [$net getName] detoured ($cells gcells, star $star), its straight guides cross a macro"
    continue
  }
  puts "eco route: [$net getName] straightened, its guides covered $cells gcells against a star of $star"
  incr straightened
}
puts "eco route: guides of $straightened nets straightened"

# Move the guides that cross a macro around it
lassign [guides::detour_macro_crossings $block] moved runs_left
puts "eco route: guides of $moved nets moved around macros, $runs_left crossing runs left"

# Route in detail
set route_iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 20}]

# A pin whose cell stayed can lose its access point once a neighbour
# changes, and the router then stops (DRT-1231). Its net's wires are then
# taken off too and the route is run again, at most five times.
set route_attempt 0
while 1 {
  incr route_attempt
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build_dir/logs/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$route_attempt >= 5 || [llength $pins] == 0} {
    error "eco route: detailed route failed: $message"
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco route: no pin $pin in the database"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco route: attempt $route_attempt stopped at $pin, net [$net getName] rerouted too"
  }
}
# Faults that the route leaves are mended as the resume stage's later
# rounds do (mend::resume), each round in a session of its own: guides
# around the macros for nets against a macro, the nearest supply via stack
# taken off, the faults' nets routed anew; at most three rounds. A last
# session then reads the mended database and goes on below.
set in [open $build_dir/logs/eco_drc.rpt]
set left [regexp -all -line {^violation type} [read $in]]
close $in
if {$left > 0} {
  puts "eco route: $left violations left, mended in sessions of their own"
  # A fault within 1 um of a macro's edge: its signal nets that have no
  # pin on a macro get guides around the macros before the rounds. On S4's
  # ECO (record 39) an M3 spacing fault between net2082 and the clock net
  # clknet_0_u_write_gate.gated_clk at the north-west corner of
  # data_macro[3] (x 44.63 um, y 40.3 um, 0.13 um from its edge) stayed
  # through a round that routed both nets anew from their guides.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {round(1.0 * $dbu)}]
  set beside {}
  foreach fault [mend::faults $build_dir/logs/eco_drc.rpt $dbu] {
    set fx [dict get $fault x]
    set fy [dict get $fault y]
    set near 0
    foreach macro [guides::macro_boxes $block] {
      lassign $macro name a0 b0 a1 b1
      if {$fx > $a0 - $reach && $fx < $a1 + $reach && $fy > $b0 - $reach && $fy < $b1 + $reach} {
        set near 1
      }
    }
    if {!$near} {
      continue
    }
    foreach name [dict get $fault nets] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set to_macro 0
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set to_macro 1
        }
      }
      if {!$to_macro} {
        dict set beside $name $net
      }
    }
  }
  mend::route_around_macros $block $beside
  write_db $build_dir/6_1_eco_routed.odb
  set mend_prefix [expr {[info exists ::env(ECO_START_DB)] ? "6_1_eco_slew_mend" : "6_1_eco_mend"}]
  lassign [mend::rounds $build_dir/6_1_eco_routed.odb $build_dir/logs/eco_drc.rpt $route_iterations \
    $build_dir/$mend_prefix 1 3] left last_db
  puts "eco route: $left violations left after mending, database [file tail $last_db]"
  set log $build_dir/logs/eco_route_end.log
  if {[catch {exec env ECO_ROUTED_DB=$last_db openroad -exit -no_init -threads $::env(THREADS) \
      [info script] > $log 2>@1} message]} {
    error "eco route: the last session failed (see $log): $message"
  }
  set in [open $log]
  foreach line [split [read $in] \n] {
    if {[regexp {^(eco route: |eco (slow|fast):)} $line]} {
      puts $line
    }
  }
  close $in
  exit
}
source $project_dir/eco/route_end.tcl
