source $::env(FLOW_SCRIPTS)/open.tcl

# taps
# rows are cut around the macros with their halo; endcaps are taps too, so short rows in the pin
# channels get one at each end
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# every row keeps a tap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set rows 0
set short 0
set bare {}
foreach row [$block getRows] {
  incr rows
  set box [$row getBBox]
  if {[$box dx] < 14.0 * $dbu} {
    incr short
  }
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    lappend bare [$row getName]
  }
}
if {[llength $bare]} {
  error "taps: [llength $bare] rows have no tap, such as [lrange $bare 0 4]"
}
puts "taps: [dict size $taps] tapped row heights, every one of $rows rows has a tap, $short rows under 14 um"

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
