set block [ord::get_db_block]
set db [ord::get_db]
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

# Splits leaves into the given number of groups, halving across the wider spread each time.
proc bisect {leaves count} {
  if {$count <= 1} {
    return [list $leaves]
  }
  set xs [lmap leaf $leaves {lindex $leaf 2}]
  set ys [lmap leaf $leaves {lindex $leaf 3}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 2 : 3}] $leaves]
  set low_count [expr {$count / 2}]
  set split [expr {int(ceil(double([llength $leaves]) * $low_count / $count))}]
  return [concat [bisect [lrange $sorted 0 [expr {$split - 1}]] $low_count] \
    [bisect [lrange $sorted $split end] [expr {$count - $low_count}]]]
}

proc centroid {leaves} {
  set x 0
  set y 0
  foreach leaf $leaves {
    incr x [lindex $leaf 2]
    incr y [lindex $leaf 3]
  }
  return [list [expr {$x / [llength $leaves]}] [expr {$y / [llength $leaves]}]]
}

# Puts a new cell on the row and site nearest to a point. Overlaps are left to detailed placement.
proc place_near {inst point} {
  lassign $point x y
  set master [$inst getMaster]
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] - ($y - [$master getHeight] / 2))}]
    if {[$box xMax] - [$box xMin] >= [$master getWidth] && ($best eq "" || $distance < [lindex $best 1])} {
      set best [list $row $distance]
    }
  }
  set row [lindex $best 0]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set left [expr {$x - [$master getWidth] / 2}]
  set left [expr {max([$box xMin], min($left, [$box xMax] - [$master getWidth]))}]
  set left [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus PLACED
}

proc copy_power {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      [$to findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
}

# registers over the limit
set wide {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    continue
  }
  set outputs [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }]
  if {[llength $outputs] != 1} {
    continue
  }
  set leaves {}
  set cells {}
  set ports 0
  walk_tree [[lindex $outputs 0] getNet] 0 leaves cells ports
  if {[llength $leaves] + $ports <= $most_sinks} {
    continue
  }
  if {$ports > 0 || [[[lindex $outputs 0] getNet] isDoNotTouch]} {
    utl::warn FLW 935 "[$inst getName] drives a port or a fixed net and is not cloned"
    continue
  }
  lappend wide [list $inst [lindex $outputs 0] $leaves $cells]
}

set inverter_master [$db findMaster sg13g2_inv_1]
foreach register $wide {
  lassign $register original output leaves cells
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
  set share [expr {$most_sinks - max(1, [llength $scan])}]
  set groups [bisect $loads [expr {int(ceil(double([llength $loads]) / $share))}]]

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
    set clone [odb::dbInst_create $block $master "${name}_clone_$index"]
    foreach iterm [$original getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    copy_power $original $clone
    set net [odb::dbNet_create $block "[$original_net getName]_clone_$index"]
    [$clone findITerm [[$output getMTerm] getName]] connect $net
    if {$region_group ne "NULL"} {
      $region_group addInst $clone
    }
    place_near $clone [centroid [lindex $groups $index]]
    lappend drivers [list $clone $net]
  }

  # scan order: original, copies, then the flop that followed the original
  if {[llength $scan] > 0} {
    for {set index 1} {$index < [llength $drivers]} {incr index} {
      [[lindex $drivers $index 0] findITerm SCD] connect [lindex $drivers [expr {$index - 1}] 1]
    }
    set last [expr {[llength $groups] - 1}]
    lset groups $last [concat [lindex $groups $last] $scan]
  }

  # Loads behind an odd number of inverters get one new inverter for their group.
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
    lappend sizes [llength $group]
  }
  utl::info FLW 936 "$name: [llength $leaves] loads, [expr {[llength $drivers] - 1}] clones, groups of [join $sizes {, }]"
}
utl::info FLW 937 "[llength $wide] registers cloned"
