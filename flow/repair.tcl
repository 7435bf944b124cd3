source $::env(FLOW_SCRIPTS)/open.tcl
estimate_parasitics -placement

# port buffers
# buffer_ports passes over inputs under case analysis, so the scan controls get theirs by hand
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# slew, capacitance and fanout
repair_design

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
