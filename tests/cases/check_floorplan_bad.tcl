# Spoiled slice for the floorplan check

# Move a store pin to the north edge on M5
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name st_valid -layer M5 -location [list 20 [expr {[$die yMax] / 1000.0}]] \
  -pin_size {0.024 0.24} -force_to_die_boundary

# Turn the byte-valid macro back to R0, pins west
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *valid* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

# Cut chain 1 after its first flop
set net [[[ord::get_db_block] findBTerm {scan_in[1]}] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set next [[[$iterm getInst] findITerm QN] getNet]
    foreach load [$next getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} {
        $load disconnect
        break
      }
    }
    break
  }
}

# Let the slice route on M6
set max_routing_layer M6
