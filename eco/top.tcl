# ECO revision of the top

source [file join [file dirname [info script]] .. flow lib platform.tcl]

set base_dir [file normalize $::env(BASE_DIR)]
set slice_lef [file normalize $::env(SLICE_LEF)]

# Read the frozen top
read_db $base_dir/6_final.odb
set block [ord::get_db_block]
set master [[ord::get_db] findMaster wcb_slice]
if {$master eq "NULL"} {
  error "eco top: the base top has no wcb_slice"
}

# Read the ECO slice's abstract into a database of its own and hold it to
# the master that the top was routed with: outline and every pin's shapes
set views [odb::dbDatabase_create]
odb::read_lef $views [file join $platform_dir lef asap7_tech_1x_201209.lef]
set views_lib [odb::read_lef $views $slice_lef]
set eco_master [$views_lib findMaster wcb_slice]
if {$eco_master eq "NULL"} {
  error "eco top: $slice_lef has no wcb_slice"
}
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set differences 0
foreach what {getWidth getHeight} {
  if {[$master $what] != [$eco_master $what]} {
    puts "eco top: slice [string range $what 3 end] [$master $what] in the top, [$eco_master $what] in the ECO views"
    incr differences
  }
}
set top_shapes [pin_shapes $master]
set eco_shapes [pin_shapes $eco_master]
if {$top_shapes ne $eco_shapes} {
  puts "eco top: pin shapes differ ([llength $top_shapes] in the top, [llength $eco_shapes] in the ECO views)"
  incr differences
}
if {$differences > 0} {
  error "eco top: the ECO slice's abstract does not fit the frozen top"
}
puts "eco top: the ECO slice's outline and [llength $eco_shapes] pin shapes equal the top's master"

# Write the top unchanged: its cells and wires are the base's, and the
# slices take the ECO slice's GDS and views when streamed and signed off
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
