# one corner a session, since with several loaded every view takes the slow clock-to-output
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(STAGE_INPUT)
set top $::env(DESIGN_TOP)
set corner $::env(STAGE_CORNERS)

# the writers open each file with a comment line of their own, which would name the writer's version; it is
# replaced by a line naming the make target, so that a view rebuilt from the same layout compares equal
proc restamp {file line} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set first [string range $text 0 [string first \n $text]]
  if {![regexp {^(#|/\*)} $first]} {
    error "$file does not open with a comment line"
  }
  set channel [open $file w]
  puts -nonewline $channel "$line\n[string range $text [string length $first] end]"
  close $channel
}

# abstract
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  restamp $::env(VIEW_LEF) "# written by make views from the routed layout"
}

# timing view
if {[info exists ::env(VIEW_LIB)]} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $::env(FINAL_DIR)/${top}_$corner.spef

  # port paths that start or end at an SRAM macro, whose delays come from a typical-only view
  set through {}
  foreach port [all_inputs -no_clocks] {
    foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
      if {[get_full_name $cell] ne "" && [get_property $cell is_macro]} {
        lappend through [get_full_name $port]
        break
      }
    }
  }
  foreach port [all_outputs] {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
      if {[get_full_name $cell] ne "" && [get_property $cell is_macro]} {
        lappend through [get_full_name $port]
        break
      }
    }
  }
  puts "views: macro_port_paths_$corner [llength $through] $through"
  if {[llength $through]} {
    set macros "the arcs of [join $through {, }] pass through an SRAM macro and are estimates, since the macros have a typical view only"
  } else {
    set macros "no arc passes through an SRAM macro, so none rests on their typical-only view"
  }

  write_timing_model -library_name ${top}_$corner $::env(VIEW_LIB)
  restamp $::env(VIEW_LIB) "/* written by make views at $corner; $macros */"
}
