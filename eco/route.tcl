# ECO detailed route of the slice

source [file join [file dirname [info script]] .. flow lib platform.tcl]
source [file join [file dirname [info script]] .. flow wcb_slice setup.tcl]

suppress_message STA 1111
suppress_message STA 1140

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

# Extract in a child session, since extraction drops the router's patches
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

set work $build_dir/eco
set step [expr {[info exists ::env(ECO_ROUTE_STEP)] ? $::env(ECO_ROUTE_STEP) : ""}]

# Run the three steps, each in a session of its own
if {$step eq ""} {
  foreach step {hold route final} {
    set ::env(ECO_ROUTE_STEP) $step
    puts "eco route: step $step, log in $build_dir/logs/eco_route_$step.log"
    exec openroad -exit -no_init -threads $::env(THREADS) [info script] > $build_dir/logs/eco_route_$step.log 2>@1
    foreach line [split [exec cat $build_dir/logs/eco_route_$step.log] \n] {
      if {[string match "eco*" $line] || [string match "hold_nets*" $line]} {
        puts $line
      }
    }
  }
  exit 0
}

# Hold every routed net as special wiring, so that the router takes only
# the nets that have no wires. Routed as they are, the router takes every
# net from its guides again: on the c8a6f9b slice its pass 0 grew to
# 12.7 GB on 3 threads and found thousands of violations. Held so, pass 0
# stayed under 8 GB but ended at 5,321 violations, most of them new wires
# laid over held ones, so the held wiring is not yet a sound obstacle.
if {$step eq "hold"} {
  load_stage 6_1_eco
  set block [ord::get_db_block]
  set out [open $work/route_nets.txt w]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts $out [$net getName]
      incr count
    }
  }
  close $out
  puts "eco route: $count nets to route"
  write_def $work/route_in.def
  puts [exec $::env(PYTHON_EXE) $project_dir/eco/hold_nets.py hold $work/route_in.def $work/route_held.def \
    --nets $work/route_nets.txt]
  exit 0
}

if {$step eq "route"} {
  read_platform_lefs
  read_def $work/route_held.def
  set block [ord::get_db_block]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
  global_route -congestion_report_file $build_dir/logs/eco_congestion.rpt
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
      error "eco: detailed route failed: $message"
    }
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: no pin $pin in the database"
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: route attempt $route_attempt stopped at $pin, net [$net getName] rerouted too"
    }
  }
  set violations [regexp -all -line {^violation type} [exec cat $build_dir/logs/eco_drc.rpt]]
  puts "eco: detailed route left $violations violations"
  write_def $work/route_out.def
  exit 0
}

# Put the routed nets' wiring back among the held nets' own, and read
# the result as the final database
puts [exec $::env(PYTHON_EXE) $project_dir/eco/hold_nets.py splice $work/route_in.def $work/route_out.def \
  $work/route_final.def --nets $work/route_nets.txt]
read_platform_lefs
read_def $work/route_final.def
set block [ord::get_db_block]
set new_insts {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend new_insts $inst
  }
}
check_antennas -report_file $build_dir/logs/eco_antennas.rpt

global_connect

# Write the database, its DEF and netlist before extraction
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_layout_image 6_final

# Time the ECO slice on its own extraction
read_platform_libs {slow fast}
set ::clock_tree_built 1
read_constraints $sdc_func
set_platform_rc
extract_and_annotate 6_final
report_corners "eco"
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $build_dir/logs/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $build_dir/logs/6_final_hold.rpt
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      report_checks -through [get_pins [$inst getName]/[[$iterm getMTerm] getName]] -path_delay max \
        -scenes slow -format end
    }
  }
}
report_design_area
