# The flow sources its hooks from within a proc, and the procs below share these names.
global trim_block trim_corner sink_slew_limit tree_slew_limit fanout_limit skew_bound
global trim_cells trim_below trim_fixed trim_register_pins trim_hung_pins trim_arrivals trim_kept
set trim_block [ord::get_db_block]
set trim_corner $::env(TREE_TRIM_CORNER)
set sink_slew_limit $::env(TREE_TRIM_SINK_SLEW)
set tree_slew_limit $::env(TREE_TRIM_TREE_SLEW)
set fanout_limit $::env(TREE_TRIM_FANOUT)

proc trim_role {inst} {
  set master [$inst getMaster]
  if {[info exists ::trim_roles($master)]} {
    return $::trim_roles($master)
  }
  set role other
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {[$master isBlock]} {
    set role macro
  } elseif {$cell ne ""} {
    if {[get_property $cell is_buffer]} {
      set role buffer
    } elseif {[get_property $cell is_inverter]} {
      set role inverter
    } else {
      set ports [get_lib_pins -of_objects $cell]
      if {[llength [lmap port $ports { expr {[get_property $port is_register_clock] ? $port : [continue]} }]] > 0} {
        set role register
      } elseif {[llength [lmap port $ports { expr {[get_property $port direction] eq "internal" ? $port : [continue]} }]] > 0} {
        set role gate
      }
    }
  }
  set ::trim_roles($master) $role
  return $role
}

proc trim_pin {term} {
  return [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
}

proc trim_terms {inst} {
  set input ""
  set output ""
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] ne "POWER"} {
      set input $term
    } elseif {[$term isOutputSignal]} {
      set output $term
    }
  }
  return [list $input $output]
}

proc trim_loads {net} {
  return [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
}

# Tree cells of every clock, and the register clock pins below each net. The dont_touch cells that the
# top's hooks hang SRAM and synchronizer pins from stay as they are, and so do the cells above them.
# Registers below a hung buffer are early on purpose, so they are kept out of the skew.
proc trim_walk {} {
  set ::trim_cells {}
  set ::trim_below {}
  set ::trim_register_pins [dict create]
  set ::trim_hung_pins [dict create]
  set ::trim_fixed {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_virtual] || [get_property $clock is_generated]} {
      continue
    }
    set source [lindex [get_property $clock sources] 0]
    if {[get_property $source is_port]} {
      set root [[$::trim_block findBTerm [get_full_name $source]] getNet]
    } else {
      set root [[sta::sta_to_db_pin $source] getNet]
    }
    trim_walk_net $root [get_name $clock]
  }
}

proc trim_walk_net {net clock {hung 0}} {
  set pins {}
  set fixed 0
  foreach term [trim_loads $net] {
    set inst [$term getInst]
    set role [trim_role $inst]
    if {$role in {buffer inverter gate}} {
      lassign [trim_terms $inst] input output
      if {$role eq "gate" && ![get_property [trim_pin $term] is_clock]} {
        continue
      }
      dict set ::trim_cells [$inst getName] [list $role $clock]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend pins {*}[trim_walk_net [$output getNet] $clock [expr {$hung || [$inst isDoNotTouch]}]]
      }
      if {[dict exists $::trim_fixed [$inst getName]] || [$inst isDoNotTouch]} {
        set fixed 1
        dict set ::trim_fixed [$inst getName] 1
      }
    } elseif {$role eq "register" && [get_property [trim_pin $term] is_register_clock] && $hung} {
      dict set ::trim_hung_pins [trim_pin $term] $clock
    } elseif {$role eq "register" && [get_property [trim_pin $term] is_register_clock]} {
      lappend pins [trim_pin $term]
      dict set ::trim_register_pins [trim_pin $term] $clock
    } elseif {$role eq "macro"} {
      set fixed 1
    }
  }
  if {$fixed} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set ::trim_fixed [[$driver getInst] getName] 1
    }
  }
  dict set ::trim_below [$net getName] $pins
  return $pins
}

proc trim_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene $::trim_corner -digits 6 $pin]
  if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 1301 "clock tree trim: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc trim_measure_all {} {
  set ::trim_arrivals {}
  foreach pin [dict keys $::trim_register_pins] {
    dict set ::trim_arrivals $pin [trim_arrival $pin]
  }
}

# skew and mean arrival of each clock
proc trim_spread {} {
  set times {}
  dict for {pin time} $::trim_arrivals {
    dict lappend times [dict get $::trim_register_pins $pin] $time
  }
  set spread {}
  dict for {clock list} $times {
    dict set spread $clock [list [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}] \
      [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]]
  }
  return $spread
}

proc trim_skew_ok {} {
  dict for {clock figures} [trim_spread] {
    if {[lindex $figures 0] > [dict get $::skew_bound $clock] + 1e-6} {
      return 0
    }
  }
  return 1
}

# The largest slew on the loads of the given nets, registers apart from tree cells.
proc trim_slews_ok {nets} {
  foreach net $nets {
    foreach term [trim_loads $net] {
      set slew [get_property [trim_pin $term] slew_max_rise]
      set limit [expr {[trim_role [$term getInst]] eq "register" ? $::sink_slew_limit : $::tree_slew_limit}]
      if {$slew > $limit} {
        return 0
      }
    }
  }
  return 1
}

# An edit stands if every slew below it holds and the skew over all registers stays within the bound.
# Only the registers below the driving net of the edit are timed again.
proc trim_judge {nets pins} {
  estimate_parasitics -placement
  if {![trim_slews_ok $nets]} {
    set ::trim_refusal slew
    return 0
  }
  set saved $::trim_arrivals
  foreach pin $pins {
    dict set ::trim_arrivals $pin [trim_arrival $pin]
  }
  if {![trim_skew_ok]} {
    set ::trim_arrivals $saved
    set ::trim_refusal skew
    return 0
  }
  return 1
}

proc trim_report {stage} {
  set counts {buffer 0 inverter 0 gate 0}
  dict for {name data} $::trim_cells {
    dict incr counts [lindex $data 0]
  }
  set text [lmap {clock figures} [trim_spread] { format "%s mean %.3f skew %.3f" $clock [lindex $figures 1] [lindex $figures 0] }]
  utl::info FLW 1302 [format "clock tree %s: %d buffers, %d inverters, %d gates; at %s %s ns" $stage \
    [dict get $counts buffer] [dict get $counts inverter] [dict get $counts gate] $::trim_corner [join $text {, }]]
}

estimate_parasitics -placement
trim_walk
if {[dict size [dict filter $trim_cells script {name data} { expr {[lindex $data 0] ne "gate"} }]] == 0} {
  utl::error FLW 1303 "clock tree trim: no clock tree in the design"
}
trim_measure_all
set skew_bound {}
dict for {clock figures} [trim_spread] {
  dict set skew_bound $clock [expr {max([lindex $figures 0], $::env(TREE_TRIM_MAX_SKEW))}]
}
trim_report before

# Removal of single-load cells and sizing down, in the order that TREE_TRIM_ORDER gives. Whichever runs
# first spends most of the skew bound, so the order decides between fewer cells and smaller ones.
set trim_kept {}
set smaller {}
foreach cell [get_lib_cells *] {
  set name [get_name $cell]
  if {[regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $name -> family drive]} {
    dict lappend sizes $family [list $drive $name]
  }
}
dict for {family list} $sizes {
  set list [lsort -unique -integer -index 0 $list]
  for {set i 1} {$i < [llength $list]} {incr i} {
    dict set smaller [lindex $list $i 1] [lindex $list [expr {$i - 1}] 1]
  }
}
foreach step $::env(TREE_TRIM_ORDER) {
  if {$step eq "remove"} {
    # Single-load repeaters, leaves first. A buffer goes and its load takes its input net, which leaves the
    # driver's fanout as it was. An inverter goes only with the inverter that is its single load, and their
    # loads join the first one's input net if that stays within the fanout limit.
    set removed 0
    set kept 0
    set candidates {}
    dict for {name data} $trim_cells {
      if {[lindex $data 0] ni {buffer inverter} || [dict exists $trim_fixed $name]} {
        continue
      }
      lassign [trim_terms [$trim_block findInst $name]] input output
      set loads [trim_loads [$output getNet]]
      if {[llength $loads] != 1 || ![dict exists $trim_cells [[[lindex $loads 0] getInst] getName]]} {
        continue
      }
      lappend candidates [list $name [llength [dict get $trim_below [[$output getNet] getName]]]]
    }
    foreach candidate [lsort -integer -index 1 $candidates] {
      set name [lindex $candidate 0]
      set inst [$trim_block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      lassign [trim_terms $inst] input output
      set in_net [$input getNet]
      set out_net [$output getNet]
      set loads [trim_loads $out_net]
      if {[llength $loads] != 1} {
        continue
      }
      set load [lindex $loads 0]
      set load_inst [$load getInst]
      set pins [dict get $trim_below [$in_net getName]]

      if {[lindex [dict get $trim_cells $name] 0] eq "buffer"} {
        $load disconnect
        $input disconnect
        $load connect $in_net
        if {[trim_judge [list $in_net] $pins]} {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $out_net
          dict unset trim_cells $name
          incr removed
        } else {
          $load disconnect
          $input connect $in_net
          $load connect $out_net
          dict set trim_kept $name $::trim_refusal
          incr kept
        }
        continue
      }

      # inverter pairs
      if {[trim_role $load_inst] ne "inverter"} {
        dict set trim_kept $name polarity
        continue
      }
      if {[dict exists $trim_fixed [$load_inst getName]]} {
        dict set trim_kept $name fixed
        continue
      }
      lassign [trim_terms $load_inst] second_input second_output
      set second_net [$second_output getNet]
      set moved [trim_loads $second_net]
      if {[llength [trim_loads $in_net]] - 1 + [llength $moved] > $fanout_limit} {
        dict set trim_kept $name fanout
        continue
      }
      foreach term $moved {
        $term disconnect
      }
      $input disconnect
      foreach term $moved {
        $term connect $in_net
      }
      if {[trim_judge [list $in_net] $pins]} {
        dict unset trim_cells [$load_inst getName]
        dict unset trim_cells $name
        odb::dbInst_destroy $load_inst
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $second_net
        odb::dbNet_destroy $out_net
        incr removed 2
      } else {
        foreach term $moved {
          $term disconnect
          $term connect $second_net
        }
        $input connect $in_net
        dict set trim_kept $name $::trim_refusal
        incr kept
      }
    }
    estimate_parasitics -placement
    trim_walk
    trim_measure_all
    utl::info FLW 1304 "clock tree trim: $removed single-load cells removed, $kept kept for slew or skew"
    trim_report "after removal"
  } elseif {$step eq "size"} {
    # One size down at a time, while the loads keep their slews and the skew its bound. Leaves go first,
    # where most of the tree's cells and their load are.
    set resized 0
    set order {}
    dict for {name data} $trim_cells {
      if {[lindex $data 0] in {buffer inverter} && ![dict exists $trim_fixed $name]} {
        lassign [trim_terms [$trim_block findInst $name]] input output
        lappend order [list $name [llength [dict get $trim_below [[$output getNet] getName]]]]
      }
    }
    foreach item [lsort -integer -index 1 $order] {
      set inst [$trim_block findInst [lindex $item 0]]
      lassign [trim_terms $inst] input output
      set pins [dict get $trim_below [[$input getNet] getName]]
      while {[dict exists $smaller [[$inst getMaster] getName]]} {
        set current [$inst getMaster]
        set target [[ord::get_db] findMaster [dict get $smaller [$current getName]]]
        $inst swapMaster $target
        if {![trim_judge [list [$input getNet] [$output getNet]] $pins]} {
          $inst swapMaster $current
          break
        }
        incr resized
      }
    }
    estimate_parasitics -placement
    trim_walk
    trim_measure_all
    utl::info FLW 1305 "clock tree trim: $resized steps down in size"
    trim_report after
  } else {
    utl::error FLW 1309 "clock tree trim: TREE_TRIM_ORDER names $step, not remove or size"
  }
}

# the legal places of the smaller cells, and the fanout limit on every clock net
detailed_placement
set over {}
dict for {name data} $trim_cells {
  lassign [trim_terms [$trim_block findInst $name]] input output
  if {$output ne "" && [llength [trim_loads [$output getNet]]] > $fanout_limit} {
    lappend over [[$output getNet] getName]
  }
}
if {[llength $over] > 0} {
  utl::error FLW 1306 "clock tree trim: [llength $over] clock nets over fanout $fanout_limit ([lrange $over 0 4])"
}

# Every single-load cell that stays, with the reason: slew or skew (its removal broke a limit), polarity
# (an inverter whose load is no inverter), fanout (the pair's loads would overload the net above), fixed
# (above an SRAM, a tile or a hung buffer), gate (it drives a clock gate alone), or untried (it became
# single-load through another removal).
set kept_file [open $::env(REPORTS_DIR)/clock_tree_trim.tsv w]
puts $kept_file [join {cell master load reason} \t]
set reasons {}
dict for {name data} $trim_cells {
  if {[lindex $data 0] ni {buffer inverter}} {
    continue
  }
  set inst [$trim_block findInst $name]
  lassign [trim_terms $inst] input output
  set loads [trim_loads [$output getNet]]
  if {[llength $loads] != 1 || ![dict exists $trim_cells [[[lindex $loads 0] getInst] getName]]} {
    continue
  }
  set load_name [[[lindex $loads 0] getInst] getName]
  if {[dict exists $trim_fixed $name]} {
    set reason fixed
  } elseif {[dict exists $trim_kept $name]} {
    set reason [dict get $trim_kept $name]
  } elseif {[lindex [dict get $trim_cells $load_name] 0] eq "gate"} {
    set reason gate
  } else {
    set reason untried
  }
  dict incr reasons $reason
  puts $kept_file [join [list $name [[$inst getMaster] getName] $load_name $reason] \t]
}
close $kept_file
utl::info FLW 1308 "clock tree trim: single-load cells kept, by reason: [join [lmap {reason count} $reasons { list $reason $count }] {, }]"
estimate_parasitics -placement
