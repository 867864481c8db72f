# Slice views for the top

source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] setup.tcl]

set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "3_2_place"}]
set views_dir $build_dir/views
file mkdir $views_dir

# With several corners loaded the fast model takes the slow clock-to-output,
# so each corner's model is written by a session of its own.
if {![info exists ::env(CORNER)]} {
  load_stage $stage
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "views: wrote $views_dir/$design.lef from $stage"
  foreach {corner tag} $platform_corners {
    set ::env(CORNER) $corner
    exec openroad -exit -no_init -threads $::env(THREADS) [info script] \
      > $build_dir/logs/views_$corner.log 2>@1
    puts "views: wrote $views_dir/${design}_$corner.lib"
  }
  exit 0
}

# Leave out set_driving_cell, which write_timing_model would fold into every
# arc (about 25 ps) and so hide hold at the top.
set sdc_in [open $sdc_func]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_model $views_dir/$design.model.sdc
set sdc_out [open $sdc_model w]
foreach line [split $sdc_text \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_out

# Write this corner's model, with the built tree and the final extraction
# where the stage has them
set corner $::env(CORNER)
load_stage $stage
read_platform_libs $corner
if {$stage ne "3_2_place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_model
set_platform_rc
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
