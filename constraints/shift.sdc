# core clock at shift speed
create_clock -name clk -period 10000 [get_ports clk]

# register port clock at shift speed
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# every scan flop shifts and the reset synchronizers are bypassed, which is the state that the tester holds.
# scan_en is held at 1 on the scan flops' enable pins rather than at its port, since the timer passes no
# rising clock edge through a clock gate whose test enable is a constant 1; the gates' test enables stay
# live, so every register is clocked, and scan_en is timed into them as a scan port
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM macros have a typical view only, so their delays carry twice the margin of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram_256x128}]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# shot input
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 450 [get_ports {shot_in_valid shot_in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {shot_in_valid shot_in_data[*]}]
set_output_delay {*}$core -max 450 [get_ports shot_in_ready]
set_output_delay {*}$core -min 0 [get_ports shot_in_ready]

# shot output
set_output_delay {*}$core -max 400 [get_ports {shot_out_valid shot_out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {shot_out_valid shot_out_data[*]}]
set_input_delay {*}$core -max 400 [get_ports shot_out_ready]
set_input_delay {*}$core -min 0 [get_ports shot_out_ready]

# register port
set register [at_mean_arrival clk_reg]
set_input_delay {*}$register -max 5000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 5000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# scan chains
# chain 15 holds the register port's flops, so its ends take the clk_reg reference
set_input_delay {*}$core -max 2000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay {*}$core -max 2000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$register -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[15]}]

# scan enable
# scan_en is held high through the shift and timed like a chain port of clk, since nearly all the clock gates
# that it enables are on clk; the few on clk_reg take it as a crossing
set_input_delay {*}$core -max 2000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# register port crossings
# the clocks stay asynchronous in shift, so each path between them is held to one shift period and has no
# hold check. Such paths run through the register port's synchronizers and the core reset's clk_reg
# synchronizer, and from scan_en into the test enables of the clk_reg clock gates
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]

# resets
# scan_mode passes both resets around their synchronizers, so they reach the flops directly and keep a
# bound of one shift period with no hold check; the input delays only tie each port to its clock
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]
