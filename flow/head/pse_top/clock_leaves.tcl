# After a routed round's repairs, which move cells along late paths: a register whose clock pin the moves
# left with an edge slower than ROUTED_CLOCK_SLEW at slow gets its leaf driver sized up within its family,
# to the smallest size that brings every pin of that leaf within the limit, or the largest, and a pin
# still beyond it gets a buffer (ROUTED_CLOCK_BUFFER) beside it, for detailed placement to legalize. On the layout
# of the mended handshake the third round moved a copy of u_feeder3.front_select_q[2] 250 um from its
# leaf inverter, an sg13g2_inv_1, and sign-off read 560 ps at that pin at typical (limit 150 ps). The
# wires are estimated from placement here, since the round routes and extracts again after this step.
set limit $::env(ROUTED_CLOCK_SLEW)
set families {
  sg13g2_inv_ {1 2 4 8 16}
  sg13g2_buf_ {1 2 4 8 16}
}
estimate_parasitics -placement

proc leaf_slews {} {
  set slow_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::env(ROUTED_CLOCK_SLEW)} {
      lappend slow_pins $pin
    }
  }
  return $slow_pins
}

# the slowest edge at an input pin of a net
proc leaf_worst {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
    }
  }
  return $worst
}

set sized 0
set left 0
set buffered 0
set slow_pins [leaf_slews]
set drivers [dict create]
foreach pin $slow_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [[$net getFirstOutput] getInst]
  dict set drivers [$driver getName] $driver
}
dict for {name driver} $drivers {
  set master [[$driver getMaster] getName]
  set family ""
  foreach {prefix sizes} $families {
    if {[regexp "^${prefix}(\\d+)\$" $master -> size] && [lsearch -exact $sizes $size] >= 0} {
      set family $prefix
      set larger [lrange $sizes [expr {[lsearch -exact $sizes $size] + 1}] end]
    }
  }
  if {$family eq ""} {
    utl::warn FLW 1410 "clock leaf $name ($master) drives a pin over [format %.3f $limit] ns and is no buffer or inverter of the tree; left as it is"
    incr left
    continue
  }
  set net [[$driver findITerm [expr {$family eq "sg13g2_inv_" ? "Y" : "X"}]] getNet]
  set size ""
  foreach size $larger {
    replace_cell $driver ${family}$size
    estimate_parasitics -placement
    if {[leaf_worst $net] <= $limit} {
      break
    }
  }
  # Where the wire alone is too long for the largest driver, each pin beyond the limit gets a buffer
  # beside it on a net of its own.
  set worst [leaf_worst $net]
  if {$worst > $limit} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [get_property [sta::db_to_sta_pin $iterm] slew_max] <= $limit} {
        continue
      }
      set sink [$iterm getInst]
      set block [ord::get_db_block]
      # a plain name: the database keeps a register's bus bits escaped, which extracted wires cannot carry
      regsub -all {[^A-Za-z0-9_]+} "[$driver getName]_near_[$sink getName]" _ buffer_name
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ROUTED_CLOCK_BUFFER)] $buffer_name]
      set near [odb::dbNet_create $block ${buffer_name}_n]
      $near setSigType CLOCK
      $iterm disconnect
      $iterm connect $near
      [$buffer findITerm X] connect $near
      [$buffer findITerm A] connect $net
      lassign [$sink getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr buffered
    }
    estimate_parasitics -placement
    set worst [leaf_worst $net]
  }
  utl::info FLW 1411 [format "clock leaf %s: %s to %s%s, worst pin edge %.3f ns at slow" $name $master $family $size $worst]
  incr sized
}
utl::info FLW 1412 "clock leaves: [llength $slow_pins] register clock pins over [format %.3f $limit] ns, $sized leaf drivers sized up, $buffered pins buffered beside them, $left left"
