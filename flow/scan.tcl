source $::env(FLOW_SCRIPTS)/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: the design has no scan_en net"
}

# scan twins
# each plain rising-edge flop has a mux-D twin of the same drive and threshold; those twins have only QN,
# which the plain flops share, so the data pins map one to one
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# swap the flops
# the reset synchronizers keep their plain flops, by name
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {[string match ICG* $master_name] || [string match SDFH* $master_name]} {
    continue
  }
  if {[regexp $::env(RESET_SYNC_PATTERN) [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    error "scan: [$inst getName] ($master_name) has no scan twin and is no reset synchronizer"
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    error "scan: no master $twin"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}

# clock gates pass the clock while scan_en is high
# inferred gates come with their test enable tied low; the tie cells left without a load are removed
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      }
    }
    $enable disconnect
  }
  $enable connect $scan_enable
  incr gates
}
foreach tie [lsort -unique $ties] {
  set output [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

puts "scan: $swapped flops swapped to scan flops, [llength $kept] reset synchronizer flops kept, $gates clock gates given scan_en"
if {[llength $kept]} {
  puts "scan: kept [join [lsort $kept] {, }]"
}

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
