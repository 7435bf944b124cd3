source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set top $::env(DESIGN_TOP)
set out $::env(FINAL_DIR)
file mkdir $out

# layout and netlists
# the hand-off netlist leaves out the cells without function; the other one is the layout's
write_def $out/$top.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $out/$top.v
write_verilog $out/${top}_physical.v

# parasitics by corner
# the kit has one set of extraction rules, so every corner gets the same wires. The hand-off corners include
# the typical one, which this session does not time
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $::env(VIEW_CORNERS) {
  write_spef $out/${top}_$corner.spef
}
foreach scene [sta::scenes] {
  set corner [$scene name]
  read_spef -corner $corner $out/${top}_$corner.spef
}

# constraints as timed, with the tree's mean arrival as the ports' reference
write_sdc $out/$top.sdc

set stage_figures [dict create]
source $::env(FLOW_SCRIPTS)/figures.tcl
