foreach name {TREE_LAYOUT TREE_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    utl::error FLW 990 "clock tree report: cannot read [expr {[info exists ::env($name)] ? $::env($name) : {}}] ($name)"
  }
}
set layout $::env(TREE_LAYOUT)

# corners: those with libraries, typical needed for power
set corners {}
foreach corner {slow typ fast} {
  set variable TREE_LIBS_[string toupper $corner]
  if {[info exists ::env($variable)] && [string trim $::env($variable)] ne ""} {
    lappend corners $corner
  }
}
if {"typ" ni $corners} {
  utl::error FLW 991 "clock tree report: no typical libraries (TREE_LIBS_TYP), which the power needs"
}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(TREE_LIBS_[string toupper $corner]) {
    if {![file readable $library]} {
      utl::error FLW 990 "clock tree report: cannot read $library (TREE_LIBS_[string toupper $corner])"
    }
    read_liberty -corner $corner $library
  }
}

# a DEF needs its LEFs, a database carries them
if {[file extension $layout] eq ".def"} {
  foreach lef $::env(TREE_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]

# Extracted wires where given, one file a corner or one for all, else placement estimates.
set parasitics "placement estimates"
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  set parasitics {}
  foreach {corner spef} $::env(TREE_SPEF) {
    if {$corner ni $corners || ![file readable $spef]} {
      utl::error FLW 992 "clock tree report: TREE_SPEF pairs a corner of ($corners) with a readable file, not $corner $spef"
    }
    read_spef -corner $corner $spef
    lappend parasitics "$corner [file tail $spef]"
  }
  set parasitics [join $parasitics {, }]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set design [$block getName]
set table_file [open $::env(TREE_TABLE) w]
set single_file [open [file rootname $::env(TREE_TABLE)].single.tsv w]
puts $single_file [join {clock cell master load distance_um reason} \t]
set repeat_distance [expr {[info exists ::env(TREE_REPEAT_UM)] ? $::env(TREE_REPEAT_UM) : 50}]
proc figure {clock corner name value} {
  puts $::table_file [join [list $clock $corner $name $value] \t]
}
figure - - layout $layout
figure - - parasitics $parasitics
puts "tree $design: $layout, $parasitics"

# library roles by master
proc master_role {master} {
  if {[info exists ::roles($master)]} {
    return $::roles($master)
  }
  set role other
  if {[$master isBlock]} {
    set role macro
  } else {
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell ne ""} {
      if {[get_property $cell is_buffer]} {
        set role buffer
      } elseif {[get_property $cell is_inverter]} {
        set role inverter
      } else {
        # OpenROAD's timer has no clock gate property: a gate holds state but has no register clock
        set ports [get_lib_pins -of_objects $cell]
        if {[llength [lmap port $ports { expr {[get_property $port is_register_clock] ? $port : [continue]} }]] > 0} {
          set role register
        } elseif {[llength [lmap port $ports { expr {[get_property $port direction] eq "internal" ? $port : [continue]} }]] > 0} {
          set role gate
        }
      }
    }
  }
  set ::roles($master) $role
  return $role
}

proc sta_pin {term} {
  return [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
}

proc output_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return $term
    }
  }
  return ""
}

# Walks a clock from its source net. Tree cells are buffers, inverters and clock gates. Each sink records
# the nearest gate above it and the dont_touch buffer it hangs from, if any, and each tree cell its level
# (tree cells from the root, itself included). A hung sink is put early or late on purpose.
proc walk_clock {net} {
  set ::cells {}
  set ::sinks {}
  set ::macro_pins {}
  set ::others {}
  set ::tree_nets [list $net]
  set queue [list [list $net 0 - -]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net level gate hung
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set role [master_role [$inst getMaster]]
      if {$role in {buffer inverter gate}} {
        if {$role eq "gate" && [get_property [sta_pin $term] is_clock] == 0} {
          lappend ::others [$inst getName]/[[$term getMTerm] getName]
          continue
        }
        set output [output_of $inst]
        dict set ::cells [$inst getName] [list $role [[$inst getMaster] getName] [expr {$level + 1}] $net]
        if {$output ne ""} {
          lappend ::tree_nets [$output getNet]
          set below_hung [expr {$role eq "buffer" && [$inst isDoNotTouch] ? [$inst getName] : $hung}]
          lappend queue [list [$output getNet] [expr {$level + 1}] [expr {$role eq "gate" ? [$inst getName] : $gate}] \
            $below_hung]
        }
      } elseif {$role eq "register" && [get_property [sta_pin $term] is_register_clock]} {
        lappend ::sinks [list [sta_pin $term] $gate $level $hung]
      } elseif {$role eq "macro"} {
        lappend ::macro_pins [sta_pin $term]
      } else {
        lappend ::others [$inst getName]/[[$term getMTerm] getName]
      }
    }
  }
}

proc load_count {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]} }]]}]
}

# Arrival of the rising edge at a corner, midway between early and late, as the port budgets take it.
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    utl::error FLW 993 "clock tree report: no $clock arrival at [get_full_name $pin] at $corner: $text"
  }
  return [expr {($early + $late) / 2}]
}

proc spread {times} {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

foreach clock [all_clocks] {
  if {[get_property $clock is_virtual] || [get_property $clock is_generated]} {
    continue
  }
  set name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  if {[get_property $source is_port]} {
    set net [[$block findBTerm [get_full_name $source]] getNet]
  } else {
    set net [[sta::sta_to_db_pin $source] getNet]
  }
  if {$net eq "NULL"} {
    utl::error FLW 994 "clock tree report: the source of $name drives no net"
  }
  walk_clock $net
  if {[llength $::sinks] == 0} {
    utl::error FLW 995 "clock tree report: $name reaches no register"
  }
  set tree_cells [dict filter $::cells script {cell data} { expr {[lindex $data 0] ne "gate"} }]
  if {[dict size $tree_cells] == 0} {
    utl::error FLW 996 "clock tree report: $name has no tree in $layout ([llength $::sinks] registers on the source net)"
  }

  # cells by type and level
  set by_master {}
  set by_level {}
  dict for {cell data} $::cells {
    lassign $data role master level
    dict incr by_master $master
    dict incr by_level $level
    dict lappend level_masters $level $master
  }
  set gates [expr {[dict size $::cells] - [dict size $tree_cells]}]
  set area 0
  dict for {cell data} $tree_cells {
    set master [[$block findInst $cell] getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set area [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]
  figure $name - tree_area_um2 $area
  figure $name - tree_cells [dict size $tree_cells]
  figure $name - clock_gates $gates
  figure $name - registers [llength $::sinks]
  figure $name - macro_pins [llength $::macro_pins]
  figure $name - other_pins [llength $::others]
  set text {}
  foreach master [lsort [dict keys $by_master]] {
    figure $name - cells_$master [dict get $by_master $master]
    lappend text "$master [dict get $by_master $master]"
  }
  puts [format "tree %s cells %d (%.1f um2) and %d gates: %s" $name [dict size $tree_cells] $area $gates [join $text {, }]]
  foreach level [lsort -integer [dict keys $by_level]] {
    set text {}
    set counts {}
    foreach master [dict get $level_masters $level] {
      dict incr counts $master
    }
    dict for {master count} $counts {
      lappend text "$master $count"
    }
    figure $name - level_$level [dict get $by_level $level]
    puts "tree $name level $level: [dict get $by_level $level] ([join [lsort $text] {, }])"
  }
  unset level_masters
  figure $name - levels [tcl::mathfunc::max {*}[dict keys $by_level]]

  # fanout of the tree nets
  set widest 0
  set over 0
  foreach tree_net $::tree_nets {
    set loads [load_count $tree_net]
    set widest [expr {max($widest, $loads)}]
    if {$loads > 8} {
      incr over
    }
  }
  # Buffers and inverters whose only load is another buffer or inverter, as the power tables count them;
  # those that feed a single gate, and gates that feed a single cell, are counted apart.
  set single {}
  set reasons {}
  set into_gate 0
  set gate_single 0
  dict for {cell data} $::cells {
    set output [output_of [$block findInst $cell]]
    if {$output eq ""} {
      continue
    }
    set loads [lmap term [[$output getNet] getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $loads] != 1 || ![dict exists $::cells [[[lindex $loads 0] getInst] getName]]} {
      continue
    }
    set load_inst [[lindex $loads 0] getInst]
    set load_role [lindex [dict get $::cells [$load_inst getName]] 0]
    if {[lindex $data 0] eq "gate"} {
      incr gate_single
    } elseif {$load_role eq "gate"} {
      incr into_gate
    } else {
      dict lappend single [lindex $data 1] $cell
      # the reason a single-load cell is there, as far as its place in the tree tells
      set inst [$block findInst $cell]
      set distance [expr {([tcl::mathfunc::abs [expr {[lindex [$inst getLocation] 0] - [lindex [$load_inst getLocation] 0]}]] \
        + [tcl::mathfunc::abs [expr {[lindex [$inst getLocation] 1] - [lindex [$load_inst getLocation] 1]}]]) \
        / double([$block getDbUnitsPerMicron])}]
      if {[$load_inst isDoNotTouch]} {
        set reason hung
      } elseif {$distance >= $repeat_distance} {
        set reason repeater
      } elseif {[lindex $data 0] eq "inverter" && $load_role eq "inverter"} {
        set reason inverter_pair
      } else {
        set reason delay
      }
      dict incr reasons $reason
      puts $single_file [join [list $name $cell [lindex $data 1] [$load_inst getName] [format %.1f $distance] $reason] \t]
    }
  }
  set count [tcl::mathop::+ 0 {*}[lmap {master names} $single { llength $names }]]
  figure $name - single_load_cells $count
  foreach reason {repeater inverter_pair delay hung} {
    figure $name - single_load_$reason [expr {[dict exists $reasons $reason] ? [dict get $reasons $reason] : 0}]
  }
  puts "tree $name single-load cells by reason: [join [lmap {reason number} $reasons { list $reason $number }] {, }]\
    (repeater: its load at least $repeat_distance um away; hung: it feeds a hung buffer)"
  figure $name - single_load_into_gate $into_gate
  figure $name - gates_into_one_cell $gate_single
  figure $name - largest_fanout $widest
  figure $name - nets_over_fanout_8 $over
  puts "tree $name buffers and inverters that drive exactly one other: $count\
    ([join [lmap {master names} [lsort -stride 2 $single] { list $master [llength $names] }] {, }]);\
    $into_gate drive a single gate, $gate_single gates drive a single cell"
  puts "tree $name largest fanout $widest, nets over 8: $over"
  if {[llength $::others] > 0} {
    puts "tree $name other clock pins: [llength $::others] ([join [lrange $::others 0 4] {, }])"
  }

  # gated and free registers, and sinks a gate
  set gated {}
  set free {}
  set per_gate {}
  foreach sink $::sinks {
    lassign $sink pin gate
    if {$gate eq "-"} {
      lappend free $pin
    } else {
      lappend gated $pin
      dict incr per_gate $gate
    }
  }
  figure $name - gated_registers [llength $gated]
  figure $name - free_registers [llength $free]
  if {[dict size $per_gate] > 0} {
    puts "tree $name registers below gates [llength $gated], free [llength $free];\
      [dict size $per_gate] gates drive [tcl::mathfunc::min {*}[dict values $per_gate]] to\
      [tcl::mathfunc::max {*}[dict values $per_gate]] registers"
  } else {
    puts "tree $name registers below gates 0, free [llength $free]"
  }

  # insertion delay and skew by corner
  foreach corner $corners {
    set times {}
    set gated_times {}
    set free_times {}
    set balanced_times {}
    foreach sink $::sinks {
      lassign $sink pin gate level hung
      set time [clock_arrival $pin $name $corner]
      set ::arrival($corner,$pin) $time
      lappend times $time
      if {$hung eq "-"} {
        lappend balanced_times $time
      }
      if {$gate eq "-"} {
        lappend free_times $time
      } else {
        lappend gated_times $time
      }
    }
    lassign [spread $times] low mean high
    figure $name $corner insertion_min $low
    figure $name $corner insertion_mean $mean
    figure $name $corner insertion_max $high
    figure $name $corner skew [expr {$high - $low}]
    set line [format "tree %s %s insertion min %.3f mean %.3f max %.3f, skew %.3f ns" $name $corner $low $mean \
      $high [expr {$high - $low}]]
    if {[llength $gated_times] > 0 && [llength $free_times] > 0} {
      lassign [spread $gated_times] gated_low gated_mean gated_high
      lassign [spread $free_times] free_low free_mean free_high
      set apart [expr {max($gated_high - $free_low, $free_high - $gated_low)}]
      figure $name $corner gated_mean $gated_mean
      figure $name $corner free_mean $free_mean
      figure $name $corner gated_minus_free_mean [expr {$gated_mean - $free_mean}]
      figure $name $corner gated_free_skew $apart
      append line [format "; gated mean %.3f, free mean %.3f (%+.3f), gated to free skew %.3f ns" $gated_mean \
        $free_mean [expr {$gated_mean - $free_mean}] $apart]
    }
    puts $line
    if {[llength $balanced_times] < [llength $times]} {
      lassign [spread $balanced_times] low mean high
      figure $name $corner balanced_skew [expr {$high - $low}]
      figure $name $corner balanced_mean $mean
      puts [format "tree %s %s without the %d hung registers: min %.3f mean %.3f max %.3f, skew %.3f ns" $name \
        $corner [expr {[llength $times] - [llength $balanced_times]}] $low $mean $high [expr {$high - $low}]]
    }
  }
  set ::clock_mean($name) [lindex [spread [lmap sink $::sinks {
    expr {[lindex $sink 3] eq "-" ? $::arrival(slow,[lindex $sink 0]) : [continue]}
  }]] 1]

  # where the slow skew comes from: the registers at either end, the gates, and the distance from the root
  if {"slow" in $corners} {
    set mean $::clock_mean($name)
    set ranked [lsort -real -index 1 [lmap sink $::sinks {
      list [lindex $sink 0] $::arrival(slow,[lindex $sink 0]) [lindex $sink 1] [lindex $sink 3]
    }]]
    foreach {label part} [list earliest [lrange $ranked 0 4] latest [lreverse [lrange $ranked end-4 end]]] {
      foreach item $part {
        lassign $item pin time gate hung
        set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
        puts [format "tree %s slow %s %s %+.3f ns (gate %s%s) at %.0f %.0f um" $name $label [get_full_name $pin] \
          [expr {$time - $mean}] $gate [expr {$hung eq "-" ? "" : ", hung from $hung"}] \
          {*}[lmap value $location { expr {$value / double([$block getDbUnitsPerMicron])} }]]
      }
    }

    set gate_rows {}
    foreach {cell data} $::cells {
      if {[lindex $data 0] ne "gate"} {
        continue
      }
      set clock_pin [sta::find_pin $cell/CLK]
      set gated_pin [sta::find_pin $cell/GCLK]
      set times {}
      foreach sink $::sinks {
        if {[lindex $sink 1] eq $cell} {
          lappend times $::arrival(slow,[lindex $sink 0])
        }
      }
      if {[llength $times] == 0} {
        continue
      }
      set at_clock [clock_arrival $clock_pin $name slow]
      set at_gated [clock_arrival $gated_pin $name slow]
      lassign [spread $times] low register_mean high
      lappend gate_rows [list $cell $at_clock [expr {$at_gated - $at_clock}] [expr {$register_mean - $at_gated}] \
        [expr {$register_mean - $mean}] [expr {$high - $low}]]
    }
    if {[llength $gate_rows] > 0} {
      foreach {index label} {1 "CLK pin" 2 "gate delay" 3 "subtree below the gate" 4 "register mean off the clock's" 5 "skew inside"} {
        lassign [spread [lmap row $gate_rows { lindex $row $index }]] low middle high
        puts [format "tree %s slow gates, %s: min %.3f mean %.3f max %.3f ns" $name $label $low $middle $high]
      }
      figure $name slow gate_delay_mean [lindex [spread [lmap row $gate_rows { lindex $row 2 }]] 1]
      foreach row [lrange [lsort -real -decreasing -index 4 $gate_rows] 0 2] {
        puts [format "tree %s slow latest gate %s: CLK %.3f, delay %.3f, subtree %.3f, registers %+.3f ns" $name \
          [lindex $row 0] {*}[lrange $row 1 4]]
      }
      foreach row [lrange [lsort -real -index 4 $gate_rows] 0 2] {
        puts [format "tree %s slow earliest gate %s: CLK %.3f, delay %.3f, subtree %.3f, registers %+.3f ns" $name \
          [lindex $row 0] {*}[lrange $row 1 4]]
      }
    }

    # mean arrival by distance from the clock's source, in 500 um steps
    if {[llength [$net getBTerms]] > 0} {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set source_x [$box xMin]
      set source_y [$box yMin]
      set bins {}
      foreach sink $::sinks {
        lassign [[[sta::sta_to_db_pin [lindex $sink 0]] getInst] getLocation] x y
        set bin [expr {int((abs($x - $source_x) + abs($y - $source_y)) / double([$block getDbUnitsPerMicron]) / 500)}]
        dict lappend bins $bin [expr {$::arrival(slow,[lindex $sink 0]) - $mean}]
      }
      foreach bin [lsort -integer [dict keys $bins]] {
        lassign [spread [dict get $bins $bin]] low middle high
        puts [format "tree %s slow %4d to %4d um from the source: %4d registers, %+.3f to %+.3f, mean %+.3f ns" \
          $name [expr {$bin * 500}] [expr {$bin * 500 + 500}] [llength [dict get $bins $bin]] $low $high $middle]
      }
    }
  }

  # the timer gives one slew a pin, the largest over the corners
  set worst 0
  foreach sink $::sinks {
    set worst [expr {max($worst, [get_property [lindex $sink 0] slew_max_rise])}]
  }
  figure $name - register_slew_max $worst
  puts [format "tree %s largest slew at a register clock pin %.3f ns" $name $worst]
  if {[llength $::macro_pins] > 0} {
    foreach corner $corners {
      set times [lmap pin $::macro_pins { clock_arrival $pin $name $corner }]
      lassign [spread $times] low mean high
      figure $name $corner macro_arrival_min $low
      figure $name $corner macro_arrival_max $high
      puts [format "tree %s %s %d macro clock pins arrive %.3f to %.3f ns" $name $corner [llength $::macro_pins] \
        $low $high]
    }
  }
  set clock_sinks($name) $::sinks
  foreach sink $::sinks {
    set sink_clock([lindex $sink 0]) $name
  }
  set clock_cells($name) $::cells
}

# Registers on port paths against the clock's mean, as sign-off's clocks check takes them, and the distance
# from an input pin to its first register. TREE_PORTS lists name, port pattern and direction, by default
# the east ports of the top and the feed and event ports of the tile.
proc worst_slack_to {pins corner side} {
  with_output_to_variable text {report_checks -to $pins -scene $corner -path_delay $side -format end -digits 4}
  if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    utl::error FLW 998 "clock tree report: no $side path to [get_full_name [lindex $pins 0]] and the rest at $corner"
  }
  return $slack
}

if {[info exists ::env(TREE_PORTS)]} {
  set port_groups $::env(TREE_PORTS)
} elseif {[string match pse_top* $design]} {
  set port_groups {drv drv_* out laser_trig laser_trig in}
} else {
  set port_groups {ev ev_* out fd fd_* in}
}
foreach {group pattern direction} $port_groups {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    utl::error FLW 999 "clock tree report: no port matches $pattern (TREE_PORTS)"
  }
  if {$direction eq "in"} {
    set ends [get_fanout -flat -endpoints_only -from $ports]
  } else {
    set ends [get_fanin -flat -startpoints_only -to $ports]
  }
  set pins {}
  foreach end $ends {
    if {[get_property $end is_port]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_property $end instance] -filter "is_register_clock == 1"] {
      lappend pins $pin
    }
  }
  set pins [lsort -unique $pins]
  if {[llength $pins] == 0} {
    utl::error FLW 999 "clock tree report: no register on the paths of $pattern"
  }
  foreach corner $corners {
    set offsets {}
    foreach pin $pins {
      if {![info exists sink_clock($pin)]} {
        utl::error FLW 999 "clock tree report: [get_full_name $pin] of $group is on no walked clock"
      }
      set clock $sink_clock($pin)
      lappend offsets $::arrival($corner,$pin)
    }
    set mean [lindex [spread [lmap sink $clock_sinks($clock) {
      expr {[lindex $sink 3] eq "-" ? $::arrival($corner,[lindex $sink 0]) : [continue]}
    }]] 1]
    set offsets [lmap time $offsets { expr {$time - $mean} }]
    lassign [spread $offsets] low middle high
    set worst [expr {max(abs($low), abs($high))}]
    figure $group $corner port_registers [llength $pins]
    figure $group $corner port_offset_min $low
    figure $group $corner port_offset_max $high
    figure $group $corner port_offset_worst $worst
    puts [format "tree %s %s %d registers on %s ports, %+.3f to %+.3f ns off the %s mean (worst %.3f)" $group $corner \
      [llength $pins] $pattern $low $high $clock $worst]
  }
  if {$direction eq "in"} {
    set far 0.0
    foreach port $ports {
      set box [[$block findBTerm [get_full_name $port]] getBBox]
      foreach pin $pins {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        set far [expr {max($far, (abs($x - [$box xMin]) + abs($y - [$box yMin])) / double([$block getDbUnitsPerMicron]))}]
      }
    }
    figure $group - port_register_distance_um $far
    puts [format "tree %s registers at most %.1f um from their pins" $group $far]
  }
}

# SRAM clocks against their read registers, and the setup and hold of the SRAM inputs that the advance moves
set memories [get_cells -quiet -filter "is_memory == 1" *]
foreach macro $memories {
  set name [get_full_name $macro]
  set clock_pin [sta::find_pin $name/A_CLK]
  set reads {}
  set read_ends {}
  foreach pin [get_fanout -flat -endpoints_only -from [get_pins -of_objects $macro -filter "direction == output"]] {
    if {![get_property $pin is_port]} {
      lappend reads {*}[get_pins -quiet -of_objects [get_property $pin instance] -filter "is_register_clock == 1"]
      lappend read_ends $pin
    }
  }
  if {[llength $reads] == 0} {
    utl::error FLW 999 "clock tree report: $name feeds no register"
  }
  set line [format "tree %s A_CLK slew %.3f ns;" $name [get_property $clock_pin slew_max_rise]]
  foreach corner $corners {
    set at [clock_arrival $clock_pin clk $corner]
    set advance [expr {[lindex [spread [lmap pin $reads { clock_arrival $pin clk $corner }]] 1] - $at}]
    figure $name $corner sram_advance $advance
    append line [format " %s %.3f ahead of %d read registers," $corner $advance [llength $reads]]
  }
  puts [string trimright $line ,]
  set line "tree $name slack"
  foreach {corner side label} {slow max setup fast min hold} {
    if {$corner in $corners} {
      set slack [worst_slack_to $read_ends $corner $side]
      figure $name $corner read_$label $slack
      append line [format " read %s %s %.3f," $label $corner $slack]
    }
  }
  foreach group {A_ADDR A_DIN A_MEN A_WEN A_REN} {
    set pins [get_pins -quiet $name/$group*]
    if {[llength $pins] == 0} {
      utl::error FLW 999 "clock tree report: $name has no $group pins"
    }
    foreach {corner side label} {slow max setup fast min hold} {
      if {$corner ni $corners} {
        continue
      }
      set slack [worst_slack_to $pins $corner $side]
      figure $name $corner ${group}_$label $slack
      append line [format " %s %s %s %.3f," $group $label $corner $slack]
    }
  }
  puts [string trimright $line ,]
}

# Clock power at the typical corner with clock activity only: data inputs still, every gate open.
set_power_activity -input -activity 0 -duty 0.5
foreach name [array names clock_cells] {
  dict for {cell data} $clock_cells($name) {
    if {[lindex $data 0] eq "gate"} {
      set enables [get_pins -of_objects [get_cells $cell] -filter "direction == input && is_clock == 0"]
      set_power_activity -pins $enables -activity 0 -duty 1
    }
  }
}
with_output_to_variable text {report_power -scene typ -digits 6}
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  utl::error FLW 997 "clock tree report: no clock group in the power report"
}
if {![regexp -line {^Sequential\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> registers]} {
  utl::error FLW 997 "clock tree report: no sequential group in the power report"
}
figure - typ register_power_mw [expr {$registers * 1e3}]
figure - typ clock_power_mw [expr {$total * 1e3}]
figure - typ clock_internal_mw [expr {$internal * 1e3}]
figure - typ clock_switching_mw [expr {$switching * 1e3}]
puts [format "tree typ clock group power %.3f mW (internal %.3f, switching %.3f), registers %.3f mW, clock activity\
  only, gates open" [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$registers * 1e3}]]
close $table_file
close $single_file
