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

# The rounds run in sessions of their own (mend::session), which read the
# libraries below; this one reads the last round's database.
source $project_dir/flow/lib/guides.tcl
source $project_dir/flow/lib/maze.tcl
source $project_dir/flow/lib/detours.tcl
source $project_dir/flow/lib/mend.tcl
lassign [mend::resume $build_dir/5_2_repair.odb $build_dir/logs/5_2_repair_drc.rpt \
  $build_dir/logs/5_3_resume_drc.rpt $resume_iterations $build_dir/5_3_resume] left last_db
puts "resume: $left violations left, database [file tail $last_db]"
read_db $last_db
check_antennas -report_file $build_dir/logs/5_3_resume_antennas.rpt
save_stage 5_3_resume
