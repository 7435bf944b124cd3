source $::env(FLOW_SCRIPTS)/open.tcl

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/figures.tcl

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
