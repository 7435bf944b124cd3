foreach lef $::env(REGISTER_CLOCKS_LEFS) {
  read_lef $lef
}
foreach library $::env(REGISTER_CLOCKS_LIBS) {
  read_liberty $library
}
read_def $::env(REGISTER_CLOCKS_DEF)
read_sdc $::env(REGISTER_CLOCKS_SDC)
set_propagated_clock [all_clocks]

# register clock pins
# found by the library's own marking, flops and macros alike, so that a register that no clock reaches is
# still listed; clock gates' clock pins are not register clock pins
set pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical *] -filter "is_register_clock == 1"]
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}

set out [open $::env(REGISTER_CLOCKS_OUT) w]
puts $out "registers [llength $pins] macros $macros"
foreach pin $pins {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set kind [expr {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] ? "macro" : "flop"}]
  puts $out [format "pin %s %s %s %s %s" [get_full_name $pin] $kind [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise] [expr {[llength $clocks] ? [join [lsort $clocks] ,] : "-"}]]
}
puts $out "end"
close $out
