# ECO room filled by the placer

# Move logic cells onto the room, row by row from its south-west corner,
# until it is full
set block [ord::get_db_block]
lassign [eco_room $block] left bottom right top
set x $left
set y $bottom
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isFixed] || [$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  $inst setLocation $x $y
  incr moved
  set x [expr {$x + [$master getWidth]}]
  if {$x + [$master getWidth] > $right} {
    set x $left
    set y [expr {$y + [$master getHeight]}]
  }
  if {$y >= $top} {
    break
  }
}
puts "case: $moved cells moved onto the ECO room"
