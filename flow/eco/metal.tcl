set routed_odb $::env(METAL_START_ODB)
set routed_sdc $::env(METAL_START_SDC)
source $::env(PSE_FLOW)/eco/routed_session.tcl

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set top_layer $::env(METAL_TOP_LAYER)
set low_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > 0 || ([$layer getType] eq "CUT" && [llength $low_layers] > 0)} {
    lappend low_layers [$layer getName]
  }
  if {[$layer getName] eq $top_layer} {
    break
  }
}

# every cell of the start, fill and ties included, as it is
proc cell_state {inst} {
  return [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_state $inst]
}
proc check_cells {step} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name] || [dict get $::start_cells $name] ne [cell_state $inst]} {
      lappend changed $name
    }
  }
  if {[llength $changed] > 0 || [llength [$::block getInsts]] != [dict size $::start_cells]} {
    utl::error FLW 1110 "$step changed cells: [lrange $changed 0 9]"
  }
}

proc inst_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1111 "the start has no instance $name"
  }
  return $inst
}
proc net_named {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match id_* $name]} {
    utl::error FLW 1112 "the start has no net $name"
  }
  lappend ::new_nets $name
  return [odb::dbNet_create $::block $name]
}

# the layers of a net's wire; the decoder's codes for a via, a technology via and the end are 6, 7 and 12
proc wire_layers {net} {
  set layers [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != 12} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      dict set layers [$layer getName] 1
    }
    if {$op == 7} {
      dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
    } elseif {$op == 6} {
      dict set layers [[[$decoder getVia] getTopLayer] getName] 1
    }
  }
  return [dict keys $layers]
}
proc above_top {net} {
  foreach layer [wire_layers $net] {
    if {$layer ni $::low_layers} {
      return 1
    }
  }
  return 0
}

source $::env(PSE_FLOW)/common/routing_layers.tcl
source $::env(PSE_FLOW)/common/global_route.tcl
global_route -start_incremental

# the change: spare pins off their tie nets, register D pins onto the new nets
source $::env(METAL_CHANGE)
set new_nets {}
set touched [dict create]
set used [dict create]
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1113 "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach other [list $old $net] {
    if {$other ne "NULL"} {
      $other setDoNotTouch 0
      dict set ::touched [$other getName] 1
    }
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}
foreach entry $metal_cells {
  set pins [lassign $entry name]
  set cell [inst_named $name]
  if {![string match spare_* $name]} {
    utl::error FLW 1114 "$name is no spare cell"
  }
  foreach {pin net} $pins {
    move_pin $cell $pin [net_named $net]
  }
  dict set used $name $pins
}
foreach entry $metal_registers {
  lassign $entry name pin old new
  set register [inst_named $name]
  set now [[$register findITerm $pin] getNet]
  if {$now eq "NULL" || [$now getName] ne $old} {
    utl::error FLW 1115 "$name/$pin is not on $old in the start"
  }
  move_pin $register $pin [net_named $new]
}
check_cells "the change"

# Only the changed nets lose their wires, and they must lie on the layers that may change.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[above_top $net]} {
    utl::error FLW 1116 "$name has wire above $top_layer, which this change must leave as it is"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(METAL_REPORTS)/metal_congestion.rpt

# The router keeps fixed wires where they are, so every other net with wire above the top layer is
# fixed while the changed nets are routed below it. Nets below it may give way within those layers.
set fixed {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial] && [above_top $net]} {
    $net setWireType FIXED
    lappend fixed $net
  }
}
utl::info FLW 1117 "[llength $fixed] nets with wire above $top_layer are held; [dict size $touched] nets are routed anew"
detailed_route -output_drc $::env(METAL_REPORTS)/metal_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $top_layer
foreach net $fixed {
  $net setWireType ROUTED
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
check_cells "routing"

# no diode may be added, so an antenna fault stops the stage
set antenna_faults [check_antennas -report_file $::env(METAL_REPORTS)/metal_antennas.log]
if {$antenna_faults > 0} {
  utl::error FLW 1118 "$antenna_faults antenna faults on the changed nets"
}
foreach name [dict keys $touched] {
  if {[above_top [$block findNet $name]]} {
    utl::error FLW 1119 "$name was routed above $top_layer"
  }
}

# timing on extracted wires, each corner on its own capacitance
load_corner_parasitics $::env(METAL_REPORTS) metal $::env(METAL_MAX_RULES) $::env(METAL_MIN_RULES)
set setup [worst_slack -max -scene slow]
set hold [worst_slack -min -scene fast]
set id_setup [get_property [lindex [find_timing_paths -path_delay max -scene slow -through [get_nets id_read]] 0] slack]
set id_hold [get_property [lindex [find_timing_paths -path_delay min -scene fast -through [get_nets id_read]] 0] slack]
utl::info FLW 1120 [format "metal-only change: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast); through id_read setup %.3f, hold %.3f" \
  $setup $hold $id_setup $id_hold]
report_checks -path_delay max -scene slow -through [get_nets id_read] -fields {slew cap fanout}
report_checks -path_delay min -scene fast -through [get_nets id_read]
if {$setup < 0 || $hold < 0} {
  utl::error FLW 1121 [format "the change ends with slack: setup %.3f, hold %.3f ns" $setup $hold]
}

# spare cells used, with their distance to the nearest start cell that they join
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set record [open $::env(METAL_RECORD) w]
puts $record "# written by make eco-metal-top (flow/eco/metal.tcl): the cells, nets and layers of the metal-only change"
puts $record "start_instances\t[dict size $start_cells]"
puts $record "end_instances\t[llength [$block getInsts]]"
puts $record "spare_cells_used\t[dict size $used]"
puts $record "nets_new\t[llength $new_nets]"
puts $record "nets_routed_anew\t[dict size $touched]"
puts $record "nets_held\t[llength $fixed]"
puts $record "layers_routed\t[join $low_layers ,]"
puts $record "antenna_faults\t$antenna_faults"
puts $record [format "setup_wns_slow\t%.3f" $setup]
puts $record [format "hold_wns_fast\t%.3f" $hold]
puts $record [format "id_setup_slow\t%.3f" $id_setup]
puts $record [format "id_hold_fast\t%.3f" $id_hold]
foreach name [lsort [dict keys $used]] {
  set cell [$block findInst $name]
  lassign [centre $cell] x y
  set nearest ""
  set distance 1e12
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[string match spare_* [$inst getName]]} {
        continue
      }
      lassign [centre $inst] ox oy
      set d [expr {hypot($ox - $x, $oy - $y) / $units}]
      if {$d < $distance} {
        set distance $d
        set nearest [$inst getName]
      }
    }
  }
  if {$nearest eq ""} {
    set distance -
    set nearest -
  } else {
    set distance [format %.1f $distance]
  }
  puts $record "used\t$name\t[[$cell getMaster] getName]\t$distance\t$nearest\t[dict get $used $name]"
}
foreach name [lsort [dict keys $touched]] {
  puts $record "routed\t$name"
}
close $record

write_db $::env(METAL_ODB)
