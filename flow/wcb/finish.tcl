# Top fill and final database

source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] setup.tcl]

# Quiet two kit warnings: the FF RVT SIMPLE view has XOR, XNOR and HA arcs
# that the SS view lacks (STA-1111), and the register file's one view is
# read for both corners (STA-1140).
suppress_message STA 1111
suppress_message STA 1140

load_stage 5_3_resume

# Fill every gap in the rows with fillers of each threshold, which the
# filler placer matches to the cells beside the gap. Decap cells are left
# out, since added after routing they can break spacing to the wires.
set fill_cells {}
foreach vt $platform_vts {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Count the centre's cells that ended outside it
#
# Placement pulls every cell with no net to a far slice or to the west
# end's ports into the centre once, before legalization. Clock and repair
# buffers come later, so the final database shows whether that held.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set centre_west [[[$block findInst [lindex $slices_west end]] getBBox] xMax]
set centre_east [[[$block findInst [lindex $slices_east 0]] getBBox] xMin]
set far_slices {}
foreach name [concat [lrange $slices_west 0 end-1] [lrange $slices_east 1 end]] {
  lappend far_slices [$block findInst $name]
}
set centre_cells 0
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match FILLER* [$master getName]]
      || [string match TAP* [$master getName]]} {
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
  }
  if {$outside} {
    continue
  }
  incr centre_cells
  set box [$inst getBBox]
  if {[$box xMin] < $centre_west || [$box xMax] > $centre_east} {
    lappend strays [$inst getName]
  }
}
set repeaters [llength [lsearch -all -glob $strays wire*]]
set clock_cells [llength [lsearch -all -regexp $strays {^slice_clock|_clock_leaf$}]]
puts [format "finish: %d of %d centre cells outside the centre: %d long-wire repeaters, %d of the slices' clock tree, %d others" \
  [llength $strays] $centre_cells $repeaters $clock_cells [expr {[llength $strays] - $repeaters - $clock_cells}]]
set out [open $build_dir/logs/6_final_centre_strays.txt w]
puts $out [join $strays \n]
close $out

# Write the database, its DEF and netlist before extraction, which drops
# the router's patches
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_layout_image 6_final [list $slice_lef]

# Extract, then report the tree and the slack at both corners
read_platform_libs {slow fast} [list slow $slice_views/${slice_master}_slow.lib fast $slice_views/${slice_master}_fast.lib]
set ::clock_tree_built 1
read_constraints $sdc_func
set_platform_rc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach scene {slow fast} {
  read_spef -corner $scene $build_dir/6_final.spef
}
foreach scene {slow fast} {
  set corner [sta::find_scene $scene]
  report_clock_skew -setup -scenes $scene -digits 1
  report_clock_latency -scenes $scene -digits 1
  puts [format "final %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f (ps)" $scene \
    [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
    [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
}
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $build_dir/logs/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $build_dir/logs/6_final_hold.rpt
report_design_area
