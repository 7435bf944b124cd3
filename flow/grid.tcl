# strap widths and pitches in um
# the block is fed only at its edges, so the M7 and M6 straps carry the whole current to the middle; the
# technology's width table allows them no wider than 0.544 um, so the drop is set by their pitch (power
# grid document)
# the M5 core straps run north to south beside the M7 straps and, between the macro rows, carry about a
# third of the current that flows north and south; they are 0.408 um wide, the widest step of the width
# table within the deck's limit of 0.48 um, and their via stacks to the rails are kept
# two cuts wide so that they block few M3 tracks. M5 pairs stand closer than half the narrowest pin
# channel, so every channel row meets both nets
set rail_width 0.018
set m7_width 0.544
set m7_pitch 1.92
set m7_offset 1.0
set m6_width 0.544
set m6_pitch 2.56
# M6 straps clear the row of global-routing cells that straddles the south macros' top edge (43.89 to
# 44.46 um), where the clock gap opens and M6 is the only east-west layer over the macros, and end just
# below the north macros' bottom edge (165.36 um), so that none overlaps it by a sliver too thin for a cut
set m6_offset 0.35
set m5_width 0.408
set m5_pitch 2.4
set m5_offset 0.6
# cut columns of the stacks from the rails to the M5 straps
set m5_stack_columns 2
set macro_m5_width 0.12
set macro_m5_pitch 2.4
set macro_m5_offset 0.6
# the M6 to M7 cuts of pdngen stand 34 nm apart where the deck asks for 45
set m6_m7_cut_pitch 0.078
# the block's supply pins are strap ends this long on the block's edges
set pin_length 1.0

source $::env(FLOW_SCRIPTS)/open.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# the rails reach M5 through via stacks and M5 reaches M6 and M7; a stack from the rails straight to M7
# would have to pass the M6 straps, which run along the rails and block every rail beneath them
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns $m5_stack_columns
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# macro grid
# M5 straps cross the macros' M4 supply bars and reach the M6 straps above
define_pdn_grid -name macros -macro -cells {fakeram.*} -orient {R0 MY} -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen -dont_add_pins

# block supply pins
# the chip has nothing above M7, so it feeds the block only where the straps end on its edges: M7 on the
# north and south edges and M6 on the east and west edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set length [expr {round($pin_length * $dbu)}]
set tech [ord::get_db_tech]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
  }
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  set pins 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set ends {}
      if {$layer eq "M7"} {
        if {[$box yMin] == [$die yMin]} {
          lappend ends [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $length}]]
        }
        if {[$box yMax] == [$die yMax]} {
          lappend ends [list [$box xMin] [expr {[$box yMax] - $length}] [$box xMax] [$box yMax]]
        }
      } elseif {$layer eq "M6"} {
        if {[$box xMin] == [$die xMin]} {
          lappend ends [list [$box xMin] [$box yMin] [expr {[$box xMin] + $length}] [$box yMax]]
        }
        if {[$box xMax] == [$die xMax]} {
          lappend ends [list [expr {[$box xMax] - $length}] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      foreach end $ends {
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin [$tech findLayer $layer] {*}$end
        $pin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  if {$pins == 0} {
    error "grid: $net_name has no strap that ends on the block's edges"
  }
  puts "grid: $net_name has $pins pins at strap ends"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
