source $::env(FLOW_SCRIPTS)/libraries.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(SYNTH_DIR)/$::env(DESIGN_TOP).v
link_design $::env(DESIGN_TOP)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# outline
source $::env(FLOW_DIR)/outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# macros
source $::env(FLOW_SCRIPTS)/macros.tcl

# pins
source $::env(FLOW_SCRIPTS)/pins.tcl

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
