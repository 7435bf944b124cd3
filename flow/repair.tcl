source $::env(FLOW_SCRIPTS)/open.tcl
estimate_parasitics -placement

# port buffers
# buffer_ports passes over inputs under case analysis, so scan_mode gets its buffer by hand; scan_en is
# left free in layout and gets its own like any other input
buffer_ports -inputs -outputs
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_mode -buffer_name scan_mode_port_buffer -net_name scan_mode_buffered

# slew, capacitance and fanout
# this also builds the buffer tree of scan_en, which drives every scan flop and clock gate
repair_design

source $::env(FLOW_SCRIPTS)/figures.tcl

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
