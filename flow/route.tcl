source $::env(FLOW_SCRIPTS)/open.tcl
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
set_propagated_clock [all_clocks]

# detailed routing starts only on a global route without overflow
set figures_file [open $::env(REPORT_DIR)/groute.rpt]
set groute_figures [read $figures_file]
close $figures_file
if {![regexp -line {^overflow_tracks\s+(\d+)$} $groute_figures -> overflow] || $overflow != 0} {
  error "route: the global route left [expr {[info exists overflow] ? $overflow : "an unread count of"}] tracks of overflow"
}

# detailed route
set violations_file $::env(REPORT_DIR)/route_drc.rpt
detailed_route -output_drc $violations_file

# hold on the routed wires
# some short paths come out faster on the routed wires than on the global route's estimate, so hold is
# checked on extracted parasitics, and any miss is repaired and its nets routed again
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT)_unfilled.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(STAGE_OUTPUT)_unfilled.spef
}
set routed_hold [sta::worst_slack -min]
puts "route: worst hold slack on the routed wires [format %.1f $routed_hold] ps"
if {$routed_hold < $::env(ROUTED_HOLD_MARGIN)} {
  global_route -start_incremental
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
  set_dont_use $::env(HOLD_CELLS)
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $violations_file
}

# fill every gap of the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# router checks on the filled layout
file delete $violations_file
drt::check_drc -output_file $violations_file
proc violations {file} {
  if {![file exists $file]} {
    error "route: the router wrote no report of violations"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  regexp -all -line {^\s*violation type:} $text
}
set drc [violations $violations_file]
set antennas [check_antennas -report_file $::env(REPORT_DIR)/route_antennas.rpt]

# the database is written before extraction, which drops the router's patches
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def

# parasitics
# the kit has one set of extraction rules, which serves both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT).spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(STAGE_OUTPUT).spef
}
set stage_figures [dict create router_violations $drc antenna_violations $antennas]
source $::env(FLOW_SCRIPTS)/figures.tcl
