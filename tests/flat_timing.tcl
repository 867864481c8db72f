# Flat timing of the top and its slices

set script_dir [file dirname [info script]]
set project_dir [file normalize [file join $script_dir ..]]
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}

set failures 0
proc result {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}
proc give_up {what} {
  puts "FAIL $what"
  puts "flat_timing: could not run"
  exit 1
}

# Inputs
foreach name {CORNER TOP_NETLIST SLICE_NETLIST BUILD_DIR} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  give_up "corner '$corner' is not slow or fast"
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$project_dir/constraints/wcb.func.sdc"}]
set files [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $sdc]
set with_spef [expr {[info exists ::env(TOP_SPEF)] || [info exists ::env(SLICE_SPEF)]}]
if {$with_spef} {
  foreach name {TOP_SPEF SLICE_SPEF} {
    if {![info exists ::env($name)]} {
      give_up "$name is not set, and the other SPEF is"
    }
    lappend files $::env($name)
  }
}
foreach file $files {
  if {![file readable $file]} {
    give_up "$file is missing"
  }
}
puts "flat_timing: corner $corner, top $::env(TOP_NETLIST), slice $::env(SLICE_NETLIST)"

# The kit's suppressions are written for OpenROAD
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source [file join $project_dir flow lib platform.tcl]
suppress_msg 1111 1140

# Libraries, netlists and link
read_platform_libs $corner
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
sta::redirect_string_begin
set failed [catch {link_design wcb} message]
set said [sta::redirect_string_end]
puts -nonewline $said
if {$failed} {
  give_up "link_design wcb: $message"
}

# Physical-only cells have no timing view and stay black boxes
set missing 0
foreach line [split $said \n] {
  if {[regexp {not found} $line] && ![regexp {module (TAPCELL|FILLER|DECAP)\S* not found} $line]} {
    incr missing
  }
}
result [expr {$missing == 0}] "top and slice linked ($missing cells or modules not found)"
set found {}
foreach slice $slices {
  set inst [get_cells -quiet $slice]
  if {[llength $inst] == 1 && [get_property $inst ref_name] eq "wcb_slice"} {
    lappend found $slice
  }
}
result [expr {[llength $found] == [llength $slices]}] "[llength $found] of [llength $slices] slices are wcb_slice"

# Count the registers at each level, so that a slice left as a black box shows
set registers [dict create]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  set owner [expr {[regexp {^(u_slice\d)/} $name -> slice] ? $slice : "top"}]
  dict incr registers $owner
}
set counts {}
foreach slice $slices {
  lappend counts [expr {[dict exists $registers $slice] ? [dict get $registers $slice] : 0}]
}
set counts [lsort -integer $counts]
result [expr {[lindex $counts 0] > 0}] \
  "registers: [dict get $registers top] at the top, [lindex $counts 0] to [lindex $counts end] in each slice"

# Parasitics: the top's, then one copy of the slice's per instance
if {$with_spef} {
  sta::redirect_string_begin
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
  set said [sta::redirect_string_end]
  set unread [regexp -all -line {not found} $said]
  result [expr {$unread == 0}] "SPEF read for the top and [llength $slices] slices ($unread names not found)"
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set said [sta::redirect_string_end]

  # Count drivers without parasitics, or with some loads missing, by
  # level. A driver with no load is left out and counted apart.
  proc load_count {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      return -1
    }
    set net [$pin net]
    if {$net eq "NULL" && [string first / $name] < 0} {
      set net [sta::find_net $name]
    }
    if {$net eq "NULL"} {
      return 0
    }
    set loads 0
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
      if {[[$iterator next] is_load]} {
        incr loads
      }
    }
    $iterator finish
    return $loads
  }
  set section ""
  set drivers [dict create]
  foreach line [split $said \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
      dict set drivers $section [dict create at_top 0 in_slices 0 no_load 0]
      continue
    }
    if {$section eq "" || ![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    if {[load_count $name] == 0} {
      set part no_load
    } elseif {[regexp {^u_slice\d/} $name]} {
      set part in_slices
    } else {
      set part at_top
    }
    dict set drivers $section $part [expr {[dict get $drivers $section $part] + 1}]
  }
  foreach section {unannotated {partially unannotated}} {
    if {![dict exists $drivers $section]} {
      puts $said
      give_up "report_parasitic_annotation has no count of $section drivers"
    }
    dict with drivers $section {
      result [expr {$at_top + $in_slices == 0}] \
        "$section drivers: $at_top at the top, $in_slices in slices (and $no_load driving no load)"
    }
  }
  set ::clock_tree_built 1
} else {
  result 0 "no SPEF given: no wire parasitics, so this run shows only that the files parse and link"
  set ::clock_tree_built 0
}

# Constraints as in sign-off
set ::SIGNOFF_MODE 1
if {[catch {read_constraints $sdc} message]} {
  give_up $message
}

# Setup and hold
set unit "[sta::unit_scale_abbreviation time]s"
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
result [expr {$setup_wns >= 0}] [format "%s setup WNS %.1f TNS %.1f %s" $corner $setup_wns $setup_tns $unit]
result [expr {$hold_wns >= 0}] [format "%s hold WNS %.1f TNS %.1f %s" $corner $hold_wns $hold_tns $unit]
set report $::env(BUILD_DIR)/flat_timing_$corner.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
puts "flat_timing: worst paths in $report"

if {$failures > 0} {
  puts "flat_timing: $failures failed"
  exit 1
}
puts "flat_timing: all passed"
