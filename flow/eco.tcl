source $::env(FLOW_SCRIPTS)/open.tcl
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORT_DIR)
set checkpoint $::env(STAGE_OUTPUT)_placed
file mkdir $reports

# reports name cells as the netlists do, without the database's escapes
proc report_lines {name lines} {
  set stream [open $::env(REPORT_DIR)/$name w]
  foreach line $lines {
    puts $stream [string map {\\ {}} $line]
  }
  close $stream
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_iterms {inst} {
  lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# slack before the change
# the routed wires of release 1.0, as its route stage extracted them after fill
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(ECO_BASE_SPEF)
}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts "eco: release 1.0 worst setup [format %.1f $setup_before] ps, worst hold [format %.1f $hold_before] ps"

# release 1.0 cells and their places
set fill_masters $::env(FILL_CELLS)
set base_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    continue
  }
  dict set base_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
    [[$inst getMaster] getName]]
}

# fill out of the rows, so that new cells find room
set fill_count [expr {[llength [$block getInsts]] - [dict size $base_cells]}]
remove_fillers
puts "eco: $fill_count fill cells removed"

global_route -start_incremental

# edit list
set stream [open $::env(ECO_EDITS)]
set edits [split [string trim [read $stream]] \n]
close $stream

# scan twins as the scan stage swaps them
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# the layout net of a reference of the edit list
# a port is taken behind its input buffer where it has one
proc reference_net {kind arguments} {
  set block [ord::get_db_block]
  switch $kind {
    net {
      set net [$block findNet [string map {[ \\[ ] \\]} [lindex $arguments 0]]]
    }
    register - macro {
      lassign $arguments name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name in the layout"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_$pin"]
        $iterm connect $net
      }
    }
    port {
      set term [$block findBTerm [lindex $arguments 0]]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "eco: no port net [lindex $arguments 0]"
      }
      set net [$term getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[lindex [output_iterms [[lindex $loads 0] getInst]] 0] getNet]
      }
    }
    default {
      error "eco: unknown reference $kind"
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net for $kind $arguments"
  }
  return $net
}

set new_cells {}
set new_flops {}
set touched [dict create]
set old_data_nets {}
set clock_peers {}
foreach line $edits {
  set arguments [lassign $line verb]
  switch $verb {
    cell {
      lassign $arguments name master
      set twin [scan_twin $master]
      if {$twin ne ""} {
        set master $twin
      } elseif {[string match DFF* $master] || [string match ICG* $master]} {
        error "eco: $name ($master) has no scan twin"
      }
      set master_object [$db findMaster $master]
      if {$master_object eq "NULL"} {
        error "eco: no master $master"
      }
      set inst [odb::dbInst_create $block $master_object [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL"} {
        error "eco: cell $name exists in the layout already"
      }
      lappend new_cells $inst
      if {$twin ne ""} {
        lappend new_flops $inst
      }
    }
    net {
      set net [odb::dbNet_create $block [string map {[ \\[ ] \\]} [lindex $arguments 0]]]
      if {$net eq "NULL"} {
        error "eco: net [lindex $arguments 0] exists in the layout already"
      }
    }
    connect {
      set rest [lassign $arguments name pin kind]
      set net [reference_net $kind $rest]
      [[$block findInst $name] findITerm $pin] connect $net
      dict set touched [$net getName] 1
    }
    data {
      set rest [lassign $arguments name kind]
      set iterm [[$block findInst $name] findITerm D]
      set old [$iterm getNet]
      $iterm disconnect
      lappend old_data_nets $old
      dict set touched [$old getName] 1
      set net [reference_net $kind $rest]
      $iterm connect $net
      dict set touched [$net getName] 1
    }
    clock {
      lappend clock_peers $arguments
    }
    default {
      error "eco: unknown edit $line"
    }
  }
}
puts "eco: [llength $new_cells] cells created, [llength $new_flops] of them scan flops"

# sweep
# a 1.0 gate whose outputs have lost every load goes, and its input nets are looked at in turn; flops,
# macros, clock gates, clock tree buffers and taps are kept
set removed {}
set pending [lmap net $old_data_nets {$net getName}]
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[load_count $net] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set master [$driver getMaster]
  set master_name [$master getName]
  if {[$master isSequential] || [$master isBlock] || [string match ICG* $master_name] \
    || $master_name eq $::env(TAP_CELL) || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set free 1
  foreach output [output_iterms $driver] {
    if {[$output getNet] ne "NULL" && [load_count [$output getNet]] > 0} {
      set free 0
    }
  }
  if {!$free} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {![$iterm isOutputSignal] && $input_net ne "NULL" && [$input_net getSigType] eq "SIGNAL"} {
      lappend inputs $input_net
    }
  }
  set outputs [lmap output [output_iterms $driver] {expr {[$output getNet] eq "NULL" ? [continue] : [$output getNet]}}]
  lappend removed [list [$driver getName] $master_name [lmap output $outputs {$output getName}]]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
  }
  foreach input_net $inputs {
    dict set touched [$input_net getName] 1
    lappend pending [$input_net getName]
  }
}
puts "eco: [llength $removed] release 1.0 cells removed without load"
report_lines eco_removed.rpt [lmap entry $removed {
  lassign $entry name master net
  format "%-48s %-24s its output %s had no load left once the changed registers took their new cones" $name $master $net
}]

# placement at the centroid of the connections
# new cells that reach only other new cells take their places over a few rounds
set position [dict create]
foreach inst $new_cells {
  dict set position [$inst getName] {}
}
proc pin_position {iterm position} {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[dict exists $position $name]} {
    return [dict get $position $name]
  }
  center $inst
}
for {set round 0} {$round < 20} {incr round} {
  set next [dict create]
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        set point [pin_position $other $position]
        if {$point ne {}} {
          incr sum_x [lindex $point 0]
          incr sum_y [lindex $point 1]
          incr count
        }
      }
      foreach term [$net getBTerms] {
        set box [$term getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    dict set next [$inst getName] [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {}}]
  }
  set position $next
}
foreach inst $new_cells {
  set point [dict get $position [$inst getName]]
  if {$point eq {}} {
    error "eco: [$inst getName] has no placed connection"
  }
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# clock root of a flop: the clock gate or port ahead of the tree buffers
set root_of [dict create]
proc clock_root {net} {
  global root_of
  set start $net
  set visited {}
  while {1} {
    set name [$net getName]
    if {[dict exists $root_of $name]} {
      set root [dict get $root_of $name]
      break
    }
    lappend visited $name
    set driver [net_driver $net]
    if {$driver eq ""} {
      set root "port [lindex [lmap term [$net getBTerms] {$term getName}] 0]"
      break
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      set root "cell [$driver getName]"
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  foreach name $visited {
    dict set root_of $name $root
  }
  return $root
}

set base_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [lsearch -exact $new_flops $inst] >= 0} {
    continue
  }
  lappend base_flops [list $inst [clock_root [[$inst findITerm CLK] getNet]] {*}[center $inst]]
}

# new flops join the leaf net of the nearest 1.0 flop on the branch of their clock peer, among leaves that
# hold fewer sinks than the tree's cluster size, so that no leaf buffer takes much more load than the tree
# builder gave any of them
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}
set clock_lines {}
foreach entry $clock_peers {
  lassign $entry name peer
  set inst [$block findInst $name]
  set peer_inst [$block findInst $peer]
  if {$peer_inst eq "NULL"} {
    error "eco: no clock peer $peer for $name"
  }
  set root [clock_root [[$peer_inst findITerm CLK] getNet]]
  lassign [center $inst] x y
  set best ""
  foreach flop $base_flops {
    lassign $flop candidate candidate_root candidate_x candidate_y
    if {$candidate_root ne $root || [sink_count [[$candidate findITerm CLK] getNet]] >= $::env(CLOCK_CLUSTER_SIZE)} {
      continue
    }
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no leaf of [lindex $root 1] near $name has room for another sink"
  }
  set leaf [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  dict set touched [$leaf getName] 1
  lappend clock_lines [format "%-40s %-40s root %-32s beside %s, %.1f um" $name [$leaf getName] [lindex $root 1] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}
report_lines eco_clocks.rpt $clock_lines

# scan
# each new flop goes into a clk chain right after the nearest flop on its clock root that does not end its
# chain, takes scan_en from that flop's own scan_en net, and passes the link on to the flop after it
set stream [open $::env(ECO_CHAINS)]
set chains {}
foreach line [split [string trim [read $stream]] \n] {
  lappend chains $line
}
close $stream
set clk_chains [expr {$::env(SCAN_CHAINS) - 1}]
set stitched {}
foreach inst $new_flops {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [center $inst] x y
  set best ""
  for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set names [lrange [lindex $chains $chain] 2 end]
    foreach name [lrange $names 0 end-1] {
      set candidate [$block findInst $name]
      if {[clock_root [[$candidate findITerm CLK] getNet]] ne $root} {
        continue
      }
      lassign [center $candidate] candidate_x candidate_y
      set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_chain $chain
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no clk chain holds a flop on the clock root of [$inst getName]"
  }
  set line [lindex $chains $best_chain]
  set position [lsearch -exact $line $best]
  set after [$block findInst [lindex $line [expr {$position + 1}]]]
  set previous [$block findInst $best]
  set link [[$previous findITerm QN] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$inst getName]_scan_out"]
    [$inst findITerm QN] connect $output
  }
  [$inst findITerm SI] connect $link
  [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
  [$after findITerm SI] disconnect
  [$after findITerm SI] connect $output
  foreach net [list $link $output [[$previous findITerm SE] getNet]] {
    dict set touched [$net getName] 1
  }
  lset chains $best_chain [linsert $line [expr {$position + 1}] [string map {\\ {}} [$inst getName]]]
  lappend stitched [format "%-40s chain %2d after %s, %.1f um" [$inst getName] $best_chain $best \
    [expr {$best_distance / double($dbu)}]]
}
report_lines eco_scan.rpt $stitched

# no chain may mix the two clocks: chains 0 to 14 hold clk flops only, the last one clk_reg flops only
set register_clock [dict create]
foreach cell [all_registers -clock clk_reg -cells] {
  dict set register_clock [get_full_name $cell] 1
}
set core_clock [dict create]
foreach cell [all_registers -clock clk -cells] {
  dict set core_clock [get_full_name $cell] 1
}
set index 0
foreach line $chains {
  set wanted [expr {$index < $clk_chains ? "clk" : "clk_reg"}]
  foreach name [lrange $line 2 end] {
    set on_clk [dict exists $core_clock $name]
    set on_register [dict exists $register_clock $name]
    if {$on_clk == $on_register || ($wanted eq "clk") != $on_clk} {
      set clocks [expr {$on_clk ? ($on_register ? "both clocks" : "clk") : ($on_register ? "clk_reg" : "neither clock")}]
      error "eco: chain $index, of $wanted flops, holds $name on $clocks"
    }
  }
  incr index
}
report_lines scan_chains.txt [lmap line $chains {join $line { }}]
puts "eco: [llength $new_flops] flops stitched, chains of [join [lmap line $chains {expr {[llength $line] - 2}}] { }] flops"

# legal places for the new cells alone
# every 1.0 cell is locked while the new ones are legalized, then set back as it was
proc legalize {base_cells} {
  set block [ord::get_db_block]
  dict for {name entry} $base_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name entry} $base_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [lindex $entry 2]
    }
  }
}

# 1.0 cells of another size
# repair_design sizes up the 1.0 drivers of nets that the new loads take over their slew limit, despite
# dont_touch; each stays in its place and is listed
proc resized_cells {base_cells} {
  set block [ord::get_db_block]
  set resized {}
  dict for {name entry} $base_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $entry 3]} {
      lappend resized [format "%-48s %-24s from %s" $name [[$inst getMaster] getName] [lindex $entry 3]]
    }
  }
  return $resized
}

# cells moved against release 1.0
proc moved_cells {base_cells} {
  set block [ord::get_db_block]
  set moved {}
  dict for {name entry} $base_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ([$inst getLocation] ne [lindex $entry 0] || [$inst getOrient] ne [lindex $entry 1])} {
      lappend moved $name
    }
  }
  return $moved
}

legalize $base_cells
set moved [moved_cells $base_cells]
if {[llength $moved]} {
  error "eco: legalization moved [llength $moved] release 1.0 cells: [lrange $moved 0 9]"
}

# repair of the new logic
# 1.0 cells are dont_touch, and so are the 1.0 nets that kept their pins, so that repair adds buffers and
# sizes new cells only on the nets of the change
# the repair of timing also moves and resizes cells on paths that meet, so it runs from a hook that keeps
# cells in place with the layout tool's own options
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [lmap inst $new_cells {$inst getName}]]
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getSigType] in {SIGNAL CLOCK} && [net_driver $net] ne ""} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design

# repair_design sizes and moves 1.0 drivers whose nets the new loads take over their slew limit, despite
# dont_touch, so each takes back its own cell and place, and its new loads go behind a buffer of their own
set feed_count 0
proc restore_base_cells {base_cells} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  global feed_count
  set feeds 0
  dict for {name entry} $base_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ([[$inst getMaster] getName] eq [lindex $entry 3] && [$inst getLocation] eq [lindex $entry 0])} {
      continue
    }
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster [lindex $entry 3]]
    $inst setLocation {*}[lindex $entry 0]
    $inst setOrient [lindex $entry 1]
    $inst setDoNotTouch 1
    foreach output [output_iterms $inst] {
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![dict exists $base_cells [[$iterm getInst] getName]]} {
          lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      if {[llength $loads]} {
        insert_buffer -buffer_cell $::env(ECO_FEED_BUFFER) -load_pins [get_pins $loads] \
          -buffer_name $::env(ECO_PREFIX)feed_$feed_count -net_name $::env(ECO_PREFIX)feed_$feed_count
        incr feeds
        incr feed_count
      }
    }
  }
  return $feeds
}
set feeds [restore_base_cells $base_cells]
if {$feeds} {
  puts "eco: $feeds 1.0 nets give their new loads a buffer of their own"
  repair_design
}
set moved [moved_cells $base_cells]
set resized [resized_cells $base_cells]
if {[llength $moved] || [llength $resized]} {
  error "eco: repair_design changed [llength $moved] release 1.0 cells' places and [llength $resized] cells' sizes"
}
source $::env(ECO_REPAIR_HOOK)
eco_repair_setup $::env(ECO_SETUP_MARGIN)
eco_repair_hold $::env(HOLD_MARGIN)
set feeds [expr {$feeds + [restore_base_cells $base_cells]}]
legalize $base_cells
check_placement -verbose
set moved [moved_cells $base_cells]
if {[llength $moved]} {
  error "eco: repair moved [llength $moved] release 1.0 cells: [lrange $moved 0 9]"
}

# nets whose pins changed lose their wires
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
report_lines eco_rerouted.rpt [lsort $rerouted]
write_db $checkpoint.odb

# route
global_route -end_incremental
set violations_file $reports/route_drc.rpt
detailed_route -output_drc $violations_file

# setup and hold on the routed wires
# the new logic is repaired before routing on estimated wires, which read the counter's carry path 25 ps
# better than its routed wires in the first trial with the cluster limit, so a miss on the extracted wires
# gets a second round of repair, as the route stage does for hold. The ECO's setup margin is kept below
# release 1.0's worst slack, so that the repair has no 1.0 path to work on
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT)_unfilled.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(STAGE_OUTPUT)_unfilled.spef
}
set routed_setup [sta::worst_slack -max]
set routed_hold [sta::worst_slack -min]
puts "eco: worst setup slack on the routed wires [format %.1f $routed_setup] ps, hold [format %.1f $routed_hold] ps"
if {$routed_setup < $::env(ECO_SETUP_MARGIN) || $routed_hold < $::env(ROUTED_HOLD_MARGIN)} {
  global_route -start_incremental
  if {$routed_setup < $::env(ECO_SETUP_MARGIN)} {
    eco_repair_setup $::env(ECO_SETUP_MARGIN)
  }
  if {$routed_hold < $::env(ROUTED_HOLD_MARGIN)} {
    eco_repair_hold $::env(ROUTED_HOLD_MARGIN)
  }
  set feeds [expr {$feeds + [restore_base_cells $base_cells]}]
  legalize $base_cells
  set moved [moved_cells $base_cells]
  set resized [resized_cells $base_cells]
  if {[llength $moved] || [llength $resized]} {
    error "eco: the routed repair changed [llength $moved] release 1.0 cells' places and [llength $resized] cells' sizes"
  }
  global_route -end_incremental
  detailed_route -output_drc $violations_file
}

# the dont_touch marks are the stage's own
unset_dont_touch [get_cells *]
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# fill, and the router's checks on the filled layout
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set moved [moved_cells $base_cells]

file delete $violations_file
drt::check_drc -output_file $violations_file
proc violations {file} {
  if {![file exists $file]} {
    error "eco: the router wrote no report of violations"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  regexp -all -line {^\s*violation type:} $text
}
set drc [violations $violations_file]
set antennas [check_antennas -report_file $reports/route_antennas.rpt]

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def

# cells added and removed
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
    lappend added [format "%-48s %s" [$inst getName] [[$inst getMaster] getName]]
  }
}
report_lines eco_added.rpt [lsort $added]
set resized [resized_cells $base_cells]
report_lines eco_resized.rpt $resized

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT).spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(STAGE_OUTPUT).spef
}
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
puts "eco: worst setup [format %.1f $setup_before] ps before, [format %.1f $setup_after] ps after;\
  worst hold [format %.1f $hold_before] ps before, [format %.1f $hold_after] ps after"
set stage_figures [dict create cells_added [llength $added] cells_removed [llength $removed] cells_moved [llength $moved] \
  cells_resized [llength $resized] \
  nets_rerouted [llength $rerouted] router_violations $drc antenna_violations $antennas \
  setup_before_ps [format %.1f $setup_before] hold_before_ps [format %.1f $hold_before]]
source $::env(FLOW_SCRIPTS)/figures.tcl
