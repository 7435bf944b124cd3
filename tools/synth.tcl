set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_LIB_DIR)

# slow corner libraries, macros last because the first library sets the units
foreach vt $::env(VTS) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] end]
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $lib_dir/$macro.lib
}

# wires of the seven-metal stack
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEFS)
source $::env(PLATFORM_DIR)/setRC.tcl

# cells
# flops without a scan twin are barred so that the scan swap after the floorplan finds one for every flop
set_dont_use $::env(DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers stay as written so that the reset and equivalence checks can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# enable-based clock gates inside the gated branch; the scan swap ties their test enables to scan_en
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

set_thread_count $::env(THREADS)

# assertions serve simulation and are not built
read_rtl -top $top -ignore_assertions {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# the inner stages and the hints guide the equivalence check to the RTL
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_hints $out/hints

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/$top.v
