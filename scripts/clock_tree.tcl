foreach lef $::env(CLOCK_TREE_LEFS) {
  read_lef $lef
}
foreach library $::env(CLOCK_TREE_LIBS) {
  read_liberty $library
}
read_def $::env(CLOCK_TREE_DEF)

# clock-path slew limits
# each set_max_transition -clock_path of the constraints is recorded by clock before it is applied
set clock_path_limits [dict create]
rename set_max_transition constraints_set_max_transition
proc set_max_transition {args} {
  global clock_path_limits
  if {[lsearch -exact $args -clock_path] >= 0} {
    set words [lsearch -all -inline -not -regexp $args {^-}]
    if {[llength $words] != 2} {
      error "clock tree: unread set_max_transition $args"
    }
    lassign $words value objects
    foreach object $objects {
      if {[catch {get_name $object} name] || [llength [get_clocks -quiet $name]] == 0} {
        error "clock tree: set_max_transition -clock_path names something other than a clock"
      }
      dict set clock_path_limits $name $value
    }
  }
  uplevel 1 [list constraints_set_max_transition {*}$args]
}
read_sdc $::env(CLOCK_TREE_SDC)

# parasitics
set parasitics $::env(CLOCK_TREE_PARASITICS)
if {$parasitics eq "placement"} {
  source $::env(CLOCK_TREE_RC)
  estimate_parasitics -placement
} elseif {$parasitics ne "none"} {
  read_spef $parasitics
}
set_propagated_clock [all_clocks]

# a port's net is found through the database, since the timer gives no net of a top-level pin
proc driven_nets {driver} {
  set port [[ord::get_db_block] findBTerm [get_full_name $driver]]
  if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    return [get_nets [[$port getNet] getName]]
  }
  get_nets -quiet -of_objects $driver
}

proc is_macro {pin} {
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  expr {$master ne "NULL" && [$master isBlock]}
}

proc in_clock_network {pin} {
  expr {[llength [get_property $pin clocks]] > 0}
}

# the kind of each load on a clock net: a cell that passes the clock on through some outputs, a sink, or neither
# it is decided once for each cell and input pin, since the tree holds thousands of each and the timer is slow to
# say which pins carry a clock
set load_kinds [dict create]
proc load_kind {load} {
  global load_kinds
  set cell [get_cells -of_objects $load]
  set key "[get_property $cell ref_name]/[get_property $load lib_pin_name]"
  if {![dict exists $load_kinds $key]} {
    set passing {}
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[in_clock_network $output]} {
        lappend passing [get_property $output lib_pin_name]
      }
    }
    if {[llength $passing]} {
      dict set load_kinds $key [list pass $passing]
    } elseif {[in_clock_network $load]} {
      dict set load_kinds $key [list sink {}]
    } else {
      dict set load_kinds $key [list other {}]
    }
  }
  dict get $load_kinds $key
}

proc clock_outputs {load names} {
  set outputs {}
  foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
    if {[get_property $output lib_pin_name] in $names} {
      lappend outputs $output
    }
  }
  return $outputs
}

proc worst_slew {pin} {
  set slews {}
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value]} {
      lappend slews $value
    }
  }
  if {[llength $slews] == 0} {
    error "clock tree: no slew at [get_full_name $pin]"
  }
  tcl::mathfunc::max {*}$slews
}

# tree of each clock
# followed from its source through every cell whose output carries the clock; pins whose cell passes no clock on
# are the sinks, register and macro clock pins
set result [open $::env(CLOCK_TREE_OUT) w]
foreach clock_name $::env(CLOCK_TREE_CLOCKS) {
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] == 0} {
    puts $result "missing $clock_name"
    continue
  }
  set limit [expr {[dict exists $clock_path_limits $clock_name] ? [dict get $clock_path_limits $clock_name] : "none"}]

  set drivers [get_property $clock sources]
  set tree_pins $drivers
  set sinks {}
  set visited [dict create]
  while {[llength $drivers]} {
    set next {}
    foreach driver $drivers {
      foreach net [driven_nets $driver] {
        foreach load [get_pins -quiet -of_objects $net] {
          if {[get_property $load direction] ne "input" || [dict exists $visited $load]} {
            continue
          }
          dict set visited $load 1
          lappend tree_pins $load
          lassign [load_kind $load] kind names
          switch $kind {
            pass {
              set outputs [clock_outputs $load $names]
              lappend tree_pins {*}$outputs
              lappend next {*}$outputs
            }
            sink {
              lappend sinks $load
            }
          }
        }
      }
    }
    set drivers $next
  }

  # insertion delay and skew over the sinks
  set latency_min inf
  set latency_max -inf
  set macros 0
  foreach sink $sinks {
    set early [get_property $sink arrival_min_rise]
    set late [get_property $sink arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "clock tree: no clock arrival at [get_full_name $sink]"
    }
    set latency_min [expr {min($latency_min, $early)}]
    set latency_max [expr {max($latency_max, $late)}]
    if {[is_macro $sink]} {
      incr macros
    }
  }
  if {[llength $sinks] == 0} {
    puts $result "clock $clock_name sinks 0"
    continue
  }
  puts $result [format "clock %s sinks %d macros %d pins %d latency_min %.1f latency_max %.1f skew %.1f limit %s" \
    $clock_name [llength $sinks] $macros [llength $tree_pins] $latency_min $latency_max \
    [expr {$latency_max - $latency_min}] $limit]

  # slew at every pin of the tree
  set worst -inf
  set worst_pin ""
  set over 0
  foreach pin $tree_pins {
    set slew [worst_slew $pin]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "none" && $slew > $limit} {
      incr over
      if {$over <= 10} {
        puts $result [format "over %s %s %.1f" $clock_name [get_full_name $pin] $slew]
      }
    }
  }
  puts $result [format "slew %s worst %.1f at %s over %d" $clock_name $worst $worst_pin $over]
}
puts $result "end"
close $result
