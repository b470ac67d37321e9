set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Chains by number and clock port. SCAN_CHAIN_CLOCKS pairs each chain with the clock whose flops it
# takes; without it, chains 0 upward share all scan flops. A chain whose scan output is driven by a
# hardened block's scan output passes through that block, and its own flops follow the block's, so
# that the block's scan inputs stay on their ports as in the RTL and equivalence still holds there.
if {[info exists ::env(SCAN_CHAIN_CLOCKS)]} {
  set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
} else {
  set chain_clocks {}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    lappend chain_clocks $chain *
  }
}

# Removes cells left driving nothing once a scan output has been taken over, such as the tie cell and
# buffers that held it at 0 in the netlist.
proc drop_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    drop_dangling $input
  }
}

# Follows a clock pin back through buffers and clock gates to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Scan flops with their clock ports and placed centres. Spare flops have their clock on a tie cell
# until a metal-only change uses them, so they join no chain.
set flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
    continue
  }
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [clock_port [$inst findITerm CLK]]]
  }
}
set flops [lsort -integer -index 1 $flops]

# A synchronizer's first stage is followed in its chain by its own second stage, so that no chain ends
# on it and its output reaches no other flop.
set second_stage [dict create]
foreach flop $flops {
  set inst [lindex $flop 0]
  if {![string match {*sync*.stage1*} [$inst getName]]} {
    continue
  }
  set next ""
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
      set next [$load getInst]
    }
  }
  if {$next eq ""} {
    utl::error FLW 924 "no second stage after [$inst getName]"
  }
  dict set second_stage $inst $next
}
set followers [dict values $second_stage]

# flops inside each hardened block's chains, from the block's own stitching report
set block_lengths [dict create]
if {[info exists ::env(SCAN_BLOCK_REPORTS)]} {
  foreach {master path} $::env(SCAN_BLOCK_REPORTS) {
    if {![file readable $path]} {
      utl::error FLW 926 "scan report $path of $master not found"
    }
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
      if {[llength $line] == 2} {
        dict incr block_lengths "$master [lindex $line 0]"
      }
    }
    close $handle
  }
}

# the block scan output that drives a chain's port, if any, with that block chain's length
proc through_block {chain} {
  upvar block_lengths block_lengths
  set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return {}
  }
  foreach iterm [[$port getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] || ![regexp {^scan_out\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
      continue
    }
    if {![dict exists $block_lengths "[$master getName] $index"]} {
      utl::error FLW 927 "no scan report gives chain $index of [$master getName] ([[$iterm getInst] getName])"
    }
    return [list $iterm [dict get $block_lengths "[$master getName] $index"]]
  }
  return {}
}

# whether a block takes the given clock port on one of its inputs, as it does before the clock tree
proc clocked_by {inst clock} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && $clock in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      return 1
    }
  }
  return 0
}

set core [$block getCoreArea]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set total_length 0
set clocks [lsort -unique [lmap {chain clock} $chain_clocks {set clock}]]
if {"*" ni $clocks} {
  foreach flop $flops {
    if {[lindex $flop 3] ni $clocks} {
      utl::error FLW 925 "no chain for [[lindex $flop 0] getName] on clock '[lindex $flop 3]'"
    }
  }
}
foreach clock $clocks {
  set chains [lmap {chain chain_clock} $chain_clocks {
    if {$chain_clock ne $clock} continue
    set chain
  }]
  set domain {}
  foreach flop $flops {
    if {[lindex $flop 0] ni $followers && ($clock eq "*" || [lindex $flop 3] eq $clock)} {
      lappend domain $flop
    }
  }
  set count [llength $domain]
  if {$count < 2 * [llength $chains]} {
    utl::error FLW 920 "only $count scan flops on $clock for [llength $chains] chains"
  }

  # Flops are dealt one at a time to the chain that is shortest so far, block flops counted, so that
  # the chains of a domain come out equal. A first stage counts twice, as its second stage follows it.
  set through {}
  set totals {}
  foreach chain $chains {
    set passage [through_block $chain]
    if {[llength $passage] && $clock ne "*" && ![clocked_by [[lindex $passage 0] getInst] $clock]} {
      utl::error FLW 929 "chain $chain on $clock passes through [[[lindex $passage 0] getInst] getName], which $clock does not clock"
    }
    lappend through $passage
    lappend totals [expr {[llength $passage] ? [lindex $passage 1] : 0}]
  }
  set weight 0
  foreach flop $domain {
    incr weight [expr {[dict exists $second_stage [lindex $flop 0]] ? 2 : 1}]
  }
  set shares [lrepeat [llength $chains] 0]
  for {set dealt 0} {$dealt < $weight} {incr dealt} {
    set shortest 0
    for {set index 1} {$index < [llength $chains]} {incr index} {
      if {[lindex $totals $index] < [lindex $totals $shortest]} {
        set shortest $index
      }
    }
    lset totals $shortest [expr {[lindex $totals $shortest] + 1}]
    lset shares $shortest [expr {[lindex $shares $shortest] + 1}]
  }

  set low [$core yMax]
  set high [$core yMin]
  foreach flop $domain {
    set low [expr {min($low, [lindex $flop 2])}]
    set high [expr {max($high, [lindex $flop 2])}]
  }
  set height [expr {max($high - $low, $dbu)}]

  # Each chain takes its share of the flops in a strip from west to east. It runs up the strip's
  # west half and down its east half, so both ends lie at the south edge by the scan pins, and each half
  # is walked in serpentine bands whose height keeps the chain's wire shortest.
  set first 0
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set last $first
    set taken 0
    while {$last < $count && ($taken < [lindex $shares $index] || $index == [llength $chains] - 1)} {
      incr taken [expr {[dict exists $second_stage [lindex $domain $last 0]] ? 2 : 1}]
      incr last
    }
    set strip [lrange $domain $first [expr {$last - 1}]]
    set first $last
    set passage [lindex $through $index]
    if {[llength $strip] == 0} {
      if {[llength $passage] == 0} {
        utl::error FLW 928 "chain $chain on $clock gets no flops"
      }
      utl::info FLW 922 "scan chain $chain: no flops of its own, [lindex $passage 1] in [[[lindex $passage 0] getInst] getName]"
      continue
    }
    set middle [expr {[llength $strip] / 2}]
    set order {}
    foreach half [list [lrange $strip 0 [expr {$middle - 1}]] [lrange $strip $middle end]] direction {up down} {
      if {[llength $half] == 0} {
        continue
      }
      set half_width [expr {max([lindex $half end 1] - [lindex $half 0 1], $dbu)}]
      set band [expr {max(int(sqrt(3.0 * $height * $half_width / [llength $half])), 1)}]
      set banded {}
      foreach flop $half {
        lassign $flop inst x y
        set row [expr {$direction eq "up" ? ($y - $low) / $band : -(($y - $low) / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend banded [list $inst $row $along]
      }
      foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $banded]] {
        lappend order [lindex $flop 0]
        if {[dict exists $second_stage [lindex $flop 0]]} {
          lappend order [dict get $second_stage [lindex $flop 0]]
        }
      }
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 921 "scan ports of chain $chain not found"
    }
    # The block's output moves to a net of its own, since the port's net goes to the chain's last flop.
    if {[llength $passage]} {
      set block_pin [lindex $passage 0]
      $block_pin disconnect
      set net [odb::dbNet_create $block "scan_chain${chain}_[[$block_pin getInst] getName]"]
      $block_pin connect $net
    } else {
      set net [$scan_in getNet]
    }
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }

    set previous ""
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      if {$previous ne ""} {
        set total_length [expr {$total_length + abs([lindex [$inst getLocation] 0] - [lindex [$previous getLocation] 0])
          + abs([lindex [$inst getLocation] 1] - [lindex [$previous getLocation] 1])}]
      }
      set output [$inst findITerm Q]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
        $output connect $net
      }
      puts $report "$chain [$inst getName]"
      set previous $inst
    }

    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tied ne "NULL"} {
      drop_dangling $tied
    }
    if {[llength $passage]} {
      utl::info FLW 922 "scan chain $chain: [lindex $passage 1] in [[[lindex $passage 0] getInst] getName], then [llength $order] flops"
    } else {
      utl::info FLW 922 "scan chain $chain: [llength $order] flops"
    }
  }
}
close $report
utl::info FLW 923 [format "scan chains stitched, %.0f um of chain wire by placed distance" \
  [expr {$total_length / double($dbu)}]]
