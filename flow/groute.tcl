source $::env(FLOW_SCRIPTS)/open.tcl
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
set_propagated_clock [all_clocks]

# global route
# the router's own verdict decides overflow: a route that it ends without -allow_congestion has none. Only
# otherwise is congestion accepted, so that its map is kept; the detailed route refuses any overflow
set_global_routing_layer_adjustment M2-M5 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M6-M7 $::env(ROUTE_ADJUSTMENT_UPPER)
set congestion_file $::env(REPORT_DIR)/congestion.rpt
file delete $congestion_file
set router_overflow [catch {global_route -congestion_report_file $congestion_file} message]
if {$router_overflow} {
  puts "groute: the router ended with overflow: $message"
  global_route -allow_congestion -congestion_report_file $congestion_file
}

# congestion from its map
# each entry is a gcell edge whose usage passes the capacity left after the adjustment; its excess counts
# as overflow only where the router ended with overflow
proc congestion {file router_overflow} {
  set edges 0
  set excess 0
  if {![file exists $file]} {
    error "groute: the global router wrote no congestion map"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach {- capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
    incr edges
    incr excess [expr {max(0, $usage - $capacity)}]
  }
  if {$router_overflow} {
    return [list $edges [expr {max(1, $excess)}]]
  }
  list $edges 0
}
lassign [congestion $congestion_file $router_overflow] congested overflow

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
  set router_overflow [catch {global_route -end_incremental -congestion_report_file $congestion_file} message]
  if {$router_overflow} {
    puts "groute: the router ended with overflow after repair: $message"
  }
  lassign [congestion $congestion_file $router_overflow] congested overflow
  check_placement -verbose
}

estimate_parasitics -global_routing
set stage_figures [dict create congested_edges $congested overflow_tracks $overflow]
source $::env(FLOW_SCRIPTS)/figures.tcl

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
