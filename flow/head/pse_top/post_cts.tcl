source $::env(PSE_FLOW)/pse_top/clock_figures.tcl
source $::env(PSE_FLOW)/common/load_constraints.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# Tree nets from a sink up through buffers, inverters and clock gates that carry the clock's own edge.
# A net below a gate carries the gated clock, so only nets above the topmost gate on the way count, and
# a net behind an odd number of inverters carries the inverted clock and does not count.
proc tree_nets_above {pin} {
  set nets {}
  set inverted 0
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set nets {}
      set inverted 0
      set net [[[$driver getInst] findITerm CLK] getNet]
      continue
    }
    if {!$inverted} {
      lappend nets $net
    }
    if {[string match sg13g2_inv* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf* $master]} {
      break
    }
    set input [lindex [lmap term [[$driver getInst] getITerms] {
      expr {[$term isInputSignal] ? $term : [continue]}
    }] 0]
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return $nets
}

# Moves a clock pin onto a buffer of its own, fed from the tree net above the given sinks whose arrival
# puts the pin nearest the advance on the mean of the reference pins. A tree net that already drives
# 8 pins is passed over, so that the fan-out limit holds on the clock too. The buffer sits at the
# net's driver, which keeps the long wire to the pin off the register tree.
proc hang_clock_pin {term references sinks advance} {
  set block [ord::get_db_block]
  set target [expr {[lindex [clock_spread $references slow] 0] - $advance}]
  set candidates {}
  foreach pin $sinks {
    foreach net [tree_nets_above $pin] {
      if {[dict exists $candidates $net] || [llength [$net getITerms]] > 8} {
        continue
      }
      set load [lindex [lmap other [$net getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }] 0]
      dict set candidates $net [clock_arrival [sta::db_to_sta_pin $load] slow]
    }
  }

  if {[dict size $candidates] == 0} {
    set seen {}
    foreach net [tree_nets_above [lindex $sinks 0]] {
      lappend seen "[$net getName] ([llength [$net getITerms]] pins)"
    }
    utl::error FLW 965 "no free clock tree net above the registers of [[$term getInst] getName]: [join $seen {, }]"
  }
  # the new buffer takes the master of the tree buffers above the sinks
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  foreach net [dict keys $candidates] {
    set master [[[$net getFirstOutput] getInst] getMaster]
    if {[string match sg13g2_buf* [$master getName]]} {
      set buffer_master $master
      break
    }
  }
  set base [string map {.u_macro {} . _ $ _ / _} [[$term getInst] getName]]
  set buffer [odb::dbInst_create $block $buffer_master "${base}_clock_buf"]
  set buffer_net [odb::dbNet_create $block "${base}_clock"]
  $buffer_net setSigType CLOCK
  foreach other [$buffer getITerms] {
    if {[$other isOutputSignal]} {
      $other connect $buffer_net
    } elseif {[$other isInputSignal]} {
      set buffer_input $other
    }
  }
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $buffer_net

  # try the nets nearest the target until the measured advance is within 0.1 ns
  set ranked [lsort -real -index 1 [lmap {net time} $candidates { list $net [expr {abs($time + 0.1 - $target)}] }]]
  set best {}
  foreach candidate [lrange $ranked 0 5] {
    set net [lindex $candidate 0]
    $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    $buffer_input connect $net
    estimate_parasitics -placement
    set measured [expr {[lindex [clock_spread $references slow] 0] - [clock_arrival [sta::db_to_sta_pin $term] slow]}]
    if {$best eq "" || abs($measured - $advance) < abs([lindex $best 1] - $advance)} {
      set best [list $net $measured]
    }
    if {abs($measured - $advance) <= 0.1} {
      break
    }
    $buffer_input disconnect
  }
  if {[$buffer_input getNet] ne [lindex $best 0]} {
    if {[$buffer_input getNet] ne "NULL"} {
      $buffer_input disconnect
    }
    $buffer setLocation {*}[[[[lindex $best 0] getFirstOutput] getInst] getLocation]
    $buffer_input connect [lindex $best 0]
  }
  set_dont_touch [get_cells [$buffer getName]]
  utl::info FLW 962 [format "%s/%s from %s, %.3f ns ahead of %d reference pins" [[$term getInst] getName] \
    [[$term getMTerm] getName] [[lindex $best 0] getName] [lindex $best 1] [llength $references]]
}

# SRAM clocks ahead of their read registers
foreach name $::sram_clock_pins {
  set reads {}
  foreach pin [get_fanout -flat -endpoints_only -from [get_pins -of_objects [get_cells $name] -filter "direction == output"]] {
    if {![get_property $pin is_port]} {
      lappend reads [get_property $pin instance]
    }
  }
  set reads [clock_pins_of $reads]
  hang_clock_pin [[$block findInst $name] findITerm A_CLK] $reads $reads $::env(SRAM_CLOCK_ADVANCE)
}

# Reset synchronizer launched early
# The core reset runs from its synchronizer to the relays across the die, and its recovery check
# binds, so the synchronizer's clock leaves the tree earlier by RESET_SYNC_ADVANCE. Its own inputs
# come from the stage beside it and have most of a period to spare.
set registers [clock_pins_of [get_cells -of_objects [all_registers -rise_clock clk -edge_triggered -clock_pins]]]
foreach pin [clock_pins_of [get_cells $::env(RESET_SYNC_CELLS)]] {
  hang_clock_pin [sta::sta_to_db_pin $pin] $registers [list $pin] $::env(RESET_SYNC_ADVANCE)
}
estimate_parasitics -placement
report_clock_figures tree

source $::env(PSE_FLOW)/common/clock_tree_trim.tcl
source $::env(PSE_FLOW)/common/scan_reorder.tcl

# repair with the port budgets counted from the tree
source $::env(PSE_FLOW)/common/load_constraints.tcl
estimate_parasitics -placement
source $::env(PSE_FLOW)/common/tree_repair.tcl
estimate_parasitics -placement
source $::env(PSE_FLOW)/common/shift_hold.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_figures repaired
foreach scene {slow fast} {
  utl::info FLW 963 [format "after tree %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
