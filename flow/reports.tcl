source $::env(FLOW_SCRIPTS)/open.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

# cell count and area
set cells 0
set cell_area 0.0
set taps 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $::env(TAP_CELL)} {
    incr taps
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set tap_area [expr {$taps * [[[ord::get_db] findMaster $::env(TAP_CELL)] getWidth] * \
  double([[[ord::get_db] findMaster $::env(TAP_CELL)] getHeight]) / $dbu / $dbu}]
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]

# setup at the slow corner, func constraints, placement parasitics
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

set figures [dict create \
  cells $cells \
  cell_area_um2 [format %.1f $cell_area] \
  taps $taps \
  macro_area_um2 [format %.1f $macro_area] \
  die_um [format "%.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
  core_um [format "%.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]] \
  utilization_pct [format %.1f [expr {100 * $utilization}]] \
  setup_wns_ps [format %.1f $wns] \
  setup_tns_ps [format %.1f $tns]]

set report [open $::env(REPORT_DIR)/placed.rpt w]
dict for {name value} $figures {
  puts $report [format "%-16s %s" $name $value]
  puts "placed: $name $value"
}
close $report

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/placed_setup.rpt
report_tns -digits 1 >> $::env(REPORT_DIR)/placed_setup.rpt
report_design_area >> $::env(REPORT_DIR)/placed_setup.rpt
