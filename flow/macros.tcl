set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# macro x positions step by the common pitch of the site, M3 and M5
set macro_step 0.432
set channel $::env(PIN_CHANNEL)
set halo $::env(MACRO_HALO)

# find the macros
# each is told by its master and the bank, column or lane index in its instance name
set kinds {
  geometry fakeram_256x64  {u_window_store.*g_bank\\?\[(\d+)\\?\].*u_geometry}
  dose     fakeram7_256x32 {u_window_store.*g_bank\\?\[(\d+)\\?\].*u_dose}
  bins     fakeram_256x128 {u_bin_index.*g_column\\?\[(\d+)\\?\].*u_bins}
  kernel   fakeram7_256x32 {g_lane\\?\[(\d+)\\?\].*u_kernel_lane}
}
set expected {geometry 8 dose 8 bins 2 kernel 6}
set masters [lsort -unique [lmap {kind master pattern} $kinds {set master}]]

set found [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $masters} {
    continue
  }
  set name [$inst getName]
  set matched 0
  foreach {kind kind_master pattern} $kinds {
    if {$master eq $kind_master && [regexp $pattern $name -> index]} {
      if {[dict exists $found $kind $index]} {
        error "macros: $kind $index is both [dict get $found $kind $index] and $name"
      }
      dict set found $kind $index $name
      set matched 1
      break
    }
  }
  if {!$matched} {
    error "macros: $name ($master) belongs to no macro row"
  }
}
foreach {kind count} $expected {
  set have [expr {[dict exists $found $kind] ? [dict size [dict get $found $kind]] : 0}]
  if {$have != $count} {
    error "macros: found $have $kind macros, expected $count"
  }
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $found $kind $index]} {
      error "macros: no $kind macro with index $index"
    }
  }
}

# row plans
# a bank puts its geometry macro mirrored and its dose macro upright, so their left-edge pins face each
# other across one channel; the bin index macros are both mirrored, each with its own channel to the east
proc bank {found index} {
  list [list [dict get $found geometry $index] MY] [list channel] [list [dict get $found dose $index] R0]
}
proc pair {found first second} {
  list [list [dict get $found kernel $first] MY] [list channel] [list [dict get $found kernel $second] R0]
}

set north [list [list [dict get $found bins 0] MY] [list channel] [list [dict get $found bins 1] MY] [list channel]]
foreach index {0 1 2 3} {
  lappend north {*}[bank $found $index]
}
set south_west {}
foreach index {4 5 6} {
  lappend south_west {*}[bank $found $index]
}
set south_east [bank $found 7]
foreach {first second} {0 1 2 3 4 5} {
  lappend south_east {*}[pair $found $first $second]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc row_width {plan channel step} {
  set x 0.0
  foreach item $plan {
    if {[lindex $item 0] eq "channel"} {
      set x [expr {$x + $channel}]
    } else {
      set x [expr {[snap $x $step] + [lindex [macro_size [lindex $item 0]] 0]}]
    }
  }
  return $x
}

# lay out a row from x, with the north row hanging from the core top and the south row on the core bottom
proc lay_row {plan x side channel step core_y0 core_y1} {
  set places {}
  foreach item $plan {
    if {[lindex $item 0] eq "channel"} {
      set x [expr {$x + $channel}]
      continue
    }
    lassign $item name orient
    lassign [macro_size $name] width height
    set x [snap $x $step]
    set y [expr {$side eq "north" ? $core_y1 - $height : $core_y0}]
    lappend places [list $name $orient $x $y [expr {$x + $width}] [expr {$y + $height}]]
    set x [expr {$x + $width}]
  }
  return $places
}

set places [lay_row $north $core_x0 north $channel $macro_step $core_y0 $core_y1]
lappend places {*}[lay_row $south_west $core_x0 south $channel $macro_step $core_y0 $core_y1]
set east_width [row_width $south_east $channel $macro_step]
set east_start [expr {floor(($core_x1 - $east_width) / $macro_step) * $macro_step}]
lappend places {*}[lay_row $south_east $east_start south $channel $macro_step $core_y0 $core_y1]

# checks
set faults {}
foreach place $places {
  lassign $place name orient x0 y0 x1 y1
  if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
    lappend faults "$name at ($x0 $y0 $x1 $y1) leaves the core"
  }
}
for {set i 0} {$i < [llength $places]} {incr i} {
  lassign [lindex $places $i] name_a - ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $places]} {incr j} {
    lassign [lindex $places $j] name_b - bx0 by0 bx1 by1
    if {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6} {
      lappend faults "$name_a overlaps $name_b"
    }
  }
}

# the clk pin enters through the gap between the two parts of the south row, which must lie near the
# middle of the edge
set west_end [lindex [lindex [lay_row $south_west $core_x0 south $channel $macro_step $core_y0 $core_y1] end] 4]
set clock_gap [list $west_end $east_start]
set middle [expr {($core_x0 + $core_x1) / 2}]
if {$east_start - $west_end < $::env(CLOCK_GAP)} {
  lappend faults "the south row leaves a gap of [format %.2f [expr {$east_start - $west_end}]] um for the clk pin, under $::env(CLOCK_GAP)"
}
if {abs(($west_end + $east_start) / 2 - $middle) > ($core_x1 - $core_x0) / 6} {
  lappend faults "the clk gap at $west_end to $east_start um is far from the middle of the south edge"
}

# the shot input pins enter on the west edge between the rows, four M4 tracks a pin
set north_west_bottom [expr {$core_y1 - [lindex [macro_size [dict get $found bins 0]] 1]}]
set south_top [expr {$core_y0 + [lindex [macro_size [dict get $found geometry 4]] 1]}]
set west_free [expr {$north_west_bottom - $south_top - 2 * $halo}]
set west_pins [llength [lsearch -all -inline [lmap term [$block getBTerms] {$term getName}] shot_in_*]]
set west_needed [expr {$west_pins * 4 * 0.048}]
if {$west_free < $west_needed} {
  lappend faults "the west edge keeps [format %.2f $west_free] um between the rows for $west_pins pins, which need [format %.2f $west_needed]"
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "macros: $fault"
  }
  error "macros: [llength $faults] faults in the macro rows"
}

# place
foreach place $places {
  lassign $place name orient x y
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus LOCKED
}

# pin channels
# soft blockages keep logic out of each channel but leave room for the buffers that repair puts in front
# of the macro pins
set channels 0
set ordered [lsort -real -index 2 $places]
foreach a $ordered {
  foreach b $ordered {
    lassign $a name_a orient_a ax0 ay0 ax1 ay1
    lassign $b name_b orient_b bx0 by0 bx1 by1
    set gap [expr {$bx0 - $ax1}]
    if {$orient_a eq "MY" && $gap > 0 && $gap <= $channel + $macro_step && $ay0 < $by1 && $by0 < $ay1} {
      set blockage [odb::dbBlockage_create $block [expr {round($ax1 * $dbu)}] [expr {round($ay0 * $dbu)}] \
        [expr {round($bx0 * $dbu)}] [expr {round($ay1 * $dbu)}]]
      $blockage setSoft
      incr channels
    }
  }
}

puts "macros: [llength $places] placed, north row [format %.2f [row_width $north $channel $macro_step]] um, south row\
  [format %.2f [expr {[row_width $south_west $channel $macro_step] + $east_width}]] um of\
  [format %.2f [expr {$core_x1 - $core_x0}]], clk gap [format %.2f $west_end]-[format %.2f $east_start] um,\
  west edge free [format %.2f $west_free] um, $channels channel blockages"
