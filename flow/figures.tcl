# stage figures
# each stage sources this last, with the parasitics that it timed by; a stage adds its own figures, such as
# overflow or router violations, to stage_figures first
set stage [file tail $::env(STAGE_OUTPUT)]
if {![info exists stage_figures]} {
  set stage_figures [dict create]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

# slack by corner, in ps
set figures [dict create]
# a session with one corner names its scene default
foreach scene [sta::scenes] {
  set corner [expr {[llength [sta::scenes]] == 1 ? [lindex $corners 0] : [$scene name]}]
  if {$corner eq "SS"} {
    dict set figures setup_wns_ps [format %.1f [expr {1e12 * min(0, [sta::worst_slack_scene $scene max])}]]
    dict set figures setup_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  }
  dict set figures hold_wns_[string tolower $corner]_ps [format %.1f [expr {1e12 * min(0, [sta::worst_slack_scene $scene min])}]]
  dict set figures hold_tns_[string tolower $corner]_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

# cells and area
set cells 0
set cell_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock] || [$master getName] eq $::env(TAP_CELL)} {
    set fixed_area [expr {$fixed_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
dict set figures cells $cells
dict set figures cell_area_um2 [format %.1f $cell_area]
dict set figures utilization_pct [format %.1f [expr {100 * ($cell_area + $fixed_area) / $core_area}]]

# clock insertion and skew, once the tree stands
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach clock {clk clk_reg} {
    foreach scene [sta::scenes] {
      set corner [expr {[llength [sta::scenes]] == 1 ? [lindex $corners 0] : [$scene name]}]
      dict set figures ${clock}_insertion_[string tolower $corner]_ps [format %.1f [mean_clock_arrival $clock [$scene name]]]
    }
  }
  # the worst skew counts the clock gates, whose clock pins stand ahead of the tree they drive
  dict set figures gate_skew_setup_ps [format %.1f [sta::worst_clock_skew -setup]]
  dict set figures gate_skew_hold_ps [format %.1f [sta::worst_clock_skew -hold]]
}

set figures [dict merge $figures $stage_figures]
file mkdir $::env(REPORT_DIR)
set report [open $::env(REPORT_DIR)/$stage.rpt w]
dict for {name value} $figures {
  puts $report [format "%-24s %s" $name $value]
  puts "$stage: $name $value"
}
close $report

report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/${stage}_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/${stage}_hold.rpt
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  report_clock_skew -digits 1 > $::env(REPORT_DIR)/${stage}_clocks.rpt
  foreach scene [sta::scenes] {
    report_clock_latency -scenes [$scene name] -digits 1 >> $::env(REPORT_DIR)/${stage}_clocks.rpt
  }
}
