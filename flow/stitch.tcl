source $::env(FLOW_SCRIPTS)/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# scan flops by clock
# the clk_reg flops make a chain of their own, so that no chain crosses between the two clocks; the database
# keeps the escapes of bracketed names, which the timer and the chain file leave out
set register_clock [dict create]
foreach cell [all_registers -clock clk_reg -cells] {
  dict set register_clock [get_full_name $cell] 1
}
set core_clock [dict create]
foreach cell [all_registers -clock clk -cells] {
  dict set core_clock [get_full_name $cell] 1
}

# the cell that drives a flop's clock, a clock gate or the clock port, before the tree
proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set entry [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [clock_driver $inst]]
  set register [dict exists $register_clock $name]
  set core [dict exists $core_clock $name]
  if {$register && !$core} {
    lappend register_flops $entry
  } elseif {$core && !$register} {
    lappend core_flops $entry
  } else {
    error "stitch: $name is clocked by [expr {$register ? "both clocks" : "neither clock"}]"
  }
}
if {[llength $register_flops] == 0 || [llength $core_flops] < $chain_count - 1} {
  error "stitch: [llength $core_flops] clk and [llength $register_flops] clk_reg scan flops for $chain_count chains"
}

# order by location
# a chain runs north through the west half of its strip and back south through the east half, so that both
# of its ends lie near the south edge, where the scan ports are. Along the way a flop on the same clock gate
# as the one before it, if one comes within the next few, goes first: a link between two gates' branches
# meets their skew, and in the first layout such links needed hold buffers three times as often
proc strip_order {flops window} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set rest [concat $north $south]
  set ordered {}
  while {[llength $rest]} {
    set pick 0
    if {[llength $ordered]} {
      set gate [lindex $ordered end 3]
      set reach [expr {min($window, [llength $rest])}]
      for {set index 0} {$index < $reach} {incr index} {
        if {[lindex $rest $index 3] eq $gate} {
          set pick $index
          break
        }
      }
    }
    lappend ordered [lindex $rest $pick]
    set rest [lreplace $rest $pick $pick]
  }
  return $ordered
}

# the clk flops are cut into strips of equal count from west to east
set chains {}
set by_x [lsort -integer -index 1 $core_flops]
set core_chains [expr {$chain_count - 1}]
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {$index * [llength $by_x] / $core_chains}]
  set last [expr {($index + 1) * [llength $by_x] / $core_chains - 1}]
  lappend chains [strip_order [lrange $by_x $first $last] $::env(SCAN_GATE_WINDOW)]
}
lappend chains [strip_order $register_flops $::env(SCAN_GATE_WINDOW)]

set gate_changes 0
foreach chain $chains {
  foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
    if {[lindex $a 3] ne [lindex $b 3]} {
      incr gate_changes
    }
  }
}

# no chain ends on a synchronizer's first stage, whose output would then reach a scan_out port; such a flop
# changes place with the last flop before it that is none
set ordered {}
foreach chain $chains {
  set names [lmap entry $chain {lindex $entry 0}]
  set end [expr {[llength $names] - 1}]
  set swap $end
  while {$swap >= 0 && [regexp $::env(SYNC_FIRST_STAGE_PATTERN) [lindex $names $swap]]} {
    incr swap -1
  }
  if {$swap < 0} {
    error "stitch: every flop of a chain is a synchronizer's first stage"
  }
  if {$swap != $end} {
    set last [lindex $names $end]
    lset names $end [lindex $names $swap]
    lset names $swap $last
  }
  lappend ordered $names
}

# the net on a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "stitch: no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# the net on a flop's QN, made if its output has no load yet
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $pin connect $net
  }
  return $net
}

# stitch
# ASAP7's scan flops have only QN, so every link inverts; the shift simulation counts the inversions
set removed_ties 0
set wire 0.0
set chain_file [open $::env(REPORT_DIR)/scan_chains.txt w]
set index 0
foreach names $ordered {
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"
  set previous [port_net $scan_in]
  set last_inst ""
  foreach name $names {
    set inst [$block findInst $name]
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne "NULL"} {
      error "stitch: $name is stitched already"
    }
    $pin connect $previous
    if {$last_inst ne ""} {
      set a [$last_inst getBBox]
      set b [$inst getBBox]
      set wire [expr {$wire + (abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])) / double($dbu)}]
    }
    set previous [output_net $inst]
    set last_inst $inst
  }

  # the RTL ties scan_out low until the chains stand
  set term [$block findBTerm $scan_out]
  if {$term eq "NULL"} {
    error "stitch: no port $scan_out"
  }
  set tie_net [$term getNet]
  if {$tie_net ne "NULL"} {
    $term disconnect
    foreach iterm [$tie_net getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || ![string match TIE* [[$driver getMaster] getName]]} {
        error "stitch: $scan_out is driven by [$driver getName], not a tie cell"
      }
      if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie_net
        incr removed_ties
      }
    }
  }
  $term connect $previous

  puts $chain_file "$scan_in $scan_out [join [lmap name $names {string map {\\ {}} $name}] { }]"
  incr index
}
close $chain_file

# scan ports by the stitched chains
source $::env(FLOW_SCRIPTS)/pins.tcl

set lengths [lmap names $ordered {llength $names}]
puts "stitch: $chain_count chains of [join $lengths { }] flops, the last on clk_reg, $removed_ties scan_out ties removed,\
  [format %.0f $wire] um between flops, $gate_changes links between clock gates"

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
