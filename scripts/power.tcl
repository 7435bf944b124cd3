foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
if {[string match *.def $::env(POWER_DESIGN)]} {
  read_def $::env(POWER_DESIGN)
} else {
  read_verilog $::env(POWER_DESIGN)
  link_design $::env(POWER_TOP)
}
read_sdc $::env(POWER_SDC)
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}
set_propagated_clock [all_clocks]

# activity of the simulated window
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $::env(POWER_OUT).annotation

# whole design, then the macros alone
report_power -format json -digits 6 > $::env(POWER_OUT).design.json
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
if {[llength $macros] == 0} {
  error "power: the design has no macro"
}
report_power -instances $macros -format json -digits 6 > $::env(POWER_OUT).macros.json
