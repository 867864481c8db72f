# Slice clock tree

source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] setup.tcl]

# Quiet two kit warnings: the FF RVT SIMPLE view has XOR, XNOR and HA arcs
# that the SS view lacks (STA-1111), and the register file's one view is
# read for both corners (STA-1140).
suppress_message STA 1111
suppress_message STA 1140

load_stage 3_2_place
read_platform_libs {slow fast}
read_constraints $sdc_func
set_platform_rc
set_platform_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_placement_padding -global -left $repair_padding -right $repair_padding
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Keep cells out of channels that another macro feeds
source $project_dir/flow/lib/channels.tcl
find_channels
move_channel_misfits cts

# Take the register files off the clock, so that the tree builder does not
# give them a macro tree of their own ahead of the flops
set macro_clock_terms {wclk rclk}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach term $macro_clock_terms {
    set iterm [$inst findITerm $term]
    lappend macro_clock_pins [list $inst $term [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the clock"

# Build the tree
#
# Leaves take at most 16 sinks within 30 um, below the builder's usual
# clusters, so that each leaf keeps load and slew in hand for the three
# flops of the merge enable revision and their neighbours.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_cluster_size 16
set cts_cluster_diameter 30
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets -dont_use_dummy_load

# Find the leaves of the ungated tree: nets below core_clk through buffers
# alone that drive flops
proc clock_leaf_nets {net} {
  set leaves {}
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend leaves {*}[clock_leaf_nets [$output getNet]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
      set drives_flops 1
    }
  }
  if {$drives_flops} {
    lappend leaves $net
  }
  return $leaves
}
set leaves [clock_leaf_nets [$block findNet $clock_port]]
puts "cts: [llength $leaves] leaves on the ungated tree"

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Hang each register file on the tree beside its nearest leaf: its clock
# pins (25 fF each) get a buffer of their own, fed from the net that feeds
# that leaf's buffer, so that they are clocked at the flops' level without
# loading the leaf.
foreach inst [lsort -unique [lmap pin $macro_clock_pins {lindex $pin 0}]] {
  set pin_box [[$inst findITerm wclk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $driver
    }
  }
  set feed [[[$best getInst] findITerm A] getNet]
  foreach term $macro_clock_terms {
    [$inst findITerm $term] connect $feed
  }
  set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]
  set loads [lmap term $macro_clock_terms {sta::find_pin "[$inst getName]/$term"}]
  insert_buffer -buffer_cell $cts_root_buffer -load_pins $loads \
    -buffer_name clkbuf_macro_$name -net_name clknet_macro_$name
  puts [format "cts: %s hung beside leaf %s (%.1f um away), fed from %s" [$inst getName] \
    [[$best getNet] getName] [expr {$best_distance / double($dbu)}] [$feed getName]]
}

# Legalize the tree
detailed_placement

# Time with the built tree: propagated clocks and the port budgets taken
# from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene -digits 1
  report_clock_skew -hold -scenes $scene -digits 1
  report_clock_latency -scenes $scene -digits 1
}
report_corners "tree"

# Repair setup, then hold with 10 ps to spare at both corners
repair_timing -setup -repair_tns 100
report_corners "after setup repair"

# Free the kit's hold buffers (HB*xp67), which the platform's list bars
# with the other weak cells. With them hold repair needs half the cells.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
report_corners "after hold repair"

# Legalize, with hold buffers kept out of other macros' channels too
move_channel_misfits cts
optimize_mirroring
check_placement -verbose
global_connect

# Report the tree and the slack at both corners
estimate_parasitics -placement
foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene -digits 1
  report_clock_latency -scenes $scene -digits 1
}
report_corners "clock tree"
report_cts
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $build_dir/logs/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $build_dir/logs/4_cts_hold.rpt
puts [format "clock tree: utilization %.1f%%" [utilization_pct]]

save_stage 4_cts
