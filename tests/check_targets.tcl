# Targets that sign-off does not measure

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "wcb_slice"}]
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) build/$level
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set script_dir [file dirname [info script]]
source [file join $script_dir .. flow lib platform.tcl]
source [file join $script_dir .. flow $level setup.tcl]
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_views $::env(SLICE_VIEWS)
}

# Targets of the requirements, per level. "About 7:1" is taken as 6.5 to 7.5.
set targets [dict create \
  wcb_slice [dict create slvt_max 32.0 utilization 52.0] \
  wcb       [dict create slvt_max 32.0 aspect 7.0 aspect_tolerance 0.5]]
set target [dict get $targets $level]

set failures 0
set notes 0
proc result {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}
proc note {what} {
  global notes
  puts "NOTE $what"
  incr notes
}
proc give_up {what} {
  puts "FAIL $what"
  puts "check_targets: could not run"
  exit 1
}

# Load the database; a test case may then spoil it
set database $build_dir/$stage.odb
if {![file readable $database]} {
  give_up "$database is missing"
}
puts "check_targets: level $level, $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CASE)]} {
  puts "case: $::env(CASE)"
  source $::env(CASE)
}

# Utilization: the slice's 52% is judged on the finished slice, fillers
# left out; earlier stages report it
if {[info exists slice_master]} {
  note [format "%s: utilization outside the slices %.1f%% (no target at the top)" $stage \
    [own_cell_utilization_pct $slice_master]]
} elseif {$stage eq "6_final"} {
  set util [utilization_pct]
  set goal [dict get $target utilization]
  result [expr {abs($util - $goal) <= 1.0}] [format "%s: utilization %.1f%% (target %.0f%% +- 1)" $stage $util $goal]
} else {
  note [format "%s: utilization %.1f%% (the 52%% target is judged on 6_final)" $stage [utilization_pct]]
}

# SLVT share of the level's own standard cells, physical-only cells and
# blocks left out
set counted 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]] ||
      [string match {DECAP*} [$master getName]]} {
    continue
  }
  incr counted
  if {[string match {*_SL} [$master getName]]} {
    incr slvt
  }
}
if {$counted == 0} {
  give_up "no standard cells in $database"
}
set share [expr {100.0 * $slvt / $counted}]
result [expr {$share <= [dict get $target slvt_max]}] \
  [format "SLVT %d of %d cells, %.1f%% (at most %.0f%%)" $slvt $counted $share [dict get $target slvt_max]]

# Strip aspect
if {[dict exists $target aspect]} {
  set die [$block getDieArea]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  set goal [dict get $target aspect]
  set tolerance [dict get $target aspect_tolerance]
  result [expr {abs($ratio - $goal) <= $tolerance}] \
    [format "die %.1f x %.1f um, %.2f to 1 (about %.0f to 1, %.1f either way)" [expr {double([$die dx]) / $dbu}] \
      [expr {double([$die dy]) / $dbu}] $ratio $goal $tolerance]
}

# Clock tree: skew and insertion delay at both corners
if {![regexp {^(\d+)_} $stage -> number] || $number < 4} {
  result 0 "clock skew and insertion delay: $stage has no clock tree (4_cts or later needed)"
} else {
  suppress_message STA 1111
  suppress_message STA 1140
  set extra {}
  if {[info exists slice_master]} {
    foreach corner {slow fast} {
      set view $slice_views/${slice_master}_$corner.lib
      if {![file readable $view]} {
        give_up "slice view $view is missing"
      }
      lappend extra $corner $view
    }
  }
  read_platform_libs {slow fast} $extra
  set ::clock_tree_built 1
  read_constraints $sdc_func
  set_platform_rc
  if {[info exists ::env(SPEF)]} {
    if {![file readable $::env(SPEF)]} {
      give_up "$::env(SPEF) is missing"
    }
    foreach scene {slow fast} {
      read_spef -corner $scene $::env(SPEF)
    }
    set parasitics "extracted parasitics from $::env(SPEF)"
  } else {
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
  }
  puts "check_targets: clock tree timed with $parasitics"
  foreach scene {slow fast} {
    sta::redirect_string_begin
    report_clock_skew -setup -scenes $scene -digits 1
    report_clock_skew -hold -scenes $scene -digits 1
    report_clock_latency -scenes $scene -digits 1
    set said [sta::redirect_string_end]
    set earliest ""
    set spread ""
    set rising [string first "rise -> rise" $said]
    if {$rising >= 0} {
      foreach line [split [string range $said $rising end] \n] {
        if {$earliest eq ""} {
          regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line -> earliest latest
        } elseif {[regexp {^\s*([-\d.]+) skew$} $line -> spread]} {
          break
        }
      }
    }
    if {![regexp {([-\d.]+) setup skew} $said -> setup_skew] || ![regexp {([-\d.]+) hold skew} $said -> hold_skew] ||
        $spread eq ""} {
      puts $said
      result 0 "clock report at $scene not understood"
      continue
    }
    note [format "%s: insertion delay %s to %s ps (spread %s ps), setup skew %s ps and hold skew %s ps with uncertainty; the specification gives no limit" \
      $scene $earliest $latest $spread $setup_skew $hold_skew]
  }
}

if {$failures > 0} {
  puts "check_targets: $failures failed, $notes figures without a limit"
  exit 1
}
puts "check_targets: all passed, $notes figures without a limit"
