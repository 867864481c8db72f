# Slice power grid

source [file join [file dirname [info script]] .. lib platform.tcl]
source [file join [file dirname [info script]] setup.tcl]

load_stage 2_1_floorplan

# Connect every supply pin, taps and macros too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_strap_width -spacing $pdn_strap_spacing \
  -pitch $pdn_strap_pitch -offset $pdn_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}

# Stack one cut per via from the rails to the straps. With the three cuts
# that fit under a strap, each stack's M3 pad spans about three M3 tracks
# beside the strap, and 20 of the 32 violations left in the match logic on
# record 28's route were M3 spacing faults against those pads.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 1

# Join the macros' M4 rails to the straps that cross them
define_pdn_grid -name macro_rails -voltage_domains CORE -macro -cells $macro_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macro_rails -layers {M4 M5}

pdngen

# Strap every macro on M5 in a second pass
#
# A macro grid with straps of its own cuts the core straps over the macros,
# which then reach the rest of the slice only through the parent. Built
# after the core grid, the macro straps keep clear of the core straps, and
# the core straps stay whole and joined to the macros' rails.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $pdn_macro_strap_width -spacing $pdn_macro_strap_spacing \
  -pitch $pdn_macro_strap_pitch -offset $pdn_macro_strap_offset -snap_to_grid
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Add the macro straps to the supply pins
#
# pdngen makes pins of the core grid's straps only. The parent's M6 straps
# land on every pin, so the macros' current then enters at their own straps.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macro_boxes [$inst getBBox]
  }
}
set macro_pins 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} {
        continue
      }
      foreach macro $macro_boxes {
        if {[$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax]
            && [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} {
          odb::dbBox_create $pin $m5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr macro_pins
          break
        }
      }
    }
  }
}
puts "pdn: $macro_pins M5 straps over the macros added to the supply pins"

# Check that every shape reaches a supply pin
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_2_pdn
