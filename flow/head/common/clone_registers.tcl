set most_sinks 32

# Walks a register's output through buffers and inverters. The leaves are kept with the number of
# inverters in front of them, and every buffer and inverter passed is kept for removal.
proc walk_tree {net parity leaves_name cells_name ports_name} {
  upvar 1 $leaves_name leaves $cells_name cells $ports_name ports
  incr ports [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && ![$inst isDoNotTouch]} {
      lappend cells $inst
      set next [expr {[string match sg13g2_inv* $master] ? 1 - $parity : $parity}]
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          walk_tree [$pin getNet] $next leaves cells ports
        }
      }
    } else {
      set box [$inst getBBox]
      lappend leaves [list $iterm $parity \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

# Splits leaves into the given number of groups, halving across the wider spread each time. A leaf
# holds its x and y at index first and the one after.
proc bisect {leaves count {first 2}} {
  if {$count <= 1} {
    return [list $leaves]
  }
  set xs [lmap leaf $leaves {lindex $leaf $first}]
  set ys [lmap leaf $leaves {lindex $leaf $first+1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? $first : $first + 1}] $leaves]
  set low_count [expr {$count / 2}]
  set split [expr {int(ceil(double([llength $leaves]) * $low_count / $count))}]
  return [concat [bisect [lrange $sorted 0 [expr {$split - 1}]] $low_count $first] \
    [bisect [lrange $sorted $split end] [expr {$count - $low_count}] $first]]
}

proc centroid {leaves {first 2}} {
  set x 0
  set y 0
  foreach leaf $leaves {
    incr x [lindex $leaf $first]
    incr y [lindex $leaf $first+1]
  }
  return [list [expr {$x / [llength $leaves]}] [expr {$y / [llength $leaves]}]]
}

proc inside_box {inst leaves} {
  set xs [lmap leaf $leaves {lindex $leaf 2}]
  set ys [lmap leaf $leaves {lindex $leaf 3}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {$x >= [tcl::mathfunc::min {*}$xs] && $x <= [tcl::mathfunc::max {*}$xs] &&
    $y >= [tcl::mathfunc::min {*}$ys] && $y <= [tcl::mathfunc::max {*}$ys]}]
}

# half perimeter of the leaves' box, in um
proc spread {leaves} {
  if {[llength $leaves] < 2} {
    return 0.0
  }
  set xs [lmap leaf $leaves {lindex $leaf 2}]
  set ys [lmap leaf $leaves {lindex $leaf 3}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {double($width + $height) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Puts a new cell on the row and site nearest to a point. Rows are cut at the macros, so the distance
# counts along the row as well. Overlaps are left to detailed placement.
proc place_near {inst point} {
  lassign $point x y
  set master [$inst getMaster]
  set left [expr {$x - [$master getWidth] / 2}]
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set along [expr {max(0, [$box xMin] - $left, $left + [$master getWidth] - [$box xMax])}]
    set distance [expr {abs([$box yMin] - ($y - [$master getHeight] / 2)) + $along}]
    if {[$box xMax] - [$box xMin] >= [$master getWidth] && ($best eq "" || $distance < [lindex $best 1])} {
      set best [list $row $distance]
    }
  }
  set row [lindex $best 0]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set left [expr {max([$box xMin], min($left, [$box xMax] - [$master getWidth]))}]
  set left [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus PLACED
}

# A copy's input joins the original's net. A held net (the top's reset tree) is let go for the join, and
# where it is a leaf of a built tree at the fan-out limit, the pin joins the nearest held net that drives
# the same kind of pin and has room. A held net beyond the limit is a relay's net before its tree is
# built, and the tree takes over every reset pin on it, the copy's too.
proc connect_input {iterm net location} {
  set limit 8
  set pin_name [[$iterm getMTerm] getName]
  set target $net
  if {[$net isDoNotTouch] && [llength [input_pins $net]] == $limit} {
    set target ""
    set best ""
    foreach other [[ord::get_db_block] getNets] {
      if {![$other isDoNotTouch] || $other eq $net} {
        continue
      }
      set loads [input_pins $other]
      if {[llength $loads] == 0 || [llength $loads] >= $limit \
          || [lsearch -exact [lmap load $loads { [$load getMTerm] getName }] $pin_name] < 0} {
        continue
      }
      set driver [$other getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set target $other
      }
    }
    if {$target eq ""} {
      utl::error FLW 919 "no held net with room for $pin_name of a copy beside [$net getName]"
    }
  }
  set held [$target isDoNotTouch]
  $target setDoNotTouch 0
  $iterm connect $target
  $target setDoNotTouch $held
}

proc input_pins {net} {
  return [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
}

proc copy_power {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      [$to findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
}

# the single connected output of a flop, or nothing
proc register_output {inst} {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    return ""
  }
  set outputs [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }]
  if {[llength $outputs] != 1} {
    return ""
  }
  return [lindex $outputs 0]
}

# worst setup slack of the paths launched by a register, in ns
proc launch_slack {inst output} {
  set pin [get_pins -quiet "[$inst getName]/[[$output getMTerm] getName]"]
  if {[llength $pin] == 0} {
    return 1e30
  }
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? $slack : 1e30}]
}

# A copy of a register that was copied before takes the next free number.
proc free_clone_number {name net_name} {
  set block [ord::get_db_block]
  set number 1
  while {[$block findInst "${name}_clone_$number"] ne "NULL" || [$block findNet "${net_name}_clone_$number"] ne "NULL"} {
    incr number
  }
  return $number
}

# the scan flops of a register's chain, from its head, linked directly from output to SCD
proc chain_members {register} {
  set head $register
  for {set step 0} {$step < 100000} {incr step} {
    set input [$head findITerm SCD]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set head [$driver getInst]
    if {$head eq $register} {
      break
    }
  }
  set members {}
  set flop $head
  while {$flop ne "" && [llength $members] < 100000} {
    lappend members $flop
    set next ""
    set output [register_output $flop]
    if {$output ne ""} {
      foreach iterm [[$output getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
          set next [$iterm getInst]
        }
      }
    }
    set flop [expr {$next in $members ? "" : $next}]
  }
  return $members
}

# Links a copy into its chain after the nearest flop that feeds another, so no scan wire runs back
# to the original.
proc chain_near {copy members} {
  set box [$copy getBBox]
  set best ""
  foreach flop $members {
    if {$flop eq $copy} {
      continue
    }
    set output [register_output $flop]
    if {$output eq ""} {
      continue
    }
    set next ""
    foreach iterm [[$output getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] ne $copy} {
        set next $iterm
      }
    }
    if {$next eq ""} {
      continue
    }
    set other [$flop getBBox]
    set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$output getNet] $next]
    }
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best distance net next
  set scan_in [$copy findITerm SCD]
  $scan_in disconnect
  $scan_in connect $net
  $next disconnect
  $next connect [[register_output $copy] getNet]
  return 1
}

# Replaces a register's output tree by the register and count - 1 copies of it, each driving one group
# of leaves split by place, and returns each driver's name with its number of loads. With local set,
# the next scan flop stays with the original and each copy joins the chain near its own place.
proc split_register {original output leaves cells count {local 0}} {
  set block [ord::get_db_block]
  set name [$original getName]
  set master [$original getMaster]
  set original_net [$output getNet]

  # The next scan flop stays behind the last copy, so each copy keeps one scan load besides its share.
  set scan {}
  set loads {}
  foreach leaf $leaves {
    set pin [lindex $leaf 0]
    if {[[$pin getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[[$pin getInst] getMaster] getName]]} {
      lappend scan $leaf
    } else {
      lappend loads $leaf
    }
  }
  set groups [bisect $loads $count]

  # The original keeps the group nearest to it.
  set here_x [[$original getBBox] xMin]
  set here_y [[$original getBBox] yMin]
  set nearest 0
  set best -1
  set index 0
  foreach group $groups {
    lassign [centroid $group] x y
    set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  set groups [linsert [lreplace $groups $nearest $nearest] 0 [lindex $groups $nearest]]

  # old tree out
  foreach leaf $leaves {
    [lindex $leaf 0] disconnect
  }
  set tree_nets {}
  foreach cell [lsort -unique $cells] {
    foreach pin [$cell getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend tree_nets [$pin getNet]
      }
    }
    odb::dbInst_destroy $cell
  }
  foreach net [lsort -unique $tree_nets] {
    if {$net ne $original_net} {
      odb::dbNet_destroy $net
    }
  }

  # copies with the original's inputs
  set drivers [list [list $original $original_net]]
  set region_group [$original getGroup]
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set number [free_clone_number $name [$original_net getName]]
    set clone [odb::dbInst_create $block $master "${name}_clone_$number"]
    foreach iterm [$original getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        connect_input [$clone findITerm [[$iterm getMTerm] getName]] [$iterm getNet] [centroid [lindex $groups $index]]
      }
    }
    copy_power $original $clone
    set net [odb::dbNet_create $block "[$original_net getName]_clone_$number"]
    [$clone findITerm [[$output getMTerm] getName]] connect $net
    if {$region_group ne "NULL"} {
      $region_group addInst $clone
    }
    place_near $clone [centroid [lindex $groups $index]]
    lappend drivers [list $clone $net]
  }

  # scan order: original, copies, then the flop that followed the original
  if {[llength $scan] > 0 && $local} {
    lset groups 0 [concat [lindex $groups 0] $scan]
  } elseif {[llength $scan] > 0} {
    for {set index 1} {$index < [llength $drivers]} {incr index} {
      [[lindex $drivers $index 0] findITerm SCD] connect [lindex $drivers [expr {$index - 1}] 1]
    }
    set last [expr {[llength $groups] - 1}]
    lset groups $last [concat [lindex $groups $last] $scan]
  }

  # Loads behind an odd number of inverters get one new inverter for their group.
  set inverter_master [[ord::get_db] findMaster sg13g2_inv_1]
  set sizes {}
  foreach driver $drivers group $groups {
    lassign $driver cell net
    set inverted [lmap leaf $group {
      if {[lindex $leaf 1] == 0} continue
      set leaf
    }]
    set inverted_net ""
    if {[llength $inverted] > 0} {
      set inverter [odb::dbInst_create $block $inverter_master "[$cell getName]_inv"]
      copy_power $original $inverter
      set inverted_net [odb::dbNet_create $block "[$net getName]_inv"]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $inverted_net
      if {$region_group ne "NULL"} {
        $region_group addInst $inverter
      }
      place_near $inverter [centroid $inverted]
    }
    foreach leaf $group {
      [lindex $leaf 0] connect [expr {[lindex $leaf 1] ? $inverted_net : $net}]
    }
    lappend sizes [list [$cell getName] [llength $group]]
  }

  if {[llength $scan] > 0 && $local} {
    foreach driver [lrange $drivers 1 end] {
      [[lindex $driver 0] findITerm SCD] disconnect
    }
    set members [chain_members $original]
    foreach driver [lrange $drivers 1 end] {
      if {![chain_near [lindex $driver 0] $members]} {
        utl::warn FLW 942 "[[lindex $driver 0] getName] found no chain near it and follows the original"
        [[lindex $driver 0] findITerm SCD] connect [lindex $drivers 0 1]
      }
    }
  }
  return $sizes
}

# One line a register: reason, register, launch slack before and after in ns, loads, spread in um, then
# each driver with its loads. The closing line counts the registers, so a cut log is seen.
proc write_clone_log {path step records} {
  set log [open $path w]
  puts $log [join [list step $step] \t]
  foreach record $records {
    puts $log [join $record \t]
  }
  puts $log [join [list registers [llength [lsearch -all -index 0 $records cloned]]] \t]
  close $log
}

# clone_timing.tcl takes the procs alone
if {[info exists clone_procs_only] && $clone_procs_only} {
  return
}

# registers over the limit
set wide {}
foreach inst [[ord::get_db_block] getInsts] {
  set output [register_output $inst]
  if {$output eq ""} {
    continue
  }
  set leaves {}
  set cells {}
  set ports 0
  walk_tree [$output getNet] 0 leaves cells ports
  if {[llength $leaves] + $ports <= $most_sinks} {
    continue
  }
  if {$ports > 0 || [[$output getNet] isDoNotTouch]} {
    utl::warn FLW 935 "[$inst getName] drives a port or a fixed net and is not cloned"
    continue
  }
  lappend wide [list $inst $output $leaves $cells]
}

set records {}
foreach register $wide {
  lassign $register original output leaves cells
  set scan_loads [llength [lmap leaf $leaves {
    if {[[[lindex $leaf 0] getMTerm] getName] ne "SCD"} continue
    set leaf
  }]]
  set share [expr {$most_sinks - max(1, $scan_loads)}]
  set count [expr {int(ceil(double([llength $leaves] - $scan_loads) / $share))}]
  set slack [launch_slack $original $output]
  set spread [spread $leaves]
  set sizes [split_register $original $output $leaves $cells $count]
  utl::info FLW 936 "[$original getName]: [llength $leaves] loads, [expr {[llength $sizes] - 1}] clones,\
    groups of [join [lmap size $sizes {lindex $size 1}] {, }]"
  set record [list cloned sinks [$original getName] [format %.3f $slack] - [llength $leaves] [format %.1f $spread]]
  foreach size $sizes {
    lappend record {*}$size
  }
  lappend records $record
}
utl::info FLW 937 "[llength $wide] registers cloned"
write_clone_log $::env(RESULTS_DIR)/clones_sinks.tsv sinks $records
