# Slice settings

set design wcb_slice
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/1_synth.v"}]
set sdc_func [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "$project_dir/constraints/wcb_slice.func.sdc"}]

# Outline
#
# The core is sized from the scan netlist's cell area, grown as below, plus
# the five macros at 52% utilization. Its shape comes from the top's strip:
# eight slices of width W in one row, a 45 um centre, six 5 um channels
# between neighbours, 5 um at each end and 3 um of margin north and south,
# in a die seven times as long as it is high:
#   8 W + 6 * 5 + 45 + 2 * 5 = 7 (H + 2 * 3), so H = (8 W + 43) / 7,
# and with W H = area, W = (-43 + sqrt(43^2 + 4 * 8 * 7 * area)) / 16.
# An area of 9,700 um2 gives about 89 x 109 um. W is snapped to 0.432 um,
# a common multiple of the site (0.054) and the M3 and M5 pitches, so that
# mirrored copies stay on track. H is snapped to 2.16 um, a whole number of
# row pairs that is also on the M4 pitch, so the pins stay on track.
set utilization 0.52

# Taps, the clock tree, hold buffers and repair add 11.5% to the scan
# netlist's cell area by the routed slice (3,475 to 3,873 um2 in the run
# recorded as 09_slice_route_size), so the core is sized for that area. At
# the scan netlist's own area the routed slice came to 56.9% and detailed
# routing on M2 to M5 did not converge.
set area_growth 1.115
set strip_ratio 7.0
set strip_centre 45.0
set strip_channel 5.0
set strip_end 5.0
set strip_margin 3.0
set width_grid 0.432
set height_grid 2.16
set row_margin 0.27
set column_margin 0.216

# Macro row
#
# Five fakeregfile_64x64 (8.36 x 28 um) stand upright in a row near the
# south edge in MY, so that their pins, all on one edge on M4, face the
# inner (east) edge. Macro k's pin side opens into a channel that ends at
# the back of macro k+1, or for the last macro in the drain logic.
#
# Channel width: each macro has 208 signal pins (64 rdata, 64 wdata,
# 64 wmask, 12 address, 2 enables, 2 clocks). The channel has terminals on
# one side only, since the neighbour's back edge has none, so its vertical
# constraint graph has no edge and no dogleg is needed. The gap was sized
# with every net leaving by the north mouth, for 208 tracks there, one per
# pin (since the row was raised the read data leaves by the south mouth);
# the write mask repeats each byte enable over its byte's bits, so a data
# macro's channel carries 175 nets and the valid macro's 206 (the
# specification's channel section). Vertical tracks are M3 (0.036 um) and
# M5 (0.048 um), 48.6 per um, so 208 tracks take 4.3 um at full use. M5
# straps take about 8% of M5 and cell pin access about 30% of M3, which
# leaves 38 per um and 5.5 um. The pin side keeps 0.9 um for M4 stubs and
# vias, so the gap is 6.48 um (120 sites). Less the two halos, its rows are
# 4.32 um wide, 121 um2 over the macro's 28 um. They take the write
# register bits and about five hold buffers per macro input (142 inputs,
# 710 BUFx2 of 0.073 um2, 52 um2), for which global placement fills them
# to 50% at most.
set macro_master fakeregfile_64x64
set macro_orient MY
set macro_count 5

# The row stands on a drain band at the south edge. Each macro's read
# data pins are the lowest quarter of its pin edge (0.1 to 6.2 um above
# its foot), so the read data leaves each channel by its south mouth into
# the band, where the drain buffer and output registers sit (544 flops,
# about 270 um2 with their selects and inverters). Their 256 data and 32
# mask outputs run east under the row to the drain pins, instead of
# through the band above the row, where on the routed slice of record 27
# they were 209 of the 435 nets crossing the top of data_macro[3]. Every
# data output passes under the valid macro at the east end, where the
# band's 258 M4 tracks (219 after the global route's reserve) and its M2
# take them. The foot is 126 M4 pitches of 0.096 um above the first track
# at 0.288 um, so that the pins stay on track, with 40 rows (10.8 um)
# below the halo. A foot 3.84 um higher gave the logic above the row too
# little height (record 28).
set macro_bottom 12.384
set macro_gap 6.48

# The last macro stands 3.84 um (40 pin pitches of 0.096 um) higher than
# the others. All 256 drain data outputs pass under it, with the write data
# of the east bay's store registers going west, 353 nets in all on the
# global route of record 28 (s10i), which overflowed there by 36 units and
# took drain outputs across the macro. Raised, it leaves 80 more M4 tracks
# (0.048 um) under it, while the logic above the rest of the row keeps its
# height.
set last_macro_lift 3.84

# Order along the row, west to east: the four data macros, then the
# byte-valid macro, whose read data forms dr_mask beside the drain pins.
# With the row on the south edge, the valid macro went first (record 26):
# at the east end its channel and the east bay below the row's top were
# full and the drain outputs from the western bays were routed through
# the macros. With the row raised above the drain band, the drain outputs
# run under the row instead, and from the floorplan the repaired global
# route overflowed 214 units with the valid macro last, 516 with it first
# and 485 with it fourth (record 28).
set macro_order {*data* *valid*}

# Keep-outs
#
# Rows are cut 1.08 um around every macro (a tap cell and the M4 pin
# stubs fit), and the rows then get end caps and taps beside the macros.
set macro_halo 1.08

# Each channel mouth is a soft blockage 4.32 um tall and 1.08 um wider than
# the gap on each side, where the channel's nets turn out of it and
# global placement would otherwise pack logic.
set mouth_height 4.32
set mouth_overhang 1.08
set channel_max_density 50

# Merge enable and ECO room
#
# The match stage's merge enable sits between the macros and the match
# array, just above the channel mouths. The revision adds about 60 gates
# (0.1 um2 each, the slice's mean logic cell), 3 scan flops (0.36 um2) and
# a few hold buffers on their inputs, about 8 um2. Placed at 50% like the
# channels they need 16 um2 of rows, and with 75% margin 28 um2. Global
# placement holds the 21.6 x 4.32 um band at 70%, and from legalization on
# a hard blockage keeps whole rows of it free, as many as 28 um2 needs (5
# rows, 29.2 um2). The floorplan check measures that free area on the
# placed, clock tree and final databases.
set eco_box_width 21.6
set eco_box_height 4.32
set eco_max_density 70
set eco_free_area 28.0

# The revision's three flops go on the ungated clock leaf nearest the
# room, which keeps three sinks below the tree's cluster size of 16.
set eco_leaf_max_sinks 13

# Taps
#
# The kit allows 30 um from a cell to a tap along each well. Tap columns
# every 25 um, staggered row by row, keep every cell within that.
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
#
# Every signal pin is on the east edge on M4, two tracks (0.096 um) apart
# at least. The clock pin is on the M4 track nearest mid-height. Below it,
# from the south: the drain outputs, formed by the drain buffer next to the
# macros, then the grant, reports, reset and scan. Above it, going north:
# the settings, then the store slot (data first, since it goes down to the
# write register by the macros), marker and snoop, whose tag and line reach
# the match array in the upper half.
set pin_layer M4
set pin_depth 0.24
set clock_port core_clk
set clock_clearance 0.48
set pins_south {
  dr_data dr_mask dr_line dr_valid dr_last dr_stream dr_epoch dr_release
  dr_req dr_grant credit_scalar credit_vector alloc_valid alloc_stream
  alloc_epoch mk_done sn_done scan_out scan_in scan_en rst_n
}
set pins_north {
  slice_id watermark timeout rel_scalar rel_vector
  st_data st_mask st_valid st_beat st_stream st_epoch st_release st_waited
  st_tag mk_valid mk_close sn_valid sn_line
}
set pin_margin 1.08

# Power grid
#
# M1 and M2 follow the rows. A VDD and a VSS strap of 0.12 um on M5 every
# 5.4 um, half a pitch apart, are the slice's supply pins, where the top's
# M6 straps land, and take about 8% of the M5 tracks. Each strap's via
# stacks down to the rails block M2 to M4 beside it. With the two straps
# 0.072 um apart, both stacks fell in one gcell column, and in the dense
# middle of the slice 132 of 198 routing violations lay within 1 um of a
# pair (record 22). Each macro draws its current from 18 M4 rails of
# 0.096 um (5 ohm/um), which the 5.4 um straps cross once or twice, and one
# of them meets data_macro[3] at its edge with no via. Straps of 0.216 um
# every 2.16 um over every macro, also pins, put a via within about 1 um of
# any point on a rail. Signal routing uses under 1% of M5 over the macros.
set pdn_strap_width 0.12
set pdn_strap_spacing 2.58
set pdn_strap_pitch 5.4
set pdn_strap_offset 1.2
set pdn_macro_strap_width 0.216
set pdn_macro_strap_spacing 0.072
set pdn_macro_strap_pitch 2.16
set pdn_macro_strap_offset 0.5

# Routing layers
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4
set max_clock_layer M5

# Global routing reserves
#
# Global placement reads the kit's quarter. Global routing keeps 30% of M2
# (rails and pin access), 20% of M3 (pin access), 15% of M4 and 10% of M5
# (the via stacks down to the pins and from the straps). With 5% of M2 and
# M4 and none of M3 and M5 the guides over the match logic asked for more
# than the detailed router could use: it filled M4 there to 85% of its
# tracks and M2 to 65%, and did not converge.
set routing_adjustment 0.25
set route_layer_adjustments {M2 0.30 M3 0.20 M4 0.15 M5 0.10}

# Wire resistance (kohm/um, the kit's) and capacitance (fF/um, fitted to
# extraction) per layer for global route's parasitics
set route_layer_rc {
  M2 4.62311E-02 0.226
  M3 3.63251E-02 0.187
  M4 2.03083E-02 0.234
  M5 1.93005E-02 0.235
}

# Repair at global route keeps 10 ps of setup and 15 ps of hold in hand
# for the detailed route's own detours.
set route_setup_margin 10
set route_hold_margin 15
# and slew and load repair there keeps 15% of each limit
set route_slew_margin 15
set route_cap_margin 15
# the functional inputs' earliest change less the shift mode's, and the
# margin kept on the input registers' hold for it at global route, ps. With
# 5 ps E3's timeout_q[3] got no buffer and missed by 1.2 ps once routed,
# which the repair stage's own pass takes; with 10 ps (E5) the global route
# ended with hold at FF -12.0 ps elsewhere (record 29).
set shift_input_advance 30
set shift_hold_margin 5

# Scan shift lets the inputs change 30 ps earlier than the functional mode,
# which is the only one the flow times: on s10i's route 18 input registers
# (timeout_q[0] to [7] among them) missed hold in shift at FF by up to 8 ps,
# with 11 to 23 ps in functional mode (record 29). A hold buffer goes in
# front of each register fed from an input whose functional hold slack is
# short of the difference and the margin, where setup has 40 ps to give,
# up to three rounds. Returns the number of buffers.
proc repair_shift_hold {margin} {
  global shift_input_advance
  set hold_cell [get_name [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]]
  set limit [expr {$margin + $shift_input_advance}]
  set buffers 0
  for {set round 1} {$round <= 3} {incr round} {
    set short {}
    foreach path_end [find_timing_paths -path_delay min -from [all_inputs] -slack_max $limit \
        -group_path_count 1000 -endpoint_path_count 1] {
      lappend short [$path_end pin]
    }
    set mended 0
    foreach pin $short {
      set setup_ends [find_timing_paths -path_delay max -to $pin -group_path_count 1]
      if {[llength $setup_ends] > 0 && [[lindex $setup_ends 0] slack] < 40e-12} {
        continue
      }
      set name shift_hold_[llength [get_cells -quiet shift_hold_*]]
      insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -buffer_name $name -net_name ${name}_net
      incr buffers
      incr mended
    }
    if {$mended == 0} {
      break
    }
  }
  return $buffers
}

# The routed slice is repaired once more on extracted wires, for actual
# misses only. Every repair there is rerouted, and each rerouted net
# disturbs its neighbours' wires: on record 28's route, 12 hold buffers for
# a 5 ps margin and 55 slew buffers made 155 nets to reroute, whose first
# pass had 6,230 violations against 78 without them.
set routed_setup_margin 0
set routed_hold_margin 0
set routed_slew_margin 5

# Placement
#
# Detailed routing failed where the placed cells had more than about 13
# signal pins per um2: the match array's comparators and the drain select,
# small gates spread to the same density as the flops around them with
# twice their pins per um2. Three sites of padding each side in global
# placement give a small gate more room for each pin than a flop, and two
# sites are kept when legalizing. The padded cells then fill 81% of the
# free rows, so the density target is 0.82. Cells added later by the clock
# tree and repair are legalized with one site, which leaves the channels
# room for the hold buffers.
#
# Global placement runs with -skip_io, and the tool then also turns off its
# timing and routability modes. With the pins counted the logic moved
# east and global routing overflowed more; with routability on, the placer
# raised its own target density and the wire grew by 7 to 12%.
set place_density 0.82
set place_padding 3
set legalize_padding 2
set repair_padding 1
set scan_enable scan_en
set scan_domains {core_clk {0 1 2}}
set scan_exclude {*u_sync* *reset_sync*}
set scan_buffer BUFx2_ASAP7_75t_R

# Macro bays
#
# Between the macro row's foot and top the macros block M2 to M4, so a net
# whose pins lie in two bays there must be routed over or under the row.
# Placement and the repairs at global route keep each cell that sits in the
# row in the bay of the macro whose pins it drives or reads, and move any
# other cell that reaches another bay to just above or below the row,
# whichever is nearer.
set bay_max_pins 16

# Find the bays between the macro row's foot and top: bay k runs from
# macro k's pin edge to the next macro's back, and the last one to the
# core's east edge
proc find_bays {} {
  global block bay_macros bay_edges bay_top bay_bottom
  set bay_macros {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend bay_macros $inst
    }
  }
  set bay_macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $bay_macros]
  set bay_edges {}
  foreach inst $bay_macros {
    lappend bay_edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
  set bay_top [[[lindex $bay_macros 0] getBBox] yMax]
  set bay_bottom [[[lindex $bay_macros 0] getBBox] yMin]
}

# Bay of a point, or -1 above or below the macro row, or under or over
# a macro that stands higher than the row
proc bay_at {x y} {
  global bay_edges bay_top bay_bottom bay_macros
  if {$y >= $bay_top || $y < $bay_bottom} {
    return -1
  }
  foreach inst $bay_macros {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && ($y < [$box yMin] || $y >= [$box yMax])} {
      return -1
    }
  }
  set bay 0
  foreach edge $bay_edges {
    if {$x >= [lindex $edge 1]} {
      set bay [expr {[lsearch -exact $bay_edges $edge]}]
    }
  }
  return $bay
}

proc inst_bay {inst} {
  set box [$inst getBBox]
  return [bay_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bays that a cell's nets reach in the macro row: a macro's pins count
# in its own bay, a port beside the row in the last bay
proc bays_reached {inst max_pins} {
  global bay_macros bay_top bay_bottom
  set reached {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > $max_pins} {
      continue
    }
    foreach other $pins {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      if {[$cell isBlock]} {
        lappend reached [lsearch -exact $bay_macros $cell]
      } else {
        set bay [inst_bay $cell]
        if {$bay >= 0} {
          lappend reached $bay
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        if {[[$bpin getBBox] yMax] < $bay_top && [[$bpin getBBox] yMin] >= $bay_bottom} {
          lappend reached [expr {[llength $bay_macros] - 1}]
        }
      }
    }
  }
  return [lsort -unique -integer $reached]
}

# Move every cell in the macro row whose nets reach another bay there,
# which a route can only join over or under the row: to the bay of the one
# macro that it reaches, else just out of the row on its nearer side.
# Moves are repeated, since a move can make a neighbour a misfit.
#
# As written, the macros that a cell reaches are gathered over its supply
# nets too, which reach every macro, so no misfit reaches exactly one and
# every misfit is moved out of the row (1 of 550 moved to its macro's bay
# on record 24's slice). Gathered over signal nets only, 210 cells went to
# their macro's channel and the first global route overflowed by 4,704
# against 874 (record 25), so moving out of the row is kept, as every
# routed slice so far has run with it.
proc keep_bays {stage max_pins clearance} {
  global block bay_macros bay_edges bay_top bay_bottom
  find_bays
  set above [expr {$bay_top + $clearance}]
  set below [expr {$bay_bottom - $clearance}]
  set moved 0
  set lifted 0
  for {set round 0} {$round < 4} {incr round} {
    set misfits 0
    foreach inst [$block getInsts] {
      if {[$inst isBlock] || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set bay [inst_bay $inst]
      if {$bay < 0} {
        continue
      }
      set reached [bays_reached $inst $max_pins]
      set others [lsearch -all -inline -not -exact $reached $bay]
      if {[llength $others] == 0} {
        continue
      }
      incr misfits
      set macros {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach other [$net getITerms] {
          if {[[$other getInst] isBlock]} {
            lappend macros [lsearch -exact $bay_macros [$other getInst]]
          }
        }
      }
      set macros [lsort -unique -integer $macros]
      lassign [$inst getLocation] x y
      if {[llength $macros] == 1 && [lindex $macros 0] != $bay} {
        set target [lindex $macros 0]
        set left [lindex $bay_edges $target 1]
        set right [expr {$target + 1 < [llength $bay_edges] ? [lindex $bay_edges [expr {$target + 1}] 0] : $left + 6480}]
        $inst setLocation [expr {($left + $right) / 2}] $y
        incr moved
      } else {
        if {$y - $bay_bottom < $bay_top - $y} {
          $inst setLocation $x [expr {$below - [[$inst getMaster] getHeight]}]
        } else {
          $inst setLocation $x $above
        }
        incr lifted
      }
    }
    puts "$stage: bay round $round: $misfits misfits"
    if {$misfits == 0} {
      break
    }
  }
  puts "$stage: $moved cells moved to their macro's bay, $lifted moved out of the macro row"
}
# Every signal port gets a buffer of its own beside its pin. The top drives
# an input with BUFx4 and loads an output with 4 fF, so BUFx2 serves.
set port_buffer BUFx2_ASAP7_75t_R
