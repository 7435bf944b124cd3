source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(STAGE_INPUT)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(DONT_USE)
