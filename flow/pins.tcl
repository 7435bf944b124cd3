set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set halo $::env(MACRO_HALO)

proc ports {patterns} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {[[$term getNet] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# free stretches of the side edges
# the west edge is free between the south row and the bin index macros, the east edge above the kernel tables
set west_low $core_y0
set west_high $core_y1
set east_low $core_y0
set east_high $core_y1
set south_row {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set south [expr {$y0 + $y1 < $core_y0 + $core_y1}]
  if {$x0 - $core_x0 < 1.0} {
    if {$south} {
      set west_low [expr {max($west_low, $y1 + $halo)}]
    } else {
      set west_high [expr {min($west_high, $y0 - $halo)}]
    }
  }
  if {$core_x1 - $x1 < 1.0} {
    if {$south} {
      set east_low [expr {max($east_low, $y1 + $halo)}]
    } else {
      set east_high [expr {min($east_high, $y0 - $halo)}]
    }
  }
  if {$south} {
    lappend south_row [list $x0 $x1]
  }
}

# clk enters through the widest gap of the south row
set widest 0
set previous $core_x0
foreach span [lsort -real -index 0 $south_row] {
  lassign $span x0 x1
  if {$x0 - $previous > $widest} {
    set widest [expr {$x0 - $previous}]
    set clock_x [expr {($x0 + $previous) / 2}]
  }
  set previous [expr {max($previous, $x1)}]
}
if {$widest < 1.0} {
  error "pins: the south row leaves no gap for clk"
}

# shot input on the west edge, shot output on the east edge, the rest on the south edge
set_io_pin_constraint -pin_names [ports {shot_in_*}] -region left:[format %.3f $west_low]-[format %.3f $west_high]
set_io_pin_constraint -pin_names [ports {shot_out_*}] -region right:[format %.3f $east_low]-[format %.3f $east_high]
set_io_pin_constraint -pin_names [ports {reg_* clk_reg rst_n rst_reg_n scan_*}] -region bottom:*
place_pin -pin_name clk -layer M5 -location [list [format %.3f $clock_x] $die_y0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

puts "pins: west [format %.2f $west_low]-[format %.2f $west_high] um, east [format %.2f $east_low]-[format %.2f $east_high] um,\
  clk at x [format %.2f $clock_x] um in a gap of [format %.2f $widest] um"
