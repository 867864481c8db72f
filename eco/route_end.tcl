# End of the ECO's detailed route: faults counted, the database, its DEF,
# netlist and picture written, and the result timed on its own extraction.
# eco/route.tcl sources it, in its own session or in the one that reads the
# database of its mend rounds.

set in [open $build_dir/logs/eco_drc.rpt]
set report [read $in]
close $in
set faulty [lsort -unique [regexp -all -inline {net:\S+} $report]]
puts "eco route: [regexp -all -line {^violation type} $report] violations left,\
  on [string map {net: {}} [join $faulty {, }]]"
set unrouted [llength [unrouted_nets $block]]
if {$unrouted > 0} {
  error "eco route: $unrouted nets left without wires"
}
check_antennas -report_file $build_dir/logs/eco_antennas.rpt
global_connect

# Write the database, its DEF, netlist and picture before extraction
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_layout_image 6_final

# Time the ECO slice on its own extraction
extract_and_annotate 6_final
report_corners "eco"
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $build_dir/logs/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $build_dir/logs/6_final_hold.rpt
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      report_checks -through [get_pins [$inst getName]/[[$iterm getMTerm] getName]] -path_delay max \
        -scenes slow -format end
    }
  }
}
report_design_area
