set input $::env(EQUIV_INPUT)
set output $::env(EQUIV_OUTPUT)

# stage database, or a netlist linked against the cells and macros
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  source $::env(FLOW_SCRIPTS)/libraries.tcl
  read_lef -tech $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef -library $lef
  }
  read_verilog $input
  link_design $::env(DESIGN_TOP)
}
set block [ord::get_db_block]

# scan outputs
# once a chain drives a scan output, that port leaves both sides of the proof; a tied one stays in
set removed {}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend removed $bterm
      break
    }
  }
}
set ports [open $output.ports w]
if {[llength $removed]} {
  puts $ports scan_out
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
close $ports
puts "equiv: [llength $removed] scan outputs driven by a chain"

# cells without signal pins (taps, fill) have no function to compare
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $output
