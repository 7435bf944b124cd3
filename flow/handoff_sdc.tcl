# the parasitics are read ahead of the constraints, as sign-off reads them, because the register that the
# constraints take as the clock reference is chosen from the timed tree
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set top $::env(DESIGN_TOP)
set corner $::env(STAGE_CORNERS)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set handoff_sdc $::env(HANDOFF_SDC)
read_spef $::env(FINAL_DIR)/${top}_$corner.spef

# the external arrival at each input and the required time at each output, by port, without reconvergence
# credit, which the clock port gives none of
proc port_times {} {
  sta::set_crpr_enabled 0
  set times {}
  foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
    with_output_to_variable text {report_arrival -digits 6 [get_ports $port]}
    dict set times $port [regexp -all -inline {[^\s:]+} $text]
  }
  foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
    with_output_to_variable text {report_required -digits 6 [get_ports $port]}
    dict set times $port [regexp -all -inline {[^\s:]+} $text]
  }
  sta::set_crpr_enabled 1
  return $times
}

if {$::env(HANDOFF_STEP) eq "write"} {
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]

  # port delays against the clock port
  set channel [open $mode_sdc]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set sdc [list "# written by make views from $mode_sdc and the routed layout at $corner"]
  set references [dict create]
  foreach line $lines {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
      set words [at_mean_arrival $clock]
      if {[lsearch -exact $words -reference_pin] < 0} {
        error "$clock has no reference register, so its tree is not built"
      }
      set pin [lindex $words end]
      with_output_to_variable text {report_arrival -digits 6 $pin}
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]: $text"
      }
      dict set references $name [list $clock $early $late]
      lappend sdc "# $clock port delays are the budgets of $mode_sdc, counted from the clock port at $corner"
      lappend sdc "# $clock reaches [get_full_name $pin], the register nearest its mean arrival,"
      lappend sdc "# at [format %.4f $early] ps early and [format %.4f $late] ps late. An input's -max is its budget plus the late"
      lappend sdc "# arrival and its -min the budget plus the early one. An output's -max is its budget minus the early"
      lappend sdc "# arrival and its -min the budget minus the late one."
      continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} $line \
           -> indent command name side budget objects]} {
      if {![dict exists $references $name] || ![string is double -strict $budget]} {
        error "can't resolve: $line"
      }
      lassign [dict get $references $name] clock early late
      if {$command eq "set_input_delay"} {
        set delay [expr {$budget + ($side eq "max" ? $late : $early)}]
      } else {
        set delay [expr {$budget - ($side eq "max" ? $early : $late)}]
      }
      lappend sdc "$indent$command -clock $clock -$side [format %.4f $delay] $objects"
      continue
    }
    if {[regexp {\$|at_mean_arrival|^\s*source\M|\\$} $line]} {
      error "can't resolve: $line"
    }
    lappend sdc $line
  }
  set channel [open $handoff_sdc w]
  puts $channel [join $sdc \n]
  close $channel

  # the constraints' own port times, for the check
  set channel [open $::env(HANDOFF_TIMES) w]
  dict for {port text} [port_times] {
    puts $channel "$port $text"
  }
  close $channel
} else {
  read_sdc $handoff_sdc
  set_propagated_clock [all_clocks]
  set failed 0

  # constraint checks
  with_output_to_variable setup {check_setup -verbose}
  foreach line [split [string trim $setup] \n] {
    puts "handoff: check_setup $line"
    set failed 1
  }
  with_output_to_variable unconstrained {report_checks -unconstrained -format end -group_path_count 100000 \
    -from [all_inputs -no_clocks]}
  with_output_to_variable unconstrained_outputs {report_checks -unconstrained -format end -group_path_count 100000 \
    -to [all_outputs]}
  set open_ports 0
  foreach line [split "$unconstrained\n$unconstrained_outputs" \n] {
    if {[string match *unconstrained* $line]} {
      puts "handoff: unconstrained $line"
      incr open_ports
    }
  }
  if {$open_ports} {
    set failed 1
  }

  # port times against those of the mode's constraints
  set channel [open $::env(HANDOFF_TIMES)]
  set expected [dict create]
  foreach line [split [string trim [read $channel]] \n] {
    dict set expected [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  set found [port_times]
  set mismatches 0
  set worst 0.0
  if {[lsort [dict keys $expected]] ne [lsort [dict keys $found]] || ![dict size $found]} {
    puts "handoff: the ports differ from those timed with $mode_sdc"
    set failed 1
  }
  dict for {port text} $found {
    if {![dict exists $expected $port]} continue
    set want [dict get $expected $port]
    set have $text
    set same [expr {[llength $want] == [llength $have]}]
    foreach a $want b $have {
      if {[string is double -strict $a] && [string is double -strict $b]} {
        set worst [expr {max($worst, abs($a - $b))}]
        # the timer keeps times in single precision, whose step near a 10 ns shift period is about 0.001 ps
        if {abs($a - $b) > 0.01} {
          set same 0
        }
      } elseif {$a ne $b} {
        set same 0
      }
    }
    if {!$same} {
      puts "handoff: mismatch $port: [dict get $expected $port] against $text"
      incr mismatches
    }
  }
  puts "handoff: ports [dict size $found] mismatches $mismatches worst_difference_ps [format %.6f $worst] unconstrained $open_ports"
  if {$mismatches || $failed} {
    error "$handoff_sdc fails its check"
  }
}
