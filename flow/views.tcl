# one corner a session, since with several loaded every view takes the slow clock-to-output
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set top $::env(DESIGN_TOP)
set corner $::env(STAGE_CORNERS)
read_spef $::env(FINAL_DIR)/${top}_$corner.spef

write_timing_model -library_name ${top}_$corner $::env(VIEW_DIR)/${top}_$corner.lib
if {$corner eq [lindex $::env(TIMING_CORNERS) 0]} {
  write_abstract_lef $::env(VIEW_DIR)/$top.lef
}
