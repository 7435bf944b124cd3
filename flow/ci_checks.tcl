source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(STAGE_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set faults {}

# constraints that match nothing
# every object query of the constraints is watched while they are read; each name or pattern that a query
# without -quiet is given must find something by itself
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command constraints_$command
  proc $command {args} [format {
    set found [constraints_%1$s {*}$args]
    if {"-quiet" in $args || "-of_objects" in $args} {
      return $found
    }
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word eq "-filter"} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {[llength [constraints_%1$s -quiet {*}$options $pattern]] == 0} {
        lappend ::unmatched "%1$s $pattern"
      }
    }
    return $found
  } $command]
}
read_sdc $::env(CI_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename constraints_$command $command
}
foreach query $unmatched {
  lappend faults "a constraint matches nothing: $query"
}

# unconstrained endpoints and other gaps
set mode [file rootname [file tail $::env(CI_SDC)]]
set gaps_file $::env(REPORT_DIR)/ci_check_setup_$mode.rpt
check_setup -verbose > $gaps_file
set stream [open $gaps_file]
set gaps [regexp -all -inline -line {^Warning: .*$} [read $stream]]
close $stream
foreach gap $gaps {
  lappend faults "constraints: [string range $gap 9 end]"
}

# macros inside the core, on their sites and clear of each other; the standard cells are legalized here only
# so that the placement check can run on a global placement
detailed_placement
set placement_file $::env(REPORT_DIR)/ci_placement_$mode.rpt
file delete $placement_file
if {[catch {check_placement -verbose -report_file_name $placement_file} message]} {
  lappend faults "placement: $message"
}

# supplies
# every supply pin of every instance is on its net, and each net's grid is connected
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$loose < 5} {
        lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr loose
    }
  }
}
if {$loose > 5} {
  lappend faults "supply: [expr {$loose - 5}] more supply pins are not on their nets"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "supply: $net grid: $message"
  }
}

puts "ci: $mode: [llength $unmatched] unmatched queries, [llength $gaps] constraint gaps, $loose loose supply pins"
foreach fault $faults {
  puts "ci: $mode: FAIL $fault"
}
if {[llength $faults]} {
  error "ci: $mode: [llength $faults] faults"
}
puts "ci: $mode: PASS"
