# Evens out the trimmed tree once the SRAM and synchronizer pins hang from it. The driver of each net
# that a hung chain taps is sized up first, for the load that the chain added there. Then the
# registers of each leaf net, gated or free, are pulled toward their clock's mean: a late leaf's driver
# is sized up, or the driver above it where the leaf hangs from a clock gate, and an early leaf's
# driver is sized down, or gets a delay buffer ahead of its registers at the smallest size. An edit
# stands only where the clock's skew does not grow and the registers' summed distance from the mean
# falls. The trim's procedures and tables are shared (clock_tree_trim.tcl runs first).
global balance_larger balance_smaller balance_added skew_bound
set balance_window $::env(CLOCK_BALANCE_WINDOW)
set balance_target $::env(CLOCK_BALANCE_SKEW)

set balance_larger {}
set balance_smaller {}
foreach cell [get_lib_cells *] {
  if {[regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} [get_name $cell] -> family drive]} {
    dict lappend balance_sizes $family [list $drive [get_name $cell]]
  }
}
dict for {family list} $balance_sizes {
  set list [lsort -unique -integer -index 0 $list]
  for {set i 1} {$i < [llength $list]} {incr i} {
    dict set balance_smaller [lindex $list $i 1] [lindex $list [expr {$i - 1}] 1]
    dict set balance_larger [lindex $list [expr {$i - 1}] 1] [lindex $list $i 1]
  }
}

# leaf nets of a clock with the mean offset of their registers
proc balance_leaves {clock mean} {
  set leaves {}
  dict for {pin time} $::trim_arrivals {
    if {[dict get $::trim_register_pins $pin] ne $clock} {
      continue
    }
    dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] [expr {$time - $mean}]
  }
  return [lmap {net offsets} $leaves {
    list $net [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  }]
}

# skew and the registers' summed distance from the mean, which an edit must not raise and lower
proc balance_figures {clock} {
  lassign [dict get [trim_spread] $clock] skew mean
  set distance 0.0
  dict for {pin time} $::trim_arrivals {
    if {[dict get $::trim_register_pins $pin] eq $clock} {
      set distance [expr {$distance + abs($time - $mean)}]
    }
  }
  return [list $skew $distance]
}

proc balance_better {before clock} {
  lassign $before skew distance
  lassign [balance_figures $clock] new_skew new_distance
  return [expr {$new_skew <= $skew + 1e-4 && $new_distance < $distance - 1e-3}]
}

# One size step on a tree cell, kept only if the clock's skew falls and the slews hold.
proc balance_resize {inst table clock} {
  set current [$inst getMaster]
  if {![dict exists $table [$current getName]] || [$inst isDoNotTouch]} {
    return 0
  }
  lassign [trim_terms $inst] input output
  set pins [dict get $::trim_below [[$input getNet] getName]]
  set before [balance_figures $clock]
  set saved $::trim_arrivals
  $inst swapMaster [[ord::get_db] findMaster [dict get $table [$current getName]]]
  if {[trim_judge [list [$input getNet] [$output getNet]] $pins] && [balance_better $before $clock]} {
    return 1
  }
  $inst swapMaster $current
  set ::trim_arrivals $saved
  return 0
}

# A delay buffer between a leaf net and all its registers, kept on the same terms.
proc balance_delay_leaf {net clock} {
  set loads [lmap term [trim_loads $net] {
    expr {[trim_role [$term getInst]] eq "register" ? [trim_pin $term] : [continue]}
  }]
  if {[llength $loads] == 0 || [llength $loads] != [llength [trim_loads $net]]} {
    return 0
  }
  set pins [dict get $::trim_below [$net getName]]
  set before [balance_figures $clock]
  set saved $::trim_arrivals
  set name "clock_balance_[incr ::balance_added]"
  insert_buffer -buffer_cell $::env(CLOCK_BALANCE_DELAY_CELL) -load_pins $loads -buffer_name $name -net_name $name
  set inst [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
  lassign [trim_terms $inst] input output
  if {[trim_judge [list $net [$output getNet]] $pins] && [balance_better $before $clock]} {
    return 1
  }
  set out_net [$output getNet]
  foreach term [trim_loads $out_net] {
    $term disconnect
    $term connect $net
  }
  $input disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  incr ::balance_added -1
  set ::trim_arrivals $saved
  return 0
}

set balance_added 0
set balance_edits 0
estimate_parasitics -placement
trim_walk
trim_measure_all
set skew_bound {}
dict for {clock figures} [trim_spread] {
  dict set skew_bound $clock [lindex $figures 0]
  utl::info FLW 1320 [format "clock balance %s before: mean %.3f skew %.3f ns" $clock [lindex $figures 1] [lindex $figures 0]]
}

# nets that a hung chain taps
set tapped 0
foreach name [dict keys $trim_cells] {
  set inst [$trim_block findInst $name]
  if {![$inst isDoNotTouch]} {
    continue
  }
  set net [[lindex [trim_terms $inst] 0] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {[$driver isDoNotTouch] || ![dict exists $trim_cells [$driver getName]]} {
    continue
  }
  set clock [lindex [dict get $trim_cells [$driver getName]] 1]
  while {[trim_role $driver] in {buffer inverter} && [balance_resize $driver $balance_larger $clock]} {
    incr tapped
  }
}
for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  set changed 0
  dict for {clock figures} [trim_spread] {
    lassign $figures skew mean
    if {$skew <= $balance_target} {
      continue
    }
    foreach leaf [lsort -real -decreasing -index 1 [lmap item [balance_leaves $clock $mean] {
      list {*}$item [expr {abs([lindex $item 1])}]
    }]] {
      lassign $leaf net offset
      if {abs($offset) <= $balance_window} {
        break
      }
      set driver [[$net getFirstOutput] getInst]
      if {$offset > 0} {
        if {[trim_role $driver] eq "gate"} {
          set driver [[[[$driver findITerm CLK] getNet] getFirstOutput] getInst]
        }
        if {[trim_role $driver] in {buffer inverter} && [balance_resize $driver $balance_larger $clock]} {
          incr changed
        }
      } elseif {[trim_role $driver] in {buffer inverter} && [balance_resize $driver $balance_smaller $clock]} {
        incr changed
      } elseif {[balance_delay_leaf $net $clock]} {
        incr changed
      }
    }
  }
  incr balance_edits $changed
  estimate_parasitics -placement
  trim_walk
  trim_measure_all
  if {$changed == 0} {
    break
  }
}
utl::info FLW 1321 "clock balance: $tapped steps up at taps, $balance_edits leaf edits, $balance_added delay buffers"
dict for {clock figures} [trim_spread] {
  utl::info FLW 1322 [format "clock balance %s after: mean %.3f skew %.3f ns" $clock [lindex $figures 1] [lindex $figures 0]]
}
detailed_placement
estimate_parasitics -placement
