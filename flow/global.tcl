source $::env(FLOW_SCRIPTS)/open.tcl

# pins by the first placement
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $::env(FLOW_SCRIPTS)/pins.tcl

# placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/figures.tcl

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
