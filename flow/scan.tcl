# Scan insertion by odb

# ASAP7 scan_replace crashes, so flops are swapped here by hand. SDFH has
# only QN, like DFFHQN, so the functional netlist is unchanged; in shift
# each stage inverts (bit n of a chain leaves inverted n+1 times).
set scan_twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

proc scan_matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Swap each plain flop for its scan twin, keeping name, nets and place
proc scan_swap_flops {exclude_patterns} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![dict exists $scan_twins [$old_master getName]]} {
      continue
    }
    set name [$inst getName]
    if {[scan_matches_any $name $exclude_patterns]} {
      incr kept
      continue
    }
    set master [$db findMaster [dict get $scan_twins [$old_master getName]]]
    set twin [odb::dbInst_create $block $master "${name}_scan_twin"]
    foreach term {CLK D QN} {
      set net [[$inst findITerm $term] getNet]
      if {$net ne "NULL"} {
        [$twin findITerm $term] connect $net
      }
    }
    if {[$inst isPlaced]} {
      $twin setOrient [$inst getOrient]
      $twin setLocation {*}[$inst getLocation]
      $twin setPlacementStatus PLACED
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH, $kept kept as synchronizer stages"
  return $swapped
}

# Follow a clock pin back through buffers and clock gates to its port
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach term {CLK A} {
      set input [$inst findITerm $term]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Split bus ports may carry escaped names (scan_in\[0\])
proc scan_find_bterm {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  return $bterm
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [scan_find_bterm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Order flops along rows of the given height, alternating direction
proc scan_order_by_location {flops band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Stitch the scan flops of each clock domain into its chains. Each entry of
# domains is a clock port and the chain numbers that its flops fill.
proc scan_stitch {domains scan_enable scan_in_base scan_out_base buffer_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set band_height [expr {5 * [$site getHeight]}]
  set enable_net [scan_port_net $scan_enable]

  # Group the scan flops by clock domain
  set groups [dict create]
  set orphans 0
  foreach inst [$block getInsts] {
    if {![scan_is_scan_flop $inst]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      incr orphans
      puts "scan: [$inst getName] has clock root '$root', left off every chain"
      continue
    }
    dict lappend groups $root $inst
  }

  set report {}
  dict for {root chains} $domains {
    if {![dict exists $groups $root]} {
      puts "scan: no flops in clock domain $root"
      continue
    }
    set ordered [scan_order_by_location [dict get $groups $root] $band_height]
    set count [llength $ordered]
    set chain_count [llength $chains]
    for {set part 0} {$part < $chain_count} {incr part} {
      set chain [lindex $chains $part]
      set first [expr {$part * $count / $chain_count}]
      set last [expr {($part + 1) * $count / $chain_count - 1}]
      set members [lrange $ordered $first $last]

      # Thread SI from the scan-in port through each flop's QN
      set previous [scan_port_net "${scan_in_base}\[$chain\]"]
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $enable_net
        set previous [scan_output_net [$inst findITerm QN] "[$inst getName]_scan_qn"]
      }

      # Drive the scan-out port from a buffer, so that no functional
      # net ever joins a port. The tie that held it low is dropped.
      set out_bterm [scan_find_bterm "${scan_out_base}\[$chain\]"]
      set old_net [$out_bterm getNet]
      if {$old_net ne "NULL"} {
        $out_bterm disconnect
        scan_remove_dead_ties $old_net
      }
      set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
      $out_bterm connect $out_net
      set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
      set last_inst [lindex $members end]
      if {[$last_inst isPlaced]} {
        $buffer setLocation {*}[$last_inst getLocation]
        $buffer setPlacementStatus PLACED
      }
      lappend report [list $chain $root [llength $members] [[lindex $members 0] getName] [$last_inst getName]]
      puts "scan: chain $chain ($root) [llength $members] flops"
    }
  }
  if {$orphans > 0} {
    puts "scan: $orphans scan flops left unstitched"
  }
  return $report
}

proc scan_remove_dead_ties {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

proc scan_write_report {report file} {
  set out [open $file w]
  puts $out "chain domain flops first last"
  foreach row $report {
    puts $out [join $row " "]
  }
  close $out
}

# Scan pin fed from a net, through buffers; returns the iterm or NULL
proc scan_next_si {net stop_inst} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst eq $stop_inst} {
        return $iterm
      }
      if {[scan_is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return NULL
}

# Members of a chain in order, from its scan-in port to its scan-out buffer
proc scan_chain_members {chain scan_in_base} {
  set block [ord::get_db_block]
  set stop [$block findInst "scan_out_buffer_$chain"]
  set net [[scan_find_bterm "${scan_in_base}\[$chain\]"] getNet]
  set members {}
  while {1} {
    set iterm [scan_next_si $net $stop]
    if {$iterm eq "NULL"} {
      error "scan: chain $chain is broken after [llength $members] flops"
    }
    if {[$iterm getInst] eq $stop} {
      return $members
    }
    lappend members [$iterm getInst]
    set net [[[$iterm getInst] findITerm QN] getNet]
  }
}

# Clock gate above a flop, through the tree's buffers; empty if ungated
proc scan_clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Order a chain's flops gate by gate. The gates' branches follow their
# flops' mean place in the old order, with the first and the last flop's
# branches at the ends, and each branch is walked from the flop nearest the
# one before, always to its nearest flop left.
proc scan_gate_order {members} {
  set count [llength $members]
  set first [lindex $members 0]
  set last [lindex $members end]
  set groups [dict create]
  set index 0
  foreach inst $members {
    dict lappend groups [scan_clock_gate $inst] [list $index $inst]
    incr index
  }

  # A branch that holds both ends is split, its earlier half first
  set ends_gate [scan_clock_gate $first]
  if {$ends_gate eq [scan_clock_gate $last]} {
    set items [dict get $groups $ends_gate]
    dict unset groups $ends_gate
    foreach item $items {
      set half [expr {[lindex $item 0] < $count / 2 ? "early" : "late"}]
      dict lappend groups "$ends_gate $half" $item
    }
  }
  set keyed {}
  dict for {gate items} $groups {
    set sum 0
    foreach item $items {
      incr sum [lindex $item 0]
    }
    set mean [expr {double($sum) / [llength $items]}]
    set insts [lmap item $items {lindex $item 1}]
    if {$first in $insts} {
      set mean -1
    } elseif {$last in $insts} {
      set mean $count
    }
    lappend keyed [list $mean $insts]
  }
  set ordered {}
  lassign [$first getLocation] x y
  foreach group [lsort -real -index 0 $keyed] {
    set left [lindex $group 1]
    if {$first in $left} {
      set left [lsearch -all -inline -not -exact $left $first]
      lappend ordered $first
    }
    set tail ""
    if {$last in $left} {
      set left [lsearch -all -inline -not -exact $left $last]
      set tail $last
    }
    while {[llength $left] > 0} {
      set best 0
      set best_distance 1e18
      set k 0
      foreach inst $left {
        lassign [$inst getLocation] u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $k
        }
        incr k
      }
      set inst [lindex $left $best]
      lappend ordered $inst
      lassign [$inst getLocation] x y
      set left [lreplace $left $best $best]
    }
    if {$tail ne ""} {
      lappend ordered $tail
    }
  }
  return [list $ordered [expr {[llength $keyed] - 1}]]
}

# Restitch each chain so that the flops behind one clock gate follow each
# other. Stitched by location, a chain crossed between gates' branches 355
# times a chain on average, the capture flop up to 51 ps later than the
# launch flop at FF, and about 940 hold buffers went in front of scan
# inputs at the clock tree stage; restitched, 115 (record 33). A chain keeps
# its flops, its first and its last flop. Buffers left without loads are
# removed. Returns the chains' report rows.
proc scan_restitch_by_gate {chains scan_in_base} {
  set block [ord::get_db_block]
  set report {}
  set hops 0
  foreach row $chains {
    lassign $row chain root
    set members [scan_chain_members $chain $scan_in_base]
    set count [llength $members]
    set first [lindex $members 0]
    set last [lindex $members end]

    lassign [scan_gate_order $members] ordered chain_hops
    incr hops $chain_hops

    # Thread SI again through the new order
    set previous [[$first findITerm SI] getNet]
    foreach inst $ordered {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out [[$block findInst "scan_out_buffer_$chain"] findITerm A]
    $out disconnect
    $out connect $previous
    lappend report [list $chain $root $count [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
  }

  # Remove buffers that fed only scan inputs
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match clkbuf* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr removed
        set found 1
      }
    }
  }
  puts "scan: chains restitched by clock gate, $hops hops between gates, $removed buffers without loads removed"
  return $report
}
