set routed_odb $::env(ECO_START_ODB)
set routed_sdc $::env(ECO_START_SDC)
source $::env(PSE_FLOW)/eco/routed_session.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set start_insts [llength [$block getInsts]]
set start_nets [llength [$block getNets]]

# the database's names, without the escapes of bus bits
set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [string map {\\ {}} [$inst getName]] $inst
}
proc eco_inst {name} {
  if {![dict exists $::inst_by_name $name]} {
    utl::error FLW 1001 "the routed database has no instance $name"
  }
  return [dict get $::inst_by_name $name]
}

# The router follows every net whose pins change from here to the end of the incremental session.
source $::env(PSE_FLOW)/common/routing_layers.tcl
source $::env(PSE_FLOW)/common/global_route.tcl
global_route -start_incremental

# the cones of the changed registers, from the new netlist
source $::env(ECO_CONES)
set touched [dict create]
set nets [dict create]
set registers {}
foreach entry $eco_registers {
  lappend registers [eco_inst [lindex $entry 0]]
}
set anchor_x 0
set anchor_y 0
foreach register $registers {
  lassign [$register getLocation] x y
  incr anchor_x $x
  incr anchor_y $y
}
set anchor_x [expr {$anchor_x / [llength $registers]}]
set anchor_y [expr {$anchor_y / [llength $registers]}]

# A cone input is taken from its register's buffer tree where a copy runs closest to the changed
# registers, as the 1.0 cone was: the register's own pin can lie across the die.
proc nearest_copy {net} {
  set best $net
  set best_distance [net_distance $net]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm X]
      set copy [$output getNet]
      if {$copy eq "NULL"} {
        continue
      }
      set distance [net_distance $copy]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
      lappend pending $copy
    }
  }
  return $best
}
proc net_distance {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      return [expr {abs($x - $::anchor_x) + abs($y - $::anchor_y)}]
    }
  }
  return 1e12
}

foreach entry $eco_boundary {
  lassign $entry key kind owner pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $owner]
    if {$bterm eq "NULL"} {
      utl::error FLW 1002 "the routed database has no port $owner"
    }
    set net [$bterm getNet]
  } else {
    set iterm [[eco_inst $owner] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 1003 "$owner/$pin is not wired in the routed database"
    }
    set net [nearest_copy [$iterm getNet]]
  }
  dict set nets $key $net
  dict set touched [$net getName] $net
}

set added {}
set added_nets {}
foreach entry $eco_cells {
  lassign $entry name master source wiring
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$cell eq "NULL"} {
    utl::error FLW 1004 "cannot add $name ($master)"
  }
  lappend added $cell
  foreach {pin key} $wiring {
    if {![dict exists $nets $key]} {
      set net [odb::dbNet_create $block $key]
      lappend added_nets $net
      dict set nets $key $net
      dict set touched $key $net
    }
    [$cell findITerm $pin] connect [dict get $nets $key]
  }
}

# each register's D pin moves to its new cone; what fed it before is swept while it drives nothing
set old_nets {}
foreach entry $eco_registers {
  lassign $entry name pin key
  set register [eco_inst $name]
  set iterm [$register findITerm $pin]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $key]
}

# antenna diodes are no loads, and go with their net
proc is_diode {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"}]
}
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {([$iterm isInputSignal] || [$iterm isClocked]) && ![is_diode $iterm]} {
      return 1
    }
  }
  return 0
}
set removed {}
set destroyed [dict create]
set pending $old_nets
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $destroyed $net] || [has_loads $net]} {
    continue
  }
  set driver ""
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[is_diode $iterm]} {
      lappend diodes [$iterm getInst]
    }
  }
  foreach diode $diodes {
    lappend removed [list [$diode getName] [[$diode getMaster] getName]]
    odb::dbInst_destroy $diode
  }
  dict unset touched [$net getName]
  dict set destroyed $net 1
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock] || [$driver isDoNotTouch]} {
    continue
  }
  set live 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && [has_loads $other]} {
      set live 1
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $other
    }
  }
  if {$live} {
    continue
  }
  lappend removed [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  foreach other $inputs {
    dict set touched [$other getName] $other
    lappend pending $other
  }
}

# Fill makes way for the new cells and goes back in the same gaps afterwards.
remove_fillers
set old_status [dict create]
set old_place [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    dict set old_status [$inst getName] [$inst getPlacementStatus]
    dict set old_place [$inst getName] [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}

# each new cell starts at the middle of what it connects to, then is legalized
proc connected_middle {cell} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set old_net [expr {[lsearch -exact $::added_nets $net] < 0}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$old_net && ![$other isOutputSignal]} {
        continue
      }
      if {$inst ne $cell && [$inst isPlaced]} {
        lassign [$inst getLocation] ox oy
        incr x $ox
        incr y $oy
        incr count
      }
    }
  }
  return [list $count $x $y]
}
foreach cell $added {
  $cell setLocation $anchor_x $anchor_y
}
for {set round 0} {$round < 4} {incr round} {
  foreach cell $added {
    $cell setPlacementStatus NONE
  }
  foreach cell $added {
    lassign [connected_middle $cell] count x y
    if {$count > 0} {
      $cell setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
    $cell setPlacementStatus PLACED
  }
}

# every start cell stays where it was, as it was
proc check_start_cells {step} {
  set moved {}
  foreach {name place} $::old_place {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    utl::error FLW 1005 "$step changed [llength $moved] start cells: [lrange $moved 0 9]"
  }
}

# Legalization moves the new cells only: every cell of the start is locked around it.
proc lock_start_cells {lock} {
  foreach {name status} $::old_status {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {$lock} {
      $inst setPlacementStatus LOCKED
    } else {
      $inst setPlacementStatus $status
    }
  }
}
proc legalize {} {
  lock_start_cells 1
  detailed_placement
  check_start_cells "legalization"
  lock_start_cells 0
}

# Spare cells for later changes in metal only take their sites first, so that the new cells, fewer and
# bound to their registers, are legalized around them.
foreach cell $added {
  $cell setPlacementStatus NONE
}
set spares {}
if {[info exists ::env(SPARE_CELLS_TCL)] && $::env(SPARE_CELLS_TCL) ne ""} {
  source $::env(SPARE_CELLS_TCL)
}
foreach cell $added {
  $cell setPlacementStatus PLACED
}
legalize

# Repair sizes and buffers the new cells alone: the start's cells, and every net that touches none
# of the new cells, are left as they are.
proc repair_new_cells {args} {
  set held {}
  foreach {name status} $::old_status {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  set free [dict create]
  foreach cell $::added {
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set free [$iterm getNet] 1
      }
    }
  }
  foreach net [$::block getNets] {
    if {![dict exists $free $net] && ![$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  lock_start_cells 1
  repair_design
  check_start_cells "repair_design"
  repair_timing -setup -skip_buffer_removal {*}$args
  check_start_cells "repair_timing"
  lock_start_cells 0
  foreach net $held {
    $net setDoNotTouch 0
  }
  foreach {name status} $::old_status {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 0
    }
  }
  set ::added {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::old_status $name] && ![dict exists $::spare_names $name]} {
      lappend ::added $inst
    }
  }
  legalize
  check_placement -verbose
}

# Only the nets whose pins changed lose their wires. Repair may have taken nets away again, so they
# are found by name.
proc reroute_changed_nets {} {
  foreach cell [concat $::added $::spares] {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      dict unset ::touched $name
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/eco_congestion.rpt
  set route_args [list -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas -ratio_margin 30
    detailed_route {*}$route_args
  }
  check_start_cells "rerouting"
}

# timing on extracted wires, each corner on its own capacitance; gives the slow corner's setup slack
proc time_corners {stage} {
  load_corner_parasitics $::env(ECO_REPORTS) eco $::env(ECO_MAX_RULES) $::env(ECO_MIN_RULES)
  foreach scene {slow fast} {
    utl::info FLW 1010 [format "eco %s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  return [worst_slack -max -scene slow]
}

set spare_names [dict create]
foreach spare $spares {
  dict set spare_names [$spare getName] 1
}
estimate_parasitics -placement
repair_new_cells -setup_margin $::env(ECO_SETUP_MARGIN)
global_connect
reroute_changed_nets

# A round on extracted wires mends what the estimates missed, and routes its cells the same way.
set setup [time_corners routed]
for {set round 1} {$round <= 2 && $setup < $::env(ECO_SETUP_MARGIN)} {incr round} {
  global_route -start_incremental
  repair_new_cells -setup_margin $::env(ECO_SETUP_MARGIN)
  global_connect
  reroute_changed_nets
  set setup [time_corners "round $round"]
}
set antenna_faults [check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_start_cells "the ECO"

# figures of the change
set end_insts [llength [$block getInsts]]
set end_nets [llength [$block getNets]]
set report [open $::env(ECO_RECORD) w]
puts $report "start_instances\t$start_insts"
puts $report "end_instances\t$end_insts"
puts $report "cone_cells_added\t[llength $added]"
puts $report "spare_cells_added\t[llength $spares]"
puts $report "cells_removed\t[llength $removed]"
puts $report "start_nets\t$start_nets"
puts $report "end_nets\t$end_nets"
puts $report "nets_rerouted\t[dict size $touched]"
puts $report [format "nets_unchanged_share\t%.5f" [expr {1.0 - double([dict size $touched]) / $end_nets}]]
puts $report "antenna_faults\t$antenna_faults"
foreach entry $removed {
  puts $report "removed\t[join $entry \t]"
}
foreach cell $added {
  lassign [$cell getLocation] x y
  puts $report "added\t[$cell getName]\t[[$cell getMaster] getName]\t$x\t$y"
}
foreach name [lsort [dict keys $touched]] {
  puts $report "rerouted\t$name"
}
close $report

set setup [time_corners filled]
set hold [worst_slack -min -scene fast]
if {$setup < 0 || $hold < 0} {
  utl::error FLW 1011 [format "the ECO ends with slack: setup %.3f, hold %.3f ns" $setup $hold]
}
report_checks -path_delay max -group_path_count 3 -through [lindex $added 0]
write_db $::env(ECO_ODB)
