# Top views for the hand-off

source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] setup.tcl]

set views_dir [file normalize $::env(VIEW_DIR)]
set log_dir [file normalize $::env(VIEW_LOG_DIR)]
file mkdir $views_dir $log_dir

# Write the abstract, then each corner's model in a session of its own,
# since with several corners loaded every model takes the slow
# clock-to-output
if {![info exists ::env(CORNER)]} {
  load_stage 6_final
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "views: wrote $views_dir/$design.lef"
  foreach {corner tag} $platform_corners {
    set ::env(CORNER) $corner
    if {[catch {exec openroad -exit -no_init -threads $::env(THREADS) [info script] \
        > $log_dir/views_$corner.log 2>@1} message]} {
      puts "views: the $corner session failed, see $log_dir/views_$corner.log"
      exit 1
    }
    if {![file exists $views_dir/${design}_$corner.lib]} {
      puts "views: the $corner session wrote no model"
      exit 1
    }
    set log [open $log_dir/views_$corner.log]
    foreach line [split [read $log] \n] {
      if {[string match "views *" $line]} {
        puts $line
      }
    }
    close $log
    puts "views: wrote $views_dir/${design}_$corner.lib"
  }
  exit 0
}

# Leave out set_driving_cell, which write_timing_model would fold into every
# arc (about 25 ps on the clock port)
set sdc_in [open $sdc_func]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_model $log_dir/$design.model.sdc
set sdc_out [open $sdc_model w]
foreach line [split $sdc_text \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_out

# Time the routed top with the slices' models of this corner
set corner $::env(CORNER)
load_stage 6_final
read_platform_libs $corner [list $corner $slice_views/${slice_master}_$corner.lib]
set ::clock_tree_built 1
read_constraints $sdc_model
set_platform_rc
read_spef $build_dir/6_final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Report the mean clock arrival at the top's registers, which the port
# budgets count from
foreach clock {core_clk apb_pclk} {
  puts [format "views %s: mean arrival of %s at the top's registers %.1f ps" $corner $clock \
    [mean_clock_arrival $clock]]
}

# Write the model
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
