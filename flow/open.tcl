source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(STAGE_INPUT)
source $::env(FLOW_SCRIPTS)/constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(DONT_USE)
source $::env(LAYOUT_HOOK)
