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

# Places the buffers of a hang chain evenly on the way from the tree net's driver to the pin, north or
# south first and then along the pin's row: the SRAM pins face the read channels, which run east to west
# between the macros, so the chain keeps to the gap east of the SRAM column and to the channel.
proc place_chain {chain from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [llength $chain]
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$count == 1 ? 0 : $length * $i / double($count)}]
    if {$along <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
      set y $y1
    }
    [lindex $chain $i] setLocation [expr {round($x)}] [expr {round($y)}]
    [lindex $chain $i] setPlacementStatus PLACED
  }
}

proc chain_input {buffer} {
  foreach other [$buffer getITerms] {
    if {[$other isInputSignal]} {
      return $other
    }
  }
}

# Moves a clock pin onto a chain of buffers of its own, fed from the tree net above the given sinks whose
# arrival puts the pin nearest the advance on the mean of the reference pins. The chain has a buffer
# every HANG_SPAN um from the net's driver to the pin, which holds the pin's slew where the net at the
# right time lies far from it, and keeps that wire off the register tree. The first buffer of a longer
# chain is a small one, which loads the tree net little. A try whose pin slew is over HANG_MAX_SLEW
# stands only where no other does. A tree net that already drives 8 pins is passed over, so that
# the fan-out limit holds on the clock too.
proc hang_clock_pin {term references sinks advance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$::env(HANG_SPAN) * $dbu}]
  set master [[ord::get_db] findMaster $::env(HANG_BUFFER)]
  set tap_master [[ord::get_db] findMaster $::env(HANG_TAP_BUFFER)]
  set target [expr {[lindex [clock_spread $references slow] 0] - $advance}]
  lassign [$term getAvgXY] found pin_x pin_y

  set candidates {}
  foreach pin $sinks {
    foreach net [tree_nets_above $pin] {
      if {[dict exists $candidates $net] || [llength [$net getITerms]] > 8} {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      set stages [expr {max(1, int(ceil((abs($pin_x - $x) + abs($pin_y - $y)) / $span)))}]
      set load [lindex [lmap other [$net getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }] 0]
      dict set candidates $net [list [clock_arrival [sta::db_to_sta_pin $load] slow] $stages [list $x $y]]
    }
  }
  if {[dict size $candidates] == 0} {
    set seen {}
    foreach net [tree_nets_above [lindex $sinks 0]] {
      lappend seen "[$net getName] ([llength [$net getITerms]] pins)"
    }
    utl::error FLW 965 "no free clock tree net above the registers of [[$term getInst] getName]: [join $seen {, }]"
  }

  # the chain, long enough for the farthest candidate
  set base [string map {.u_macro {} . _ $ _ / _} [[$term getInst] getName]]
  set most [tcl::mathfunc::max {*}[lmap {net data} $candidates { lindex $data 1 }]]
  set chain {}
  set nets {}
  for {set i 0} {$i < $most} {incr i} {
    set buffer [odb::dbInst_create $block [expr {$i ? $master : $tap_master}] "${base}_clock_buf[expr {$i ? $i : {}}]"]
    set net [odb::dbNet_create $block "${base}_clock[expr {$i ? $i : {}}]"]
    $net setSigType CLOCK
    foreach other [$buffer getITerms] {
      if {[$other isOutputSignal]} {
        $other connect $net
      }
    }
    lappend chain $buffer
    lappend nets $net
  }
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }

  # Try the net whose arrival with its chain lies nearest the target, until within 0.05 ns; each try
  # gives the chain's delay a stage for ranking the nets left.
  set stage_delay $::env(HANG_STAGE_DELAY)
  set best {}
  for {set try 0} {$try < 8 && [dict size $candidates] > 0} {incr try} {
    set net [lindex [lsort -real -index 1 [lmap {net data} $candidates {
      list $net [expr {abs([lindex $data 0] + $stage_delay * [lindex $data 1] - $target)}]
    }]] 0 0]
    lassign [dict get $candidates $net] time stages from
    dict unset candidates $net
    set used [lrange $chain 0 [expr {$stages - 1}]]
    [lindex $chain 0] swapMaster [expr {$stages == 1 ? $master : $tap_master}]
    foreach buffer $chain {
      set input [chain_input $buffer]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
    }
    if {[$term getNet] ne "NULL"} {
      $term disconnect
    }
    [chain_input [lindex $used 0]] connect $net
    for {set i 1} {$i < $stages} {incr i} {
      [chain_input [lindex $used $i]] connect [lindex $nets [expr {$i - 1}]]
    }
    $term connect [lindex $nets [expr {$stages - 1}]]
    place_chain $used $from [list $pin_x $pin_y]
    estimate_parasitics -placement
    set at_pin [clock_arrival [sta::db_to_sta_pin $term] slow]
    set stage_delay [expr {($at_pin - $time) / $stages}]
    set measured [expr {[lindex [clock_spread $references slow] 0] - $at_pin}]
    set slew [get_property [sta::db_to_sta_pin $term] slew_max_rise]
    set score [expr {abs($measured - $advance) + ($slew > $::env(HANG_MAX_SLEW) ? 10 : 0)}]
    if {$best eq "" || $score < [lindex $best 4]} {
      set best [list $net $measured $stages $from $score]
    }
    if {$score <= 0.05} {
      break
    }
  }

  # the best try again, and the buffers that it does not use taken out
  lassign $best net measured stages from
  [lindex $chain 0] swapMaster [expr {$stages == 1 ? $master : $tap_master}]
  foreach buffer $chain {
    set input [chain_input $buffer]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
  }
  $term disconnect
  set used [lrange $chain 0 [expr {$stages - 1}]]
  [chain_input [lindex $used 0]] connect $net
  for {set i 1} {$i < $stages} {incr i} {
    [chain_input [lindex $used $i]] connect [lindex $nets [expr {$i - 1}]]
  }
  $term connect [lindex $nets [expr {$stages - 1}]]
  place_chain $used $from [list $pin_x $pin_y]
  foreach buffer [lrange $chain $stages end] spare [lrange $nets $stages end] {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $spare
  }
  foreach buffer $used {
    set_dont_touch [get_cells [$buffer getName]]
  }
  estimate_parasitics -placement
  utl::info FLW 962 [format "%s/%s from %s through %d buffers, %.3f ns ahead of %d reference pins, slew %.3f ns" \
    [[$term getInst] getName] [[$term getMTerm] getName] [$net getName] $stages $measured [llength $references] \
    [get_property [sta::db_to_sta_pin $term] slew_max_rise]]
}

# SRAM clocks ahead of their read registers
proc sram_reads {name} {
  set reads {}
  foreach pin [get_fanout -flat -endpoints_only -from [get_pins -of_objects [get_cells $name] -filter "direction == output"]] {
    if {![get_property $pin is_port]} {
      lappend reads [get_property $pin instance]
    }
  }
  return [clock_pins_of $reads]
}

# trim first, so that the hung pins get their advance from the trimmed tree
source $::env(PSE_FLOW)/common/clock_tree_trim.tcl
foreach name $::sram_clock_pins {
  set reads [sram_reads $name]
  hang_clock_pin [[$block findInst $name] findITerm A_CLK] $reads $reads $::env(SRAM_CLOCK_ADVANCE)
}

# Reset synchronizer launched early, where RESET_SYNC_ADVANCE asks for it
if {$::env(RESET_SYNC_ADVANCE) > 0} {
  set registers [clock_pins_of [get_cells -of_objects [all_registers -rise_clock clk -edge_triggered -clock_pins]]]
  foreach pin [clock_pins_of [get_cells $::env(RESET_SYNC_CELLS)]] {
    hang_clock_pin [sta::sta_to_db_pin $pin] $registers [list $pin] $::env(RESET_SYNC_ADVANCE)
  }
}
source $::env(PSE_FLOW)/common/clock_balance.tcl
report_clock_figures tree

source $::env(PSE_FLOW)/common/scan_reorder.tcl

# repair with the port budgets counted from the tree
source $::env(PSE_FLOW)/common/load_constraints.tcl
estimate_parasitics -placement
source $::env(PSE_FLOW)/common/tree_repair.tcl
estimate_parasitics -placement
source $::env(PSE_FLOW)/pse_top/shift_setup.tcl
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
