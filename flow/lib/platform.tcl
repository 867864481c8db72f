# ASAP7 platform

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir [file normalize $::env(BUILD_DIR)]
file mkdir $build_dir/logs

# Corner name, Liberty corner tag and the libraries' dates
set platform_corners {slow SS typical TT fast FF}
set platform_vts {R L SL}

proc read_platform_lefs {} {
  global platform_dir platform_vts
  read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $platform_vts {
    read_lef -library $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef -library $platform_dir/lef/fakeregfile_64x64.lef
}

# The kit ships most Liberty gzipped, and OpenSTA reads only plain files,
# so each library is unpacked into the build folder once per level.
proc platform_liberty_files {corner} {
  global platform_dir platform_vts platform_corners build_dir
  set tag [dict get $platform_corners $corner]
  set nldm $platform_dir/lib/NLDM
  set unpacked $build_dir/lib
  file mkdir $unpacked
  set files {}
  foreach vt $platform_vts {
    foreach group {AO_%sVT_%s_nldm_211120 INVBUF_%sVT_%s_nldm_220122 OA_%sVT_%s_nldm_211120
                   SIMPLE_%sVT_%s_nldm_211120} {
      set name asap7sc7p5t_[format $group $vt $tag].lib
      if {![file exists $unpacked/$name]} {
        exec gunzip -c $nldm/$name.gz > $unpacked/$name.tmp
        file rename -force $unpacked/$name.tmp $unpacked/$name
      }
      lappend files $unpacked/$name
    }
    lappend files $nldm/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }

  # The register file has only a typical view, used at every corner.
  lappend files $nldm/fakeregfile_64x64.lib
  return $files
}

# Extra views (a hardened block's timing model) go in as {corner file} pairs.
proc read_platform_libs {corners {extra {}}} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files [platform_liberty_files $corner]
    foreach {view_corner file} $extra {
      if {$view_corner eq $corner} {
        lappend files $file
      }
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

# Keep the kit's weak and scan-less cells out of repair
proc set_platform_dont_use {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_ASAP7* */ICG* */SDF*}]
}

# Repair slew, load and fanout with buffers up to BUFx6f. Given the whole
# range on the slice's first global route, repair_design made 540 of its
# 852 repeaters BUFx10 or larger (151 of 191 um2), and their loads then
# mostly saw 30 to 90 ps of slew against the limit of 320. Barred from
# them, it met the same slew and load limits with 847 buffers in 115 um2,
# and the setup repair after it ended as before (record 33). Timing repair
# can still size any of them up.
proc repair_design_small_buffers {args} {
  set large [get_lib_cells {*/BUFx8_ASAP7* */BUFx10_ASAP7* */BUFx12_ASAP7* */BUFx12f_ASAP7* */BUFx16f_ASAP7*
    */BUFx24_ASAP7*}]
  set_dont_use $large
  repair_design {*}$args
  unset_dont_use $large
}

# Take the kit's layer and via resistances, then route the clock
# estimate on M5 (19 ohm/um) in place of the kit's mean 51 ohm/um.
proc set_platform_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "saved $build_dir/$name.odb"
}

proc load_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
}

proc make_platform_tracks {} {
  global platform_dir
  source $platform_dir/openRoad/make_tracks.tcl
}

# Report setup slack at the slow corner
proc report_stage_timing {label} {
  global build_dir
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set wns_ps [format %.1f $wns]
  set tns_ps [format %.1f $tns]
  puts "$label: WNS $wns_ps TNS $tns_ps ([sta::unit_scale_abbreviation time]s)"
  return [list $wns_ps $tns_ps]
}

proc utilization_pct {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $used / $core_area}]
}

# Draw the stage's layout into a PNG beside its database
proc write_layout_image {name {extra_lefs {}}} {
  global build_dir platform_dir project_dir platform_vts
  set def_file $build_dir/logs/$name.def
  write_def $def_file
  set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef $platform_dir/lef/fakeregfile_64x64.lef]
  foreach vt $platform_vts {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend lefs {*}$extra_lefs
  puts [exec $::env(PYTHON_EXE) $project_dir/flow/lib/layout_image.py $def_file $build_dir/$name.png \
    {*}$lefs 2>@1]
  file delete $def_file
}

# Utilization of the rows that a level's own cells can use: hardened
# blocks are left out of both the cells and the core
proc own_cell_utilization_pct {block_master} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getName] eq $block_master} {
      set free [expr {$free - $area}]
    } else {
      set used [expr {$used + $area}]
    }
  }
  return [expr {100.0 * $used / $free}]
}

# Read an SDC, and stop on a constraint that names nothing
proc read_constraints {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set said [sta::redirect_string_end]
  puts -nonewline $said
  if {$failed} {
    error "constraints: $file: $message"
  }
  set empty [regexp -all -line {(not found|matches? no|no objects?)} $said]
  if {$empty > 0} {
    error "constraints: $file names $empty objects that do not exist"
  }
}

# Repair slew, load and fanout with the level's case analysis lifted.
# Under a constant, as on a test control in functional mode, the timer
# computes no slew, so repair_design leaves the net as it is; sign-off
# measures it all the same. case_ports holds port and value pairs, which
# are put back afterwards.
proc repair_design_uncased {case_ports args} {
  foreach {port value} $case_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design {*}$args
  foreach {port value} $case_ports {
    set_case_analysis $value [get_ports $port]
  }
}

# Stop on an unconstrained endpoint, an unclocked register or a loop
proc check_constraints {} {
  sta::redirect_string_begin
  set failed [catch {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks} message]
  set said [string trim [sta::redirect_string_end]]
  if {$failed} {
    error "constraints: check_setup failed: $message"
  }
  if {$said ne ""} {
    puts $said
    error "constraints: check_setup reports the lines above"
  }
  puts "constraints: check_setup is clean"
}

# Threshold swaps on a routed level's extracted wires. A swap keeps the
# cell's footprint and pins, so the route stays as it is and the extracted
# parasitics stand. Setup first, endpoint by endpoint from the worst: the
# cells on its worst path go one threshold faster (RVT to LVT to SLVT) one
# at a time until it passes, for up to three rounds; then the drivers of
# pins over the slew limit, likewise. A swap that leaves any pin of its
# cell under the hold floor (ps, at any corner) is taken back: every cell
# on every failing path at once (run B2 of record 31, 381 cells) took setup
# from -62.3 to +28.0 ps but FF hold from +0.5 to -2.9 ps.
#
# The swaps use replace_cell only, in a session where neither the resizer's
# repair nor an incremental global route has run: with an incremental
# global route open, each swap took its cell's nets' wires off, and run B's
# repair (record 31) so left 50 nets unrouted; the resizer's own swap,
# with no global route loaded, stopped with signal 11 in the global
# router's callback.
proc faster_threshold {cell} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [get_property $cell ref_name] -> base vt]} {
    return ""
  }
  set faster [expr {$vt eq "R" ? "L" : "SL"}]
  set lib_cell [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$faster] 0]
  if {$lib_cell eq ""} {
    return ""
  }
  set before [lindex [get_lib_cells -of_objects $cell] 0]
  replace_cell $cell $lib_cell
  return $before
}

proc cell_hold_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swap a cell one threshold faster unless hold falls under the floor;
# returns 1 for a swap kept
proc guarded_swap {cell hold_floor} {
  set before [faster_threshold $cell]
  if {$before eq ""} {
    return 0
  }
  if {[cell_hold_slack $cell] < $hold_floor} {
    replace_cell $cell $before
    return 0
  }
  return 1
}

proc swap_thresholds_on_extracted {{hold_floor 0.0}} {
  set setup_swaps 0
  set taken_back 0
  for {set round 1} {$round <= 3} {incr round} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 500 \
        -endpoint_path_count 1 -sort_by_slack] {
      set cells {}
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] eq "output" && ![sta::Pin_is_top_level_port $pin]} {
          lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
      }
      lappend ends [list [get_full_name [$path_end pin]] $cells]
    }
    set round_swaps 0
    foreach end $ends {
      lassign $end end_name cells
      set end_pin [get_pins $end_name]
      foreach name $cells {
        if {[get_property $end_pin slack_max] >= 0} {
          break
        }
        set cell [get_cells $name]
        # registers, clock gates and macros keep their thresholds
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG|fakeregfile|wcb_slice)} [get_property $cell ref_name]]} {
          continue
        }
        if {[guarded_swap $cell $hold_floor]} {
          incr round_swaps
        } elseif {[regexp {_ASAP7_75t_(R|L)$} [get_property $cell ref_name]]} {
          incr taken_back
        }
      }
    }
    incr setup_swaps $round_swaps
    if {$round_swaps == 0} {
      break
    }
  }
  set slew_swaps 0
  for {set round 1} {$round <= 2} {incr round} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    set drivers {}
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
        foreach net [get_nets -quiet -of_objects [get_pins $name]] {
          foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
          }
        }
      }
    }
    set round_swaps 0
    foreach name [dict keys $drivers] {
      incr round_swaps [guarded_swap [get_cells $name] $hold_floor]
    }
    incr slew_swaps $round_swaps
    if {$round_swaps == 0} {
      break
    }
  }
  puts "threshold swaps on extracted wires: $setup_swaps cells on failing setup paths, $slew_swaps drivers of slew violations, $taken_back taken back for hold"
  set hold_swaps [hold_swaps_on_extracted]
  return [expr {$setup_swaps + $slew_swaps + $hold_swaps}]
}

# Hold by threshold swaps the other way: the cells on a path short of hold
# go one threshold slower (SLVT to LVT to RVT), endpoint by endpoint, each
# taken back if any pin of its cell falls under the setup floor (ps). The
# top's repair on R1's slice views (record 32) ended at -2.7 ps FF hold
# after its hold buffers' wires were routed.
proc slower_threshold {cell} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [get_property $cell ref_name] -> base vt]} {
    return ""
  }
  set slower [expr {$vt eq "SL" ? "L" : "R"}]
  set lib_cell [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$slower] 0]
  if {$lib_cell eq "" || [[ord::get_db] findMaster [get_name $lib_cell]] eq "NULL"} {
    return ""
  }
  set before [lindex [get_lib_cells -of_objects $cell] 0]
  replace_cell $cell $lib_cell
  return $before
}

proc cell_setup_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc hold_swaps_on_extracted {{setup_floor 0.0}} {
  set swaps 0
  set taken_back 0
  for {set round 1} {$round <= 3} {incr round} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 \
        -endpoint_path_count 1 -sort_by_slack] {
      set cells {}
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] eq "output" && ![sta::Pin_is_top_level_port $pin]} {
          lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
      }
      lappend ends [list [get_full_name [$path_end pin]] $cells]
    }
    set round_swaps 0
    foreach end $ends {
      lassign $end end_name cells
      set end_pin [get_pins $end_name]
      foreach name $cells {
        if {[get_property $end_pin slack_min] >= 0} {
          break
        }
        set cell [get_cells $name]
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG|fakeregfile|wcb_slice)} [get_property $cell ref_name]]} {
          continue
        }
        set before [slower_threshold $cell]
        if {$before eq ""} {
          continue
        }
        if {[cell_setup_slack $cell] < $setup_floor} {
          replace_cell $cell $before
          incr taken_back
        } else {
          incr round_swaps
        }
      }
    }
    incr swaps $round_swaps
    if {$round_swaps == 0} {
      break
    }
  }
  puts "threshold swaps on extracted wires: $swaps cells on paths short of hold one threshold slower, $taken_back taken back for setup"
  return $swaps
}

# Larger drives for the drivers of pins over the slew limit, on extracted
# wires. repair_design on the routed slice found these nets (run R1b of
# record 32: 3 nets, one a BUFx3 over 285 um of wire with 680 ps at its far
# load) and changed none of them, since it buffers only along global
# routes. Each driver takes the next larger cell of its family and
# threshold, by area, until its net's pins are all under the limit or the
# family ends. The new footprint takes the cell's nets off their wires, so
# this runs before the reroute of the repair stage.
proc slew_pins {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      dict set pins $name 1
    }
  }
  return [dict keys $pins]
}

proc size_slew_drivers_on_extracted {} {
  set drivers {}
  foreach name [slew_pins] {
    foreach net [get_nets -quiet -of_objects [get_pins $name]] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
      }
    }
  }
  set sized 0
  dict for {name net_name} $drivers {
    set cell [get_cells $name]
    set ref [get_property $cell ref_name]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|fakeregfile)} $ref]
        || ![regexp {^(.+)x(p?[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $ref -> family drive vt]} {
      continue
    }
    set area [get_property [lindex [get_lib_cells -of_objects $cell] 0] area]
    set larger {}
    foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
      set a [get_property $lib_cell area]
      # only cells with a layout in the database
      if {[[ord::get_db] findMaster [get_name $lib_cell]] eq "NULL" || [get_property $lib_cell dont_use]} {
        continue
      }
      if {$a > $area} {
        dict set larger [get_name $lib_cell] $a
      }
    }
    # each size once, though every corner's library holds it
    set larger [lmap {cell_name a} $larger {list $a $cell_name}]
    set net_pins [lmap pin [get_pins -of_objects [get_nets $net_name]] {get_full_name $pin}]
    foreach candidate [lsort -real -index 0 $larger] {
      replace_cell $cell [lindex [get_lib_cells */[lindex $candidate 1]] 0]
      set left 0
      foreach pin [slew_pins] {
        if {$pin in $net_pins} {
          incr left
        }
      }
      if {$left == 0} {
        break
      }
    }
    if {[get_property $cell ref_name] ne $ref} {
      puts "slew sizing: $name $ref to [get_property $cell ref_name]"
      incr sized
    }
  }
  return $sized
}
