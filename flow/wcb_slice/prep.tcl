# Slice route preparation: the global route's guides that cross a macro
# moved around it
#
# When the band around a macro is full, the global router takes a net's
# guide across the macro (flow/lib/guides.tcl says why), and the detailed
# router cannot find the way round within its windows: on E3's global route
# of record 29 the crossing census named 8 nets, and the 3 whose runs
# crossed the valid macro deep on M4 ended as 8 of the route's 10
# violations. Here each such run is moved to the row or column outside the
# macros where the global route's own capacity and usage leave the most
# room. Runs that only reach over a macro's pin edge corner are listed and
# left, as the detailed router found its way there.
#
# The stage repairs nothing. Slew, load, hold and the shift mode's input
# hold repaired here once more on the global route's wires (record 31, runs
# C and E) mended every slew pin at the estimate, but the 187 new cells
# and the incremental global route after them left the detailed route at
# 187 violations at pass 17 against E3's 47 (E, only the new cells
# legalized), or 2,908 at pass 7 against 542 (C, every cell legalized); a full
# global route in their place left 30 pins over the slew limit again. Those
# repairs are made on the routed slice by the repair stage instead, on
# extracted wires.
#
# The macros' edge strips on M4 are blocked here as well
# (flow/lib/edge_strips.tcl says why); the strips are narrower than a gcell,
# so the global route is the same with or without them. M5 runs that end
# beside a macro's pin edge are moved one column out
# (guides::shift_pin_edge_runs says why): the repair stage did so for
# net812 on R1's route (record 32, R1b), the only net left with violations
# there; on E3's global route 66 nets have such runs.

source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] setup.tcl]
source $project_dir/flow/lib/guides.tcl
source $project_dir/flow/lib/edge_strips.tcl

load_stage 5_1_grt
set block [ord::get_db_block]
puts "prep: M5 runs of [guides::shift_pin_edge_runs $block] nets moved off the macros' pin edges"
lassign [guides::detour_macro_crossings $block] moved runs_left
puts "prep: guides of $moved nets moved around macros, $runs_left crossing runs left"
set strips [edge_strips::block_macro_strips $block M4]
foreach s $strips {
  lassign $s inst x0 y0 x1 y1
  puts [format "prep: M4 blockage in %s's edge strip, x %.3f to %.3f um" $inst \
    [expr {double($x0) / [$block getDbUnitsPerMicron]}] [expr {double($x1) / [$block getDbUnitsPerMicron]}]]
}
puts "prep: [llength $strips] edge strip blockages on M4"

save_stage 5_1_prep
