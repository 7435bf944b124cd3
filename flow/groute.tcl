source $::env(FLOW_SCRIPTS)/open.tcl
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
set_propagated_clock [all_clocks]

# global route
# congestion is accepted here so that its map is kept; the detailed route refuses any overflow
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
set congestion_file $::env(REPORT_DIR)/congestion.rpt
file delete $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file

# congestion from its map
# each entry is a gcell edge whose usage passes the capacity left after the adjustment; it overflows only
# where the usage passes the whole capacity, reserve included, which is read back from the adjusted one to
# within the track that the adjustment rounds off
proc congestion {file} {
  set edges 0
  set overflow 0
  if {![file exists $file]} {
    error "groute: the global router wrote no congestion map"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach {- capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
    incr edges
    set whole [expr {int(ceil(($capacity + 1) / (1.0 - $::env(ROUTE_ADJUSTMENT)) - 1e-6)) - 1}]
    incr overflow [expr {max(0, $usage - $whole)}]
  }
  list $edges $overflow
}
lassign [congestion $congestion_file] congested overflow

# repair on global routes
# only a routed design is repaired here; with overflow the routes are not worth timing. An incremental route
# that leaves no congestion may keep the first route's map, so the figures after it are an upper bound
if {$overflow == 0} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set_dont_use $::env(HOLD_CELLS)
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_file
  lassign [congestion $congestion_file] congested overflow
  check_placement -verbose
}

estimate_parasitics -global_routing
set stage_figures [dict create congested_edges $congested overflow_tracks $overflow]
source $::env(FLOW_SCRIPTS)/figures.tcl

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
