source $::env(FLOW_SCRIPTS)/open.tcl

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
