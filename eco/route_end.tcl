# End of the ECO's detailed route: faults counted, the database, its DEF,
# netlist and picture written, and the result timed on its own extraction.
# eco/route.tcl sources it, in its own session or in the one that reads the
# database of its mend rounds.

set in [open $build_dir/logs/eco_drc.rpt]
set report [read $in]
close $in
set faulty [lsort -unique [regexp -all -inline {net:\S+} $report]]
puts "eco route: [regexp -all -line {^violation type} $report] violations left,\
  on [string map {net: {}} [join $faulty {, }]]"
set unrouted [llength [unrouted_nets $block]]
if {$unrouted > 0} {
  error "eco route: $unrouted nets left without wires"
}
check_antennas -report_file $build_dir/logs/eco_antennas.rpt
global_connect

# Write the database, its DEF, netlist and picture before extraction
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_layout_image 6_final

# Time the ECO slice on its own extraction
extract_and_annotate 6_final
report_corners "eco"
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $build_dir/logs/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $build_dir/logs/6_final_hold.rpt
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      report_checks -through [get_pins [$inst getName]/[[$iterm getMTerm] getName]] -path_delay max \
        -scenes slow -format end
    }
  }
}
report_design_area

# Buffer the far loads of each net over the slew limit
#
# The route can take an edited net a long way round: on S4's ECO (trial E,
# record 39) _00407_, which the edit gave a second pin of _25068_ 43 um
# from its SDFHx1 driver, came out at 28.8 fF against the base's 14.3, and
# 17 pins on three such nets were over the 320 ps limit at SS. Such a net
# gets a buffer on fillers beside its driver, which takes over the loads
# more than 15 um away, and both nets are routed by a second pass of this
# stage, which must not inherit the mend rounds' last database. A second
# pass only reports what is left.
report_check_types -max_slew -violators -scenes slow > $build_dir/logs/eco_slew.rpt
set over {}
set in [open $build_dir/logs/eco_slew.rpt]
foreach line [split [read $in] \n] {
  if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin_name]} {
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    dict set over [get_full_name [get_nets -of_objects $pin]] 1
  }
}
close $in
puts "eco route: [dict size $over] nets over the slew limit at SS"
if {[dict size $over] == 0} {
  return
}
if {[info exists ::env(ECO_START_DB)]} {
  puts "eco route: slew left after the buffering pass on [join [dict keys $over] {, }]"
  return
}

set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(15.0 * $dbu)}]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

# Take the run of fillers nearest a point, in rows up to 20 um away, that
# is wide enough for the master, and return the row, the run and the x
# where the cell goes
proc filler_room {x y width} {
  global block dbu
  set window [expr {round(20.0 * $dbu)}]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set cell [$inst getBBox]
    if {abs([$cell xMin] - $x) < $window && abs([$cell yMin] - $y) < $window} {
      dict lappend rows [$cell yMin] $inst
    }
  }
  set best {}
  set best_distance 1e18
  foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if {![dict exists $rows $row_y]} {
      continue
    }
    set fillers [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
      [dict get $rows $row_y]]
    set run {}
    foreach inst [concat $fillers NULL] {
      if {$inst ne "NULL" && ([llength $run] == 0 || [[[lindex $run end] getBBox] xMax] == [[$inst getBBox] xMin])} {
        lappend run $inst
        continue
      }
      if {[llength $run] > 0} {
        set left [[[lindex $run 0] getBBox] xMin]
        set right [[[lindex $run end] getBBox] xMax]
        if {$right - $left >= $width} {
          set place [expr {min(max($x - $width / 2, $left), $right - $width)}]
          set distance [expr {abs($place - $x) + abs($row_y - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $row $run $place]
          }
        }
      }
      set run [expr {$inst eq "NULL" ? {} : [list $inst]}]
    }
  }
  return $best
}

set buffered 0
foreach name [dict keys $over] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "eco route: $name has no driving cell"
  }
  lassign [[$driver getInst] getLocation] drive_x drive_y
  set far {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {$iterm ne $driver && abs($x - $drive_x) + abs($y - $drive_y) > $reach} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    error "eco route: $name is over the slew limit with every load within 15 um"
  }

  # Place the buffer on the fillers nearest the driver
  set width [$buffer_master getWidth]
  set room [filler_room $drive_x $drive_y $width]
  if {[llength $room] == 0} {
    error "eco route: no fillers near the driver of $name"
  }
  lassign $room row run place
  foreach filler $run {
    set box [$filler getBBox]
    if {[$box xMax] > $place && [$box xMin] < $place + $width} {
      odb::dbInst_destroy $filler
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master eco_slew_buf_$buffered]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $place [[$row getBBox] yMin]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block eco_slew_net_$buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts [format "eco route: %s buffered by %s at %.3f %.3f um, %d loads moved to %s" $name \
    [$buffer getName] [expr {double($place) / $dbu}] [expr {double([[$row getBBox] yMin]) / $dbu}] \
    [llength $far] [$output getName]]
  incr buffered
}

# Fill the gaps that the buffers left and route both nets again
set fill_cells {}
foreach vt $platform_vts {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix eco_slew_fill_ $fill_cells
global_connect
check_placement -verbose
write_db $build_dir/6_1_eco_slew.odb
set log $build_dir/logs/eco_route_slew.log
puts "eco route: $buffered buffers added, nets routed again in a second pass (see [file tail $log])"
if {[catch {exec env -u ECO_ROUTED_DB ECO_START_DB=$build_dir/6_1_eco_slew.odb openroad -exit -no_init -threads $::env(THREADS) \
    $project_dir/eco/route.tcl > $log 2>@1} message]} {
  error "eco route: the buffering pass failed (see $log): $message"
}
set in [open $log]
foreach line [split [read $in] \n] {
  if {[regexp {^(eco route: |eco (slow|fast):)} $line]} {
    puts $line
  }
}
close $in
