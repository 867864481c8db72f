# Slice detailed route resumed after repair

source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] setup.tcl]

# The repair stage's reroute runs the route's 20 passes, and on run S2 of
# record 34 it ended with 2 violations left, as the route's own first round
# ends with some. A new detailed route on the repaired database keeps its wires and
# reroutes only the windows that hold a violation, as the route stage's
# resume round does (22 to 3 on run S, 5 to 1 on S2), so one such round
# runs here, to pass 16, when the repair left any, and up to three more
# mend the faults that stay as mend::resume describes.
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
