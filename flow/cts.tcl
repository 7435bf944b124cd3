source $::env(FLOW_SCRIPTS)/open.tcl

set block [ord::get_db_block]

# clock wires
# the platform prices clock wires at about 51 ohm/um, while the M5 that trunks take has about 19
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# macro clock pins off the tree
# the tree builder gives macros a tree of their own that arrives well before the flops beside them, so their
# clock pins leave the clock net here and join leaves of the register tree once it stands
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  if {$driver eq ""} {
    error "cts: the clock of [$inst getName] has no driving cell"
  }
  lappend macro_clocks [list $inst $driver]
  $pin disconnect
}

# tree
# one buffer family in every level; the skew bound keeps the builder from spending skew on timing, and the
# clock gates stay single, since the root gate's branches are found by its instance
clock_tree_synthesis -no_gate_clones -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -max_skew $::env(CLOCK_MAX_SKEW) -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER)

# leaves of a clock driver
# the nets reached from the driver's output through tree buffers alone that clock at least one register;
# a net behind another clock gate is no leaf of this driver, since that gate has its own enable
proc leaf_nets {driver} {
  set leaves {}
  set output [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set pending [list [$output getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set clocks_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach next [$inst getITerms] {
          if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
            lappend pending [$next getNet]
          }
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set clocks_register 1
      }
    }
    if {$clocks_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

# the driving instance of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "cts: [$net getName] has no driver"
}

# macros onto their own clock
# each macro gets a buffer of its own, fed from the net two levels above the leaf buffer nearest to it. A
# macro hung on a leaf itself came up to 150 ps late where the nearest leaf stood far away, and one level
# above the leaf, on a buffer like the leaf's, still 45 ps late at FF, since its clock pin weighs 25 fF; an
# early macro clock costs little, because every macro input and output has a register of its own
set block [ord::get_db_block]
set joined 0
foreach entry $macro_clocks {
  lassign $entry inst driver
  set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net [leaf_nets $driver] {
    set leaf [net_driver $net]
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: the tree of [$driver getName] has no leaf for [$inst getName]"
  }
  set input [$best findITerm A]
  if {$input eq "NULL"} {
    error "cts: [$inst getName] is nearest to [$best getName], which is no buffer"
  }
  set feed [$input getNet]
  set upper [net_driver $feed]
  if {[string match BUF* [[$upper getMaster] getName]]} {
    set feed [[$upper findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)] "[$inst getName]_clock_buffer"]
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block "[$inst getName]_clock"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # halfway between the tree buffer that feeds it and the clock pin. Placed at the pin, the buffer hung up to
  # 118 um of wire on a balanced net of the register tree, whose registers then came about 15 ps late; placed
  # at the tree buffer, it left the whole wire to the macro, which came up to 40 ps later
  lassign [[net_driver $feed] getLocation] x y
  $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  incr joined
}
puts "cts: $joined macro clock pins on buffers of their own, fed from a level above the leaves of the register tree"

# constraints behind the tree
# port budgets count from the mean clock arrival at the registers, which the tree has now fixed
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair
# setup at the slow corner, then hold at both corners; the macros' inputs ask about 50 ps of hold, and the
# delay cells, barred elsewhere with the other small cells, serve hold alone
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)

# legal placement
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/figures.tcl

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
