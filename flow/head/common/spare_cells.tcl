set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach name {SPARE_TABLE SPARE_DISTANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1201 "$name is not set"
  }
}
set distance [expr {round($::env(SPARE_DISTANCE) * $dbu)}]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 1202 "the block already holds spare cells ([$inst getName])"
  }
}

# Group mix. The change of release 1.1 copies about 60 cells. With eleven gates, a scan flop and a
# tie cell a group, the 116 groups of a 150 um grid hold 1,276 gates, about 20 times that change, so a
# change of its size finds its mix in the groups around its logic. They take 24,100 um2, 3.7% of the
# block's cell area, within the 1 to 5% that spares are usually given.
set mix {
  inv0 sg13g2_inv_2 inv1 sg13g2_inv_2
  nand0 sg13g2_nand2_2 nand1 sg13g2_nand2_2
  nor0 sg13g2_nor2_2 nor1 sg13g2_nor2_2
  aoi sg13g2_a21oi_2 oai sg13g2_o21ai_1
  mux sg13g2_mux2_2 buf sg13g2_buf_4 xor sg13g2_xor2_1
  flop sg13g2_sdfrbp_1 tie sg13g2_tielo
}
set group_cells {}
foreach {cell master_name} $mix {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1203 "no master $master_name"
  }
  lappend group_cells [list $cell $master [$master getWidth]]
}
# widest first, so the flop takes the sites nearest the point
set group_cells [lsort -integer -decreasing -index 2 $group_cells]

# macros and SRAM halos
set srams {}
set tiles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^u_sram_b\d_k\d[./]} [$inst getName]]} {
    lappend srams $inst
  } elseif {[regexp {^u_tile\d+$} [$inst getName]]} {
    lappend tiles $inst
  }
}
if {[llength $srams] != 8 || [llength $tiles] != 4} {
  utl::error FLW 1204 "[llength $srams] SRAMs and [llength $tiles] tiles found, not 8 and 4"
}
set halos {}
foreach sram $srams {
  set halo_box {}
  foreach blockage [$block getBlockages] {
    set owner [$blockage getInstance]
    if {$owner ne "NULL" && [$owner getName] eq [$sram getName]} {
      set halo_box [$blockage getBBox]
    }
  }
  if {$halo_box eq ""} {
    utl::error FLW 1205 "no halo blockage around [$sram getName]"
  }
  lappend halos [list [$halo_box xMin] [$halo_box yMin] [$halo_box xMax] [$halo_box yMax]]
}
set tile_boxes [lmap tile $tiles {
  set box [$tile getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

# regions from west to east, the two macro columns split into gaps and strips
set core_west [$core xMin]
set core_south [$core yMin]
set core_east [$core xMax]
set core_north [$core yMax]
set column_west [tcl::mathfunc::min {*}[lmap box $halos {lindex $box 0}]]
set column_east [tcl::mathfunc::max {*}[lmap box $halos {lindex $box 2}]]
set tile_west [tcl::mathfunc::min {*}[lmap box $tile_boxes {lindex $box 0}]]
set tile_east [tcl::mathfunc::max {*}[lmap box $tile_boxes {lindex $box 2}]]
if {!($core_west < $column_west && $column_west < $column_east && $column_east <= $tile_west
      && $tile_west < $tile_east && $tile_east < $core_east)} {
  utl::error FLW 1206 "macros are not in a west column of SRAMs and an east column of tiles"
}

proc open_spans {low high taken} {
  set spans {}
  set y $low
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span from to
    if {$from > $y} {
      lappend spans [list $y [expr {min($from, $high)}]]
    }
    set y [expr {max($y, $to)}]
  }
  if {$y < $high} {
    lappend spans [list $y $high]
  }
  return $spans
}

proc column_boxes {west east south north macros gap_name} {
  set boxes {}
  foreach span [open_spans $south $north [lmap box $macros {list [lindex $box 1] [lindex $box 3]}]] {
    lassign $span low high
    if {$low == $south} {
      set name south
    } elseif {$high == $north} {
      set name north
    } else {
      set name $gap_name
    }
    lappend boxes [list $name $west $low $east $high]
  }
  return $boxes
}

set boxes [list [list west $core_west $core_south $column_west $core_north]]
lappend boxes {*}[column_boxes $column_west $column_east $core_south $core_north $halos sram_gap]
lappend boxes [list sram_side $column_east $core_south $tile_west $core_north]
lappend boxes {*}[column_boxes $tile_west $tile_east $core_south $core_north $tile_boxes tile_gap]
lappend boxes [list merge $tile_east $core_south $core_east $core_north]

# Rows cut into pieces by region. A row piece in no region stops the script, since the query above
# then missed a part of the floorplan.
namespace eval spare {
  variable starts
  variable ends
  variable row_x
  variable row_centre
  variable pitch
}
set rows [$block getRows]
set row_length 0
set row_at [dict create]
set row_height [[[lindex $rows 0] getSite] getHeight]
for {set index 0} {$index < [llength $rows]} {incr index} {
  set row [lindex $rows $index]
  set box [$row getBBox]
  set row_length [expr {$row_length + [$box dx]}]
  dict lappend row_at [$box yMin] $index
  set spare::row_x($index) [lindex [$row getOrigin] 0]
  set spare::row_centre($index) [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set spare::pitch($index) [$row getSpacing]
  set row_orient($index) [$row getOrient]
}
set assigned 0
set region_boxes {}
foreach box $boxes {
  lassign $box name west south east north
  set pieces {}
  dict for {y indices} $row_at {
    if {$y < $south || $y + $row_height > $north} {
      continue
    }
    foreach index $indices {
      set row_box [[lindex $rows $index] getBBox]
      set x0 [expr {max([$row_box xMin], $west)}]
      set x1 [expr {min([$row_box xMax], $east)}]
      if {$x1 > $x0} {
        lappend pieces [list $index $x0 $x1 [$row_box yMin] [$row_box yMax]]
        set assigned [expr {$assigned + $x1 - $x0}]
      }
    }
  }
  if {[llength $pieces] > 0} {
    lappend region_boxes [list $name $pieces]
  }
}
if {$assigned != $row_length} {
  utl::error FLW 1207 [format "%.2f um of rows lie in no region" [expr {($row_length - $assigned) / double($dbu)}]]
}

# Occupied stretches of each row: placed cells and hard blockages, merged and sorted
array set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $row_at $y]} {
      foreach index [dict get $row_at $y] {
        lappend taken($index) [list [$box xMin] [$box xMax]]
      }
    }
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  dict for {y indices} $row_at {
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
      foreach index $indices {
        lappend taken($index) [list [$box xMin] [$box xMax]]
      }
    }
  }
}
for {set index 0} {$index < [llength $rows]} {incr index} {
  set spare::starts($index) {}
  set spare::ends($index) {}
  if {![info exists taken($index)]} {
    continue
  }
  foreach span [lsort -integer -index 0 $taken($index)] {
    lassign $span from to
    if {[llength $spare::ends($index)] > 0 && $from <= [lindex $spare::ends($index) end]} {
      lset spare::ends($index) end [expr {max($to, [lindex $spare::ends($index) end])}]
    } else {
      lappend spare::starts($index) $from
      lappend spare::ends($index) $to
    }
  }
}
array unset taken

# nearest free site to a point, as {row x}
proc spare::find_site {pieces x y width} {
  variable starts
  variable ends
  variable row_x
  variable pitch
  set best {}
  set best_cost inf
  set order [lmap piece $pieces {list [expr {abs(([lindex $piece 3] + [lindex $piece 4]) / 2 - $y)}] $piece}]
  foreach item [lsort -integer -index 0 $order] {
    lassign $item dy piece
    if {$dy >= $best_cost} {
      break
    }
    lassign $piece row x0 x1
    set count [llength $starts($row)]
    set first [expr {[lsearch -bisect -integer $starts($row) $x] + 1}]
    foreach {gap step} [list $first -1 [expr {$first + 1}] 1] {
      for {} {$gap >= 0 && $gap <= $count} {incr gap $step} {
        set low [expr {$gap == 0 ? $x0 : max($x0, [lindex $ends($row) $gap-1])}]
        set high [expr {$gap == $count ? $x1 : min($x1, [lindex $starts($row) $gap])}]
        if {$high <= $x0} {
          if {$step < 0} {
            break
          }
          continue
        }
        if {$low >= $x1} {
          if {$step > 0} {
            break
          }
          continue
        }
        # the first gap scanned westward can lie east of the point, so it ends neither scan
        if {$dy + max(0, $low - $x, $x - $high) >= $best_cost} {
          if {$step < 0 && $gap == $first} {
            continue
          }
          break
        }
        set origin $row_x($row)
        set lowest [expr {$origin + int(ceil(($low - $origin) / double($pitch($row)))) * $pitch($row)}]
        set highest [expr {$origin + int(floor(($high - $width - $origin) / double($pitch($row)))) * $pitch($row)}]
        if {$lowest > $highest} {
          continue
        }
        set left [expr {$origin + round(($x - $width / 2.0 - $origin) / $pitch($row)) * $pitch($row)}]
        set left [expr {min(max($left, $lowest), $highest)}]
        set cost [expr {abs($left + $width / 2.0 - $x) + $dy}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $row $left]
        }
      }
    }
  }
  return $best
}

proc spare::take {row from to} {
  variable starts
  variable ends
  set at [expr {[lsearch -bisect -integer $starts($row) $from] + 1}]
  set starts($row) [linsert $starts($row) $at $from]
  set ends($row) [linsert $ends($row) $at $to]
}

proc spare::release {row from} {
  variable starts
  variable ends
  set at [lsearch -exact -integer $starts($row) $from]
  set starts($row) [lreplace $starts($row) $at $at]
  set ends($row) [lreplace $ends($row) $at $at]
}

# cells at the free sites nearest an anchor: farthest cell centre and the sites taken
proc spare::fit_group {pieces x y cells} {
  variable row_centre
  set sites {}
  set spread 0.0
  foreach entry $cells {
    lassign $entry cell master width
    set site [find_site $pieces $x $y $width]
    if {$site eq ""} {
      return [list inf $sites]
    }
    lassign $site row left
    take $row $left [expr {$left + $width}]
    lappend sites $site
    set spread [expr {max($spread, abs($left + $width / 2.0 - $x) + abs($row_centre($row) - $y))}]
  }
  return [list $spread $sites]
}

# nearest anchor that keeps the cells within the spread
proc spare::best_anchor {pieces x y cells offsets spread bounds} {
  lassign $bounds west south east north
  set best {}
  foreach offset $offsets {
    lassign $offset shift dx dy
    set anchor_x [expr {$x + $dx}]
    set anchor_y [expr {$y + $dy}]
    if {$anchor_x < $west || $anchor_x > $east || $anchor_y < $south || $anchor_y > $north} {
      continue
    }
    lassign [fit_group $pieces $anchor_x $anchor_y $cells] group_spread sites
    foreach site $sites {
      release {*}$site
    }
    if {$group_spread <= $spread} {
      return [list $group_spread $shift $anchor_x $anchor_y]
    }
    if {$best eq "" || $group_spread + $shift < [lindex $best 0] + [lindex $best 1]} {
      set best [list $group_spread $shift $anchor_x $anchor_y]
    }
  }
  return $best
}

# fewest grid points that reach the corners of their cells
proc grid_counts {width height reach} {
  set best {}
  for {set columns 1} {$best eq "" || $columns < [lindex $best 0] * [lindex $best 1]} {incr columns} {
    set left [expr {$reach - $width / (2.0 * $columns)}]
    if {$left <= 0} {
      continue
    }
    set rows_count [expr {max(1, int(ceil($height / (2.0 * $left))))}]
    if {$best eq "" || $columns * $rows_count < [lindex $best 0] * [lindex $best 1]} {
      set best [list $columns $rows_count]
    }
  }
  return $best
}

# Worst distance along a row's centre line to the nearest centre. Between two neighbouring centres
# in x the distance is a tent, so its top is found exactly.
proc worst_on_line {x0 x1 y centres} {
  set count [llength $centres]
  set west_best {}
  set best inf
  foreach centre $centres {
    lassign $centre cx cy
    set best [expr {min($best, abs($y - $cy) - $cx)}]
    lappend west_best $best
  }
  set east_best {}
  set best inf
  foreach centre [lreverse $centres] {
    lassign $centre cx cy
    set best [expr {min($best, abs($y - $cy) + $cx)}]
    lappend east_best $best
  }
  set east_best [lreverse $east_best]
  set worst 0.0
  set worst_x $x0
  for {set k -1} {$k < $count} {incr k} {
    set from [expr {$k < 0 ? $x0 : max($x0, [lindex $centres $k 0])}]
    set to [expr {$k == $count - 1 ? $x1 : min($x1, [lindex $centres $k+1 0])}]
    if {$from > $to} {
      continue
    }
    set west_term [expr {$k < 0 ? inf : [lindex $west_best $k]}]
    set east_term [expr {$k == $count - 1 ? inf : [lindex $east_best $k+1]}]
    if {$west_term == inf} {
      set at $from
    } elseif {$east_term == inf} {
      set at $to
    } else {
      set at [expr {min(max(($east_term - $west_term) / 2.0, $from), $to)}]
    }
    set value [expr {min($at + $west_term, $east_term - $at)}]
    if {$value > $worst} {
      set worst $value
      set worst_x $at
    }
  }
  return [list $worst $worst_x]
}

# worst over a region's rows, half a row height added for the points off the centre lines
proc rows_worst {pieces centres} {
  set centres [lsort -real -index 0 $centres]
  set worst 0.0
  set worst_at {0 0}
  foreach piece $pieces {
    lassign $piece row x0 x1 y0 y1
    set y [expr {($y0 + $y1) / 2.0}]
    lassign [worst_on_line $x0 $x1 $y $centres] value at
    set value [expr {$value + ($y1 - $y0) / 2.0}]
    if {$value > $worst} {
      set worst $value
      set worst_at [list $at $y]
    }
  }
  return [list $worst {*}$worst_at]
}

proc group_centre {members names} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach member $members {
    lassign $member cell inst
    if {$cell ni $names} {
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A group's cells stay within 20 um of an anchor, which lies up to 30 um from the group's point, or
# along the rows as far as it takes where they are full. Cells fitted one by one around a point in a
# full stretch would end up on both sides of it, far apart.
set spread [expr {20 * $dbu}]
set anchor_reach [expr {30 * $dbu}]
set offsets {}
for {set dx -$anchor_reach} {$dx <= $anchor_reach} {incr dx $row_height} {
  for {set dy -$anchor_reach} {$dy <= $anchor_reach} {incr dy $row_height} {
    if {abs($dx) + abs($dy) <= $anchor_reach} {
      lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
  }
}
set offsets [lsort -integer -index 0 $offsets]
set flop_entry [lsearch -inline -index 0 -exact $group_cells flop]
set tie_entry [lsearch -inline -index 0 -exact $group_cells tie]
set gate_cells [lsearch -all -inline -not -index 0 -exact $group_cells flop]
set gate_names [lmap entry $gate_cells {lindex $entry 0}]

# The grid aims at 150 um in every region piece. The distance that every row point must meet is
# larger, because the read channel of SRAM pair 3 has no free site over 200 um of its length and
# that of pair 0 none over 360 um, so their groups sit beyond those stretches. Where a piece misses
# the distance, it is placed again on a grid aimed 5% lower.
set grid_reach [expr {150 * $dbu}]
set spares {}
set placed_groups {}
set group_count [dict create]
set grid_lines {}
foreach region_box $region_boxes {
  lassign $region_box region pieces
  set west [tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 1}]]
  set east [tcl::mathfunc::max {*}[lmap piece $pieces {lindex $piece 2}]]
  set south [tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 3}]]
  set north [tcl::mathfunc::max {*}[lmap piece $pieces {lindex $piece 4}]]
  set first [expr {[dict exists $group_count $region] ? [dict get $group_count $region] : 0}]
  set far_offsets {}
  for {set dx 0} {$dx <= $east - $west} {incr dx [expr {2 * $row_height}]} {
    for {set dy -$anchor_reach} {$dy <= $anchor_reach} {incr dy $row_height} {
      lappend far_offsets [list [expr {$dx + abs($dy)}] $dx $dy] [list [expr {$dx + abs($dy)}] -$dx $dy]
    }
  }
  set far_offsets [lsort -integer -index 0 $far_offsets]
  for {set tightening 0} {$tightening < 6} {incr tightening} {
    set reach [expr {(1 - 0.05 * $tightening) * $grid_reach}]
    lassign [grid_counts [expr {$east - $west}] [expr {$north - $south}] $reach] columns rows_count
    set number $first
    set box_groups {}
    for {set j [expr {$rows_count - 1}]} {$j >= 0} {incr j -1} {
      for {set i 0} {$i < $columns} {incr i} {
        set x [expr {round($west + ($i + 0.5) * ($east - $west) / double($columns))}]
        set y [expr {round($south + ($j + 0.5) * ($north - $south) / double($rows_count))}]
        set name [format "%s%02d" $region [incr number]]
        set near {}
        foreach piece $pieces {
          if {abs(([lindex $piece 3] + [lindex $piece 4]) / 2 - $y) <= $anchor_reach + $spread + $row_height} {
            lappend near $piece
          }
        }
        # The read channels and the middle of the merge band are up to 90% full, with few gaps that
        # take the flop. Where the whole group does not fit, the gates stay together and the flop
        # takes the nearest gap with a tie cell of its own, to keep long tie wires out of the channel.
        set bounds [list $west $south $east $north]
        set cells $group_cells
        set flop_apart 0
        set search $near
        set best [spare::best_anchor $search $x $y $cells $offsets $spread $bounds]
        if {$best eq "" || [lindex $best 0] > $spread} {
          set cells $gate_cells
          set flop_apart 1
          set best [spare::best_anchor $search $x $y $cells $offsets $spread $bounds]
        }
        if {$best eq "" || [lindex $best 0] > $spread} {
          set search $pieces
          set best [spare::best_anchor $search $x $y $cells $far_offsets $spread $bounds]
        }
        if {$best eq "" || [lindex $best 0] > $spread} {
          utl::error FLW 1208 [format "no free sites for group %s in region %s, grid for %.1f um" $name $region \
            [expr {$reach / $dbu}]]
        }
        lassign $best group_spread shift anchor_x anchor_y
        lassign [spare::fit_group $search $anchor_x $anchor_y $cells] group_spread sites
        # every input on the tie cell, every output open
        set clusters [list [list spare_${name}_low $cells $sites]]
        if {$flop_apart} {
          set flop_site [spare::find_site $pieces $anchor_x $anchor_y [lindex $flop_entry 2]]
          if {$flop_site ne ""} {
            lassign $flop_site row left
            spare::take $row $left [expr {$left + [lindex $flop_entry 2]}]
            set tie_site [spare::find_site $pieces [expr {$left + [lindex $flop_entry 2] / 2}] \
              [expr {round($spare::row_centre($row))}] [lindex $tie_entry 2]]
          }
          if {$flop_site eq "" || $tie_site eq ""} {
            utl::error FLW 1208 [format "no free sites for the flop of group %s in region %s, grid for %.1f um" \
              $name $region [expr {$reach / $dbu}]]
          }
          spare::take [lindex $tie_site 0] [lindex $tie_site 1] [expr {[lindex $tie_site 1] + [lindex $tie_entry 2]}]
          set flop_cells [list $flop_entry [list flop_tie {*}[lrange $tie_entry 1 end]]]
          lappend clusters [list spare_${name}_flop_low $flop_cells [list $flop_site $tie_site]]
        }
        set nets {}
        set members {}
        set sites {}
        foreach cluster $clusters {
          lassign $cluster net_name cluster_cells cluster_sites
          set low [odb::dbNet_create $block $net_name]
          lappend nets $low
          lappend sites {*}$cluster_sites
          foreach entry $cluster_cells site $cluster_sites {
            lassign $entry cell master width
            lassign $site row left
            set inst [odb::dbInst_create $block $master spare_${name}_$cell]
            $inst setOrient $row_orient($row)
            $inst setLocation $left [[[lindex $rows $row] getBBox] yMin]
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
              set mterm [$iterm getMTerm]
              if {[$mterm getSigType] in {POWER GROUND}} {
                continue
              }
              if {$master eq [lindex $tie_entry 1] || [$mterm getIoType] eq "INPUT"} {
                $iterm connect $low
              }
            }
            lappend members [list $cell $inst]
          }
        }
        lappend box_groups [list $name $region $nets $members $x $y $sites $flop_apart]
      }
    }
    # a group's place is the centre of its cells other than the flop
    set worst [lindex [rows_worst $pieces [lmap group $box_groups {group_centre [lindex $group 3] $gate_names}]] 0]
    if {$worst <= $distance || $tightening == 5} {
      break
    }
    foreach group $box_groups {
      lassign $group name region nets members x y sites
      foreach member $members {
        odb::dbInst_destroy [lindex $member 1]
      }
      foreach site $sites {
        spare::release {*}$site
      }
      foreach low $nets {
        odb::dbNet_destroy $low
      }
    }
  }
  dict set group_count $region $number
  lappend placed_groups {*}$box_groups
  foreach group $box_groups {
    foreach member [lindex $group 3] {
      lappend spares [lindex $member 1]
    }
  }
  lappend grid_lines [format "%-9s %8.2f x %7.2f um from (%.2f, %.2f): %d x %d points for %.1f um" $region \
    [expr {($east - $west) / double($dbu)}] [expr {($north - $south) / double($dbu)}] \
    [expr {$west / double($dbu)}] [expr {$south / double($dbu)}] $columns $rows_count [expr {$reach / $dbu}]]
}

global_connect
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 1209 "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# Legalize the spares alone, every other cell locked. Before placement the spares stand on free sites
# of their rows already, and a legalizer would also take up the cells that are not placed yet.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set kept {}
set spare_names [dict create]
foreach inst $spares {
  dict set spare_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[dict exists $spare_names [$inst getName]] || ![$inst isPlaced]} {
    continue
  }
  lappend kept [list $inst [$inst getPlacementStatus] [$inst getLocation]]
  $inst setPlacementStatus LOCKED
}
if {$unplaced == 0} {
  detailed_placement
}
set moved 0
foreach item $kept {
  lassign $item inst status location
  $inst setPlacementStatus $status
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 1210 "legalization moved $moved instances other than spares"
}

# Spares are firm, so that later legalization leaves them where the table puts them. A metal-only
# change must clear dont_touch on the cells and tie nets that it connects.
foreach group $placed_groups {
  lassign $group name region nets members
  foreach member $members {
    set inst [lindex $member 1]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  foreach low $nets {
    $low setDoNotTouch 1
  }
}

# table: one line a cell, with the group's point and centre
proc microns {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}
set table [open $::env(SPARE_TABLE) w]
puts $table [join {group region point_x point_y centre_x centre_y cell master x y} "\t"]
set centres {}
set flops {}
set area_by_master [dict create]
set count_by_master [dict create]
set region_figures [dict create]
set spare_area 0.0
foreach group $placed_groups {
  lassign $group name region nets members x y sites flop_apart
  lassign [group_centre $members $gate_names] centre_x centre_y
  lappend centres [list $centre_x $centre_y]
  lappend flops [group_centre $members flop]
  set offset [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
  if {![dict exists $region_figures $region]} {
    dict set region_figures $region {0 0 0.0}
  }
  lassign [dict get $region_figures $region] count apart farthest
  dict set region_figures $region [list [incr count] [expr {$apart + $flop_apart}] [expr {max($farthest, $offset)}]]
  foreach member $members {
    lassign $member cell inst
    set box [$inst getBBox]
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    set spare_area [expr {$spare_area + $area}]
    dict incr count_by_master [$master getName]
    if {![dict exists $area_by_master [$master getName]]} {
      dict set area_by_master [$master getName] 0.0
    }
    dict set area_by_master [$master getName] [expr {[dict get $area_by_master [$master getName]] + $area}]
    puts $table [join [list $name $region [microns $x] [microns $y] [microns $centre_x] [microns $centre_y] \
      [$inst getName] [$master getName] [microns [$box xMin]] [microns [$box yMin]]] "\t"]
  }
}
close $table

# summary
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![dict exists $spare_names [$inst getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}
foreach line $grid_lines {
  utl::info FLW 1211 "grid $line"
}
foreach master [lsort [dict keys $count_by_master]] {
  utl::info FLW 1212 [format "%-16s %5d cells %9.1f um2" $master [dict get $count_by_master $master] \
    [dict get $area_by_master $master]]
}
set region_pieces [dict create]
foreach region_box $region_boxes {
  lassign $region_box region pieces
  dict lappend region_pieces $region {*}$pieces
}
set failed {}
dict for {region pieces} $region_pieces {
  lassign [rows_worst $pieces $centres] worst at_x at_y
  set flop_worst [lindex [rows_worst $pieces $flops] 0]
  lassign [dict get $region_figures $region] count apart farthest
  utl::info FLW 1213 [format "%-9s %3d groups (%2d with the flop apart), %5.1f um at most off their points,\
    worst distance %6.1f um at (%.1f, %.1f), to a flop %6.1f um" $region $count $apart [expr {$farthest / $dbu}] \
    [expr {$worst / $dbu}] [expr {$at_x / $dbu}] [expr {$at_y / $dbu}] [expr {$flop_worst / $dbu}]]
  if {$worst > $distance} {
    lappend failed $region
  }
}
utl::info FLW 1214 [format "%d groups, %d spare cells, %.1f um2, %.2f%% of %.0f um2 of cells" \
  [llength $placed_groups] [llength $spares] $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
if {[llength $failed] > 0} {
  utl::error FLW 1215 "spare groups farther than $::env(SPARE_DISTANCE) um from rows of [join $failed {, }]"
}
