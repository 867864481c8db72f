# Top placement

source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] setup.tcl]
source $project_dir/flow/scan.tcl

load_stage 2_2_pdn
read_platform_libs slow [list slow $slice_views/${slice_master}_slow.lib]
read_constraints $sdc_func
set_platform_rc
set_platform_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Block the margin rows north and south of each slice
#
# Repair buffers the slices' drain outputs halfway across the next slice,
# where the nearest rows are the 1.6 um margins, and 754 of them crowded
# there with their wires on M2 and M4 (221 gcells over capacity at global
# route). Blocked, they go to the channels. The blockages are taken out
# after placement, since the slices' clock tree runs along the north margin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set margin_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend margin_blockages [odb::dbBlockage_create $block [$box xMin] [$core yMin] [$box xMax] [$box yMin]]
  lappend margin_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [$core yMax]]
}

# Place globally, timing-driven, with the pins fixed
global_placement -timing_driven -routability_driven -skip_io -density $place_density \
  -overflow $place_overflow

# Pull the centre's logic back between S3 and S4. The chains of two-pin nets
# from the far slices to the port registers have the same length wherever
# their cells sit along them, so the placer spreads the drain's registers and
# muxes into the east channels and over the slices' margins, up to 190 um
# from the centre. The placer here ignores regions, so every cell that has
# no net to a far slice or to the west end's ports is moved into the centre
# at its own height, and legalized there. Nets of more than 32 pins are not
# looked at: the clock and reset nets reach every slice and carry no
# SigType here.
set dbu [$block getDbUnitsPerMicron]
set centre_west [expr {[[[$block findInst [lindex $slices_west end]] getBBox] xMax] + round($slice_halo * $dbu)}]
set centre_east [expr {[[[$block findInst [lindex $slices_east 0]] getBBox] xMin] - round($slice_halo * $dbu)}]
set far_slices {}
foreach name [concat [lrange $slices_west 0 end-1] [lrange $slices_east 1 end]] {
  lappend far_slices [$block findInst $name]
}
set pulled 0
set kept 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set outside 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 32} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] in $far_slices} {
        set outside 1
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match apb_* [$bterm getName]] || [string match scan_* [$bterm getName]]} {
        set outside 1
      }
    }
    if {$outside} {
      break
    }
  }
  if {$outside} {
    incr kept
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set inside [expr {min(max($x, $centre_west), $centre_east - $width)}]
  if {$inside != $x} {
    $inst setLocation $inside $y
    incr pulled
  }
}
puts "place: $pulled cells pulled into the centre, $kept cells on nets to far slices or the west end"

# Put each drain join in the channel by the pins of its nearer slice, at
# its own height: S1's channel and S2's for the west joins, S6's and S5's
# for the east joins. The last join of each side is centre logic.
set join_channels {u_west_join1 {u_slice1 u_slice2} u_west_join2 {u_slice2 u_slice3}
  u_east_join1 {u_slice5 u_slice6} u_east_join2 {u_slice4 u_slice5}}
set halo [expr {round($slice_halo * $dbu)}]
foreach {join pair} $join_channels {
  lassign $pair west_slice east_slice
  set left [expr {[[[$block findInst $west_slice] getBBox] xMax] + $halo}]
  set right [expr {[[[$block findInst $east_slice] getBBox] xMin] - $halo}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match "$join.*" [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {min(max($x, $left), $right - $width)}] $y
    incr moved
  }
  puts "place: $moved cells of $join moved into the channel between $west_slice and $east_slice"
}

# Legalize. Cells left over the slices, next to their pins, and later the
# buffers that repair puts along the buses over them, are up to half a slice
# from a row, which the default reach of 27 um cannot cover.
detailed_placement -max_displacement $legalize_reach
estimate_parasitics -placement
report_stage_timing "after global placement"

# Stitch the chains by location
set chains [scan_stitch $scan_domains $scan_enable scan_in scan_out $scan_buffer]
scan_write_report $chains $build_dir/scan_chains.txt
global_connect
save_stage 3_1_gpl

# Put each buffer of a constant output at its pin
#
# Global placement leaves the pins out (-skip_io), so a cell that drives
# an output port and nothing else sits wherever its inputs pull it. The
# reserved APB read data bits are a tie cell behind a synthesis buffer
# each, and the buffer of apb_prdata[20] sat at x = 638 um, 640 um from its
# pin at the west end, with 1.125 ns of slew at SS; repair_design never
# saw it, since the timer computes no slew on a constant (record 24). Such
# buffers move to their pins, and the tie repair below puts a tie cell
# beside each. Other outputs' drivers stay where they are: moved to their
# pins too (246 buffers more than 50 um away), they crowded the north
# margin and global route overflowed there by 35; buffer_ports gives
# those a buffer at the pin.
set pin_drivers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  if {[$driver isFixed] || ![string match {[BI][UN][FV]*} [[$driver getMaster] getName]]} {
    continue
  }
  set constant 0
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      foreach source [$input getITerms] {
        if {[$source isOutputSignal] && [string match TIE* [[[$source getInst] getMaster] getName]]} {
          set constant 1
        }
      }
    }
  }
  if {!$constant} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$driver getMaster] getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$driver getMaster] getHeight])}]
  $driver setLocation $x $y
  incr pin_drivers
}
puts "place: $pin_drivers buffers of constant outputs moved to their pins"
detailed_placement -max_displacement $legalize_reach

# Repair slew, load and fanout, then setup, each on legal positions
#
# The store, snoop and marker buses fan out to four slices a side. Left to
# slew repair, one BUFx24 in the centre drove all four over 300 um (584 ps
# to the far slice at global route). Repeaters every slice's width put one
# in each channel, beside the slice that it taps.
# Give each constant pin its own tie cell, and buffer the ports
#
# Synthesis leaves one TIEHI and one TIELO for every constant pin of the
# top, such as the synchronizers' set inputs, and their nets spanned the
# strip (3.7 ns of slew at sign-off).
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_R/L
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports leaves out inputs that it does not see switching, such as
# scan_mode under case analysis, whose unbuffered net ran from the west
# end to the centre with 1.76 ns of slew at sign-off (record 23). Any input
# that still meets logic gets its buffer from insert_buffer, as in the
# slice. The clocks keep their trees.
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster $port_buffer]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq $port_buffer_master} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
    -buffer_name port_input_$port_buffers -net_name port_input_${port_buffers}_net
  incr port_buffers
}
puts "place: $port_buffers inputs buffered by insert_buffer"
detailed_placement -max_displacement $legalize_reach

estimate_parasitics -placement
repair_design_uncased $case_ports -max_wire_length $max_wire_length
detailed_placement -max_displacement $legalize_reach
estimate_parasitics -placement
report_stage_timing "after repair_design"
repair_timing -setup -repair_tns 100
report_stage_timing "after repair_timing"
detailed_placement -max_displacement $legalize_reach
optimize_mirroring
foreach blockage $margin_blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose
check_constraints
global_connect

# Report timing at the slow corner, and the area
estimate_parasitics -placement
lassign [report_stage_timing "placed"] wns tns
report_checks -path_delay max -format end -group_path_count 40 > $build_dir/logs/3_2_place_ends.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $build_dir/logs/3_2_place_checks.rpt
set util [own_cell_utilization_pct $slice_master]
puts [format "placed: utilization outside the slices %.1f%%" $util]
set out [open $build_dir/3_2_place.metrics w]
puts $out "wns_ps $wns"
puts $out "tns_ps $tns"
puts $out [format "utilization_pct %.1f" $util]
close $out

save_stage 3_2_place
write_layout_image 3_2_place [list $slice_lef]
