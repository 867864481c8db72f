# Top clock tree

source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] setup.tcl]

# Quiet two kit warnings: the FF RVT SIMPLE view has XOR, XNOR and HA arcs
# that the SS view lacks (STA-1111), and the register file's one view is
# read for both corners (STA-1140).
suppress_message STA 1111
suppress_message STA 1140

load_stage 3_2_place
read_platform_libs {slow fast} [list slow $slice_views/${slice_master}_slow.lib fast $slice_views/${slice_master}_fast.lib]
read_constraints $sdc_func
set_platform_rc
set_platform_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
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

# Take the slices off the core clock
#
# Each slice's clock pin carries the slice's own tree (max_clock_tree_path in
# its view), and the tree builder puts such pins, and the clock gates, on one
# macro tree: the slices' pins then spread over 90 ps and the gated
# registers over 130 ps. The slices get a tree of their own below a root
# buffer by the clock port instead, and the registers' tree is delayed to
# meet the slices' registers.
set core_clock_net [[[$block findBTerm core_clk] getNet] getName]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    [$inst findITerm core_clk] disconnect
    lappend slices $inst
  }
}

# Build the registers' trees of both clocks
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets -dont_use_dummy_load

# Find the clock port and the rows
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Build the slices' tree by hand
#
# The slices' clock pins sit at mid-height on their inner edges, four on a
# side at 95 um steps, and each takes 13 fF. Every branch of this tree has
# the same length: from the root by the clock port, along the north margin
# rows to a buffer over the middle of each side's pins (by way of a
# repeater halfway), then to a buffer over the middle of each pair, and down
# the channels to a buffer beside each slice's pin.
set die_top [[$block getDieArea] yMax]
set tree_y [expr {$die_top - round($row_margin * $dbu) - $row_height}]
set leaf_offset [expr {round(($slice_halo + 0.2) * $dbu)}]
proc place_clock_buffer {name x y master} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc connect_clock_net {name driver loads} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach {inst term} $loads {
    set iterm [$inst findITerm $term]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return $net
}
# Keep the root one row below the trunk. In the boundary row its current
# dropped VSS by 2.40%, one row lower by 0.68% (record 16).
set slice_root [place_clock_buffer slice_clock_root $root_x [expr {$tree_y - $row_height}] $cts_root_buffer]
[$slice_root findITerm A] connect [$block findNet $core_clock_net]
set root_loads {}
foreach side {west east} names [list $slices_west $slices_east] {
  set pins {}
  foreach name $names {
    set inst [$block findInst $name]
    set box [[$inst findITerm core_clk] getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set pins [lsort -integer -index 0 $pins]
  set side_x [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2.0}]
  set half_x [expr {($side_x + $root_x) / 2.0}]
  set half_buffer [place_clock_buffer slice_clock_${side}_half $half_x $tree_y $cts_root_buffer]
  lappend root_loads $half_buffer A
  set side_buffer [place_clock_buffer slice_clock_$side $side_x $tree_y $cts_root_buffer]
  connect_clock_net core_clk_slices_${side}_half $half_buffer [list $side_buffer A]
  set pair_loads {}
  foreach pair {0 2} {
    set first [lindex $pins $pair]
    set second [lindex $pins [expr {$pair + 1}]]
    set pair_x [expr {([lindex $first 0] + [lindex $second 0]) / 2.0}]
    set pair_buffer [place_clock_buffer slice_clock_${side}_$pair $pair_x $tree_y $cts_root_buffer]
    lappend pair_loads $pair_buffer A
    set leaf_loads {}
    foreach pin [list $first $second] {
      lassign $pin x y inst
      set box [$inst getBBox]
      if {$x > ([$box xMin] + [$box xMax]) / 2} {
        set leaf_x [expr {[$box xMax] + $leaf_offset}]
      } else {
        set leaf_x [expr {[$box xMin] - $leaf_offset - [[[ord::get_db] findMaster $cts_leaf_buffer] getWidth]}]
      }
      set leaf [place_clock_buffer [$inst getName]_clock_leaf $leaf_x [expr {$y - $row_height / 2}] $cts_leaf_buffer]
      connect_clock_net [$inst getName]_core_clk $leaf [list $inst core_clk]
      lappend leaf_loads $leaf A
    }
    connect_clock_net core_clk_slices_${side}_$pair $pair_buffer $leaf_loads
  }
  connect_clock_net core_clk_slices_$side $side_buffer $pair_loads
}
connect_clock_net core_clk_slices $slice_root $root_loads

# Balance the slices' registers against the top's
#
# The slices' registers are clocked the view's max_clock_tree_path after the
# slice's pin. Buffers go ahead of whichever tree is early until the mean
# arrivals meet at both corners.
proc view_insertion {lib} {
  set in [open $lib]
  set text [read $in]
  close $in
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "cts: no max_clock_tree_path in $lib"
  }
  return $value
}

proc tree_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match slice_clock_* [$inst getName]]} {
      continue
    }
    if {[regexp {^(BUF|INV|ICG|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend pins {*}[tree_registers [$out getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [$inst getName]/CLK
    }
  }
  return $pins
}

# Late rising arrival of the core clock at one corner, in ps. Each path
# tag at a vertex names its scene, and the vertices hold paths only once
# the timer has run.
proc scene_arrival {pin scene} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop\)} [$path tag] -> path_scene] && $path_scene eq $scene} {
      set time [expr {1e12 * [$path arrival]}]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "cts: no core clock arrival at $pin in scene $scene"
  }
  return $arrival
}

proc mean_arrival {pins scene} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [scene_arrival $pin $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
set insertion {}
foreach scene {slow fast} {
  dict set insertion $scene [view_insertion $slice_views/${slice_master}_$scene.lib]
}
set core_registers [tree_registers [$block findNet $core_clock_net]]
set slice_pins {}
foreach inst $slices {
  lappend slice_pins [$inst getName]/core_clk
}

# Delay with SLVT buffers. The gap to close holds the trunk's wires, which
# are as slow at FF as at SS, and is 1.43 times as long at SS as at FF. An SLVT
# buffer's delay grows about 1.55 times and an LVT buffer's 1.7, and an LVT
# chain that met the slices at SS left them 51 ps late at FF (record 30).
# The loop stops when the two corners' gaps differ in sign, or when the
# next buffer, by the last step, would widen the worse of them.
set delay_buffer BUFx4_ASAP7_75t_SL
set delays 0
set last_gaps {}
set slice_load slice_clock_root
while 1 {
  set gaps {}
  foreach scene {slow fast} {
    set register_arrival [mean_arrival $core_registers $scene]
    set slice_arrival [expr {[mean_arrival $slice_pins $scene] + [dict get $insertion $scene]}]
    dict set gaps $scene [expr {$slice_arrival - $register_arrival}]
    puts [format "cts: %s registers %.1f, slices' registers %.1f (pin plus %.1f), gap %.1f ps, %d delay buffers" \
      $scene $register_arrival $slice_arrival [dict get $insertion $scene] [dict get $gaps $scene] $delays]
  }
  set slow_gap [dict get $gaps slow]
  set fast_gap [dict get $gaps fast]
  set worst [expr {max(abs($slow_gap), abs($fast_gap))}]
  if {$worst < 5.0 || $slow_gap * $fast_gap <= 0} {
    break
  }
  if {[dict size $last_gaps] > 0} {
    set next_worst 0.0
    foreach scene {slow fast} {
      set step [expr {[dict get $last_gaps $scene] - [dict get $gaps $scene]}]
      set next_worst [expr {max($next_worst, abs([dict get $gaps $scene] - $step))}]
    }
    if {$next_worst >= $worst} {
      break
    }
  }
  if {$delays >= 40} {
    error "cts: the trees still differ by [format "%.1f ps at SS and %.1f ps at FF" $slow_gap $fast_gap] after $delays delay buffers"
  }

  # Delay the early tree: the top's registers are every load of the root
  # net but the one that leads to the slices
  if {$slow_gap > 0} {
    set loads {}
    foreach iterm [[$block findNet $core_clock_net] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        if {[[$iterm getInst] getName] ne $slice_load} {
          lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
      }
    }
  } else {
    set loads [list $slice_load/A]
  }
  set last_gaps $gaps
  incr delays
  if {$slow_gap < 0} {
    set slice_load clock_delay_$delays
  }
  insert_buffer -net $core_clock_net -load_pins $loads -buffer_cell $delay_buffer \
    -location [list [expr {double($root_x) / $dbu}] [expr {double($tree_y - $delays * $row_height) / $dbu}]] \
    -buffer_name clock_delay_$delays -net_name core_clk_delay_$delays
  estimate_parasitics -placement
}

# Time with the built tree: propagated clocks and the port budgets taken
# from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene -digits 1
  report_clock_latency -scenes $scene -digits 1
}
report_corners "tree"

# Repair setup, then hold with 10 ps to spare at both corners
repair_timing -setup -repair_tns 100
report_corners "after setup repair"

# Free the kit's hold buffers (HB*xp67), which the platform's list bars
# with the other weak cells
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin
report_corners "after hold repair"

# Delay the core reset into its synchronizer for shift mode
#
# In shift mode core_rst_n is timed from the mean clock arrival, and it
# reaches the synchronizer's reset pins long before the registers' tree,
# delayed to meet the slices, clocks them (removal -87 ps at SS). The
# functional mode's false path is lifted and the same input delay is set
# here for a while, and hold buffers go on that net
# alone until removal has the hold margin at both corners. In the
# functional mode the reset is asynchronous there.
set reset_port [get_ports core_rst_n]
unset_path_exceptions -hold -from $reset_port
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $reset_port
set reset_delays 0
foreach pin [get_pins u_core_reset.*/RESETN] {
  while {[get_property $pin slack_min] < $hold_margin} {
    if {$reset_delays >= 20} {
      error "cts: core reset removal still [format %.1f [get_property $pin slack_min]] ps at [get_full_name $pin]"
    }
    incr reset_delays
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list [get_full_name $pin]] \
      -buffer_cell $reset_delay_buffer -buffer_name core_reset_delay_$reset_delays \
      -net_name core_rst_delay_$reset_delays
    estimate_parasitics -placement
  }
  puts [format "cts: shift-mode removal at %s %.1f ps" [get_full_name $pin] [get_property $pin slack_min]]
}
puts "cts: $reset_delays delay buffers on the core reset"
unset_input_delay -min $reset_port
set_false_path -hold -from $reset_port

# Legalize
detailed_placement -max_displacement $legalize_reach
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
puts [format "clock tree: utilization outside the slices %.1f%%" [own_cell_utilization_pct $slice_master]]

save_stage 4_cts
