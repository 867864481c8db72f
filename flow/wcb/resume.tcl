# Top detailed route resumed after repair

source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] setup.tcl]

# The repair stage's reroute of T3 (record 34) stalled at 433 violations
# from its pass 6 to 20, after a DRT-1231 retry, in the south margin where
# new repair buffers' nets meet the join nets. A new session on the
# repaired database reroutes only the windows that hold a violation, as
# the slice's resume stage does, and then mends the faults that stay as
# mend::resume describes.
set resume_iterations 16

load_stage 5_2_repair
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
source $project_dir/flow/lib/guides.tcl
source $project_dir/flow/lib/maze.tcl
source $project_dir/flow/lib/detours.tcl
source $project_dir/flow/lib/mend.tcl
mend::resume $block $build_dir/logs/5_2_repair_drc.rpt $build_dir/logs/5_3_resume_drc.rpt $resume_iterations $build_dir/5_3_resume
check_antennas -report_file $build_dir/logs/5_3_resume_antennas.rpt
save_stage 5_3_resume
