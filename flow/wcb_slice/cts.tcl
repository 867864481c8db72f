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

# Repair slew and load again on the moved cells' nets. Placement repaired
# them before the moves, and drain register bits moved into a far channel
# then drove their output pins over 80 um of wire (554 ps at sign-off).
estimate_parasitics -placement
repair_design
detailed_placement
report_check_types -max_slew -max_capacitance -violators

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

# Hang the register files ahead of the flops
#
# The register files need 50 ps of hold at every corner, since their one
# view is typical. Hung beside a leaf, at the flops' level, they were
# clocked about 45 ps after their write registers at FF, and 634 hold
# buffers went in front of their inputs (record 33). They now hang from the
# net below the clock pin that feeds the clock gates, through a trunk buffer
# above the row and a buffer of their own each (25 fF a pin), about 55 ps
# earlier. Their inputs keep over 450 ps of setup slack at SS.
set net NULL
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    break
  }
}
set feed ""
while {$feed eq "" && $net ne "NULL" && [net_driver $net] ne "NULL"} {
  set upper [[[[net_driver $net] getInst] findITerm A] getNet]
  if {$upper ne "NULL" && [$upper getName] eq $clock_port} {
    set feed $net
  }
  set net $upper
}
if {$feed eq ""} {
  error "cts: no net below $clock_port feeds the clock gates"
}
set macros_hung [lsort -unique [lmap pin $macro_clock_pins {lindex $pin 0}]]
set sum_x 0.0
set row_top 0
set loads {}
foreach inst $macros_hung {
  set pin_box [[$inst findITerm wclk] getBBox]
  set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  foreach term $macro_clock_terms {
    [$inst findITerm $term] connect $feed
    lappend loads [sta::find_pin "[$inst getName]/$term"]
  }
}
set trunk_x [expr {$sum_x / [llength $macros_hung] / $dbu}]
set trunk_y [expr {double($row_top) / $dbu + $macro_halo}]
insert_buffer -buffer_cell $cts_root_buffer -load_pins $loads -buffer_name clkbuf_macro_trunk \
  -net_name clknet_macro_trunk -location [list $trunk_x $trunk_y]
foreach inst $macros_hung {
  set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]
  set loads [lmap term $macro_clock_terms {sta::find_pin "[$inst getName]/$term"}]
  insert_buffer -buffer_cell $cts_root_buffer -load_pins $loads \
    -buffer_name clkbuf_macro_$name -net_name clknet_macro_$name
}
puts [format "cts: %d register files hung from %s through a trunk buffer at %.1f, %.1f um" \
  [llength $macros_hung] [$feed getName] $trunk_x $trunk_y]

# Find every leaf of the tree, gated branches too: nets below core_clk
# through buffers and clock gates that drive flops
proc all_clock_leaves {net} {
  set leaves {}
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    if {[string match BUF* $master]} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      set drives_flops 1
    }
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend leaves {*}[all_clock_leaves [$output getNet]]
    }
  }
  if {$drives_flops} {
    lappend leaves $net
  }
  return $leaves
}

# Zone of a point in the macro row: a channel's index, or -1 above or
# below the row, where a wire reaches any channel without crossing a macro
set macro_row_top [expr {$macro_top + round($macro_halo * $dbu)}]
set macro_row_foot [expr {$macro_foot - round($macro_halo * $dbu)}]
proc macro_row_zone {x y} {
  global channels macros macro_row_top macro_row_foot
  if {$y >= $macro_row_top || $y < $macro_row_foot} {
    return -1
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && ($y < [$box yMin] || $y >= [$box yMax])} {
      return -1
    }
  }
  set zone 0
  for {set k 0} {$k < [llength $channels]} {incr k} {
    if {$x >= [lindex $channels $k 0]} {
      set zone [expr {$k + 1}]
    }
  }
  return $zone
}

# Move some sinks of a leaf to a new buffer of the leaf's size at their
# centre, fed from the net that feeds the leaf, at the same depth
proc new_leaf {leaf_buffer iterms name} {
  global dbu
  set feed [[$leaf_buffer findITerm A] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set loads {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
    $iterm connect $feed
    lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set count [llength $iterms]
  set name [string map {\\ {} [ _ ] _ . _} $name]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins $loads \
    -buffer_name clkbuf_$name -net_name clknet_$name \
    -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# Give each leaf's sinks beyond a macro a leaf buffer of their own
#
# Clustering ignores the macros, so a leaf in one channel also took flops
# in the next channel or east of the last macro, and its wire went round
# the macro between: 159 ps of slew at TT on 19 drain buffer flops and the
# drain outputs' registers 59 ps late at SS.
set split 0
foreach leaf [all_clock_leaves [$block findNet $clock_port]] {
  set driver [net_driver $leaf]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set home [macro_row_zone $x $y]
  if {$home < 0} {
    continue
  }
  set away [dict create]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set zone [macro_row_zone $sink_x $sink_y]
    if {$zone >= 0 && $zone != $home} {
      dict lappend away $zone $iterm
    }
  }
  dict for {zone iterms} $away {
    new_leaf [$driver getInst] $iterms "[$leaf getName]_zone$zone"
    puts "cts: [llength $iterms] sinks of [$leaf getName] in zone $zone moved to a leaf of their own"
    incr split
  }
}
puts "cts: $split leaves added beside the macros"

# Keep room on the ECO's clock leaf
#
# The revision's three flops go on the ungated leaf nearest the ECO room.
# That leaf keeps at most eco_leaf_max_sinks sinks, so that with them it
# is still within the cluster size that the tree was built for; its
# farthest sinks go to a new leaf beside it.
set middle [[lindex $macros [expr {[llength $macros] / 2}]] getBBox]
set room_x [expr {([$middle xMin] + [$middle xMax]) / 2}]
set room_y [expr {$macro_top + round(($macro_halo + $mouth_height + $eco_box_height / 2.0) * $dbu)}]
set eco_leaf ""
set eco_distance 1e18
foreach leaf [clock_leaf_nets [$block findNet $clock_port]] {
  lassign [[[net_driver $leaf] getInst] getLocation] x y
  set distance [expr {abs($x - $room_x) + abs($y - $room_y)}]
  if {$distance < $eco_distance} {
    set eco_distance $distance
    set eco_leaf $leaf
  }
}
set sinks {}
foreach iterm [$eco_leaf getITerms] {
  if {![$iterm isOutputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list [expr {abs($x - $room_x) + abs($y - $room_y)}] $iterm]
  }
}
set extra [lrange [lsort -real -index 0 $sinks] $eco_leaf_max_sinks end]
if {[llength $extra] > 0} {
  new_leaf [[net_driver $eco_leaf] getInst] [lmap sink $extra {lindex $sink 1}] "[$eco_leaf getName]_eco"
}
puts [format "cts: ECO leaf %s %.1f um from the room, %d sinks, %d moved to a new leaf" [$eco_leaf getName] \
  [expr {$eco_distance / double($dbu)}] [expr {[llength $sinks] - [llength $extra]}] [llength $extra]]

# Legalize the tree
detailed_placement

# Balance the port registers' clock
#
# The top times every port from the registers' mean clock arrival, and the
# hold that it buys at each slice follows how far the port registers lie
# from that mean. Flops hung straight on a branch net, one level above the
# leaves, were 46 ps early at SS, so they get a leaf buffer of their own.
# Then each leaf whose port registers are more than port_tolerance early
# on average at SS gets a delay buffer ahead of its own buffer, until it
# is within it. Leaves are not made earlier, since the latest port
# registers were 15 ps late.
set branch_sinks 0
foreach net [all_clock_leaves [$block findNet $clock_port]] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set flops {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      incr buffers
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $iterm
    }
  }
  if {$buffers > 0 && [llength $flops] > 0} {
    set loads [lmap iterm $flops {sta::find_pin "[[$iterm getInst] getName]/CLK"}]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $flops {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name [string map {\\ {} [ _ ] _ . _} "[$net getName]_flops"]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $loads -buffer_name clkbuf_$name \
      -net_name clknet_$name -location [list [expr {$sum_x / [llength $flops] / $dbu}] \
      [expr {$sum_y / [llength $flops] / $dbu}]]
    incr branch_sinks [llength $flops]
  }
}
puts "cts: $branch_sinks flops on branch nets given leaf buffers"
detailed_placement

# Find the registers that a port reaches through logic alone
proc port_registers {} {
  global block clock_port
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan_* $name] || $name eq $clock_port} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue] > 0} {
      set net [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$forward != [$iterm isInputSignal] || [$inst isBlock]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] ne "CLK"} {
            dict set found $inst 1
          }
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next ne "NULL" && [$next getSigType] eq "SIGNAL"
              && ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
            lappend queue $next
          }
        }
      }
    }
  }
  return $found
}
set port_flops [port_registers]
puts "cts: [dict size $port_flops] port registers"

# Each port register's deviation from the mean at a corner, by leaf net
proc port_deviations {scene} {
  global port_flops clock_port
  estimate_parasitics -placement
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock_port]
  set sum 0.0
  dict for {pin corners} $pins {
    set sum [expr {$sum + [dict get $corners $scene]}]
  }
  set mean [expr {$sum / [dict size $pins]}]
  set by_leaf [dict create]
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $port_flops [$iterm getInst]]} {
      dict lappend by_leaf [$iterm getNet] [expr {1e12 * ([dict get $corners $scene] - $mean)}]
    }
  }
  return [list [expr {1e12 * $mean}] $by_leaf]
}

proc report_port_latency {label} {
  foreach scene {slow fast} {
    lassign [port_deviations $scene] mean by_leaf
    set all [concat {*}[dict values $by_leaf]]
    puts [format "%s %s: mean arrival %.1f ps, port registers %+.1f to %+.1f ps of it (%d)" $label $scene \
      $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [llength $all]]
  }
}

set_propagated_clock [all_clocks]
report_port_latency "port latency before"
set port_tolerance 8.0
set delay_buffer BUFx4_ASAP7_75t_L
set delayed 0
for {set round 0} {$round < 3} {incr round} {
  lassign [port_deviations slow] mean by_leaf
  set early {}
  dict for {leaf deviations} $by_leaf {
    set average [expr {[tcl::mathop::+ {*}$deviations] / [llength $deviations]}]
    if {$average < -$port_tolerance} {
      lappend early $leaf
    }
  }
  if {[llength $early] == 0} {
    break
  }
  foreach leaf $early {
    set leaf_buffer [[net_driver $leaf] getInst]
    set name [string map {\\ {} [ _ ] _ . _} "[$leaf getName]_delay$round"]
    lassign [$leaf_buffer getLocation] x y
    insert_buffer -buffer_cell $delay_buffer -load_pins [sta::find_pin "[$leaf_buffer getName]/A"] \
      -buffer_name clkbuf_$name -net_name clknet_$name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr delayed
  }
  detailed_placement
}
puts "cts: $delayed delay buffers ahead of early port leaves"
report_port_latency "port latency after"

# Restitch the chains by clock gate
source $project_dir/flow/scan.tcl
set chain_rows {}
dict for {root numbers} $scan_domains {
  foreach number $numbers {
    lappend chain_rows [list $number $root]
  }
}
scan_write_report [scan_restitch_by_gate $chain_rows scan_in] $build_dir/scan_chains.txt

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

# Legalize, with hold buffers kept out of other macros' channels too, and
# repair the moved cells' nets again
move_channel_misfits cts
estimate_parasitics -placement
repair_design
detailed_placement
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
