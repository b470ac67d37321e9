source $::env(PSE_FLOW)/common/scan_walk.tcl
namespace eval scan_reorder {}

proc scan_reorder::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Orders items {key x y class} into an open path that starts at the point {x y class}: nearest
# neighbour first, then 2-opt moves while any shortens the path. A step between classes costs the
# penalty on top of its distance.
proc scan_reorder::path {items from {penalty 0}} {
  set left $items
  set order {}
  set here $from
  while {[llength $left] > 0} {
    set best 0
    set best_cost ""
    set index 0
    lassign $here hx hy hclass
    foreach item $left {
      lassign $item key x y class
      set cost [expr {abs($hx - $x) + abs($hy - $y) + ($class ne $hclass ? $penalty : 0)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    lappend order [lindex $left $best]
    set here [lrange [lindex $left $best] 1 3]
    set left [lreplace $left $best $best]
  }

  set points [linsert [lmap item $order {lrange $item 1 3}] 0 $from]
  set count [llength $points]
  for {set pass 0} {$pass < 25} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      lassign [lindex $points $i] ax ay ac
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        lassign [lindex $points [expr {$i + 1}]] bx by bc
        lassign [lindex $points $j] cx cy cc
        set gain [expr {abs($ax - $bx) + abs($ay - $by) + ($ac ne $bc ? $penalty : 0)
          - abs($ax - $cx) - abs($ay - $cy) - ($ac ne $cc ? $penalty : 0)}]
        if {$j + 1 < $count} {
          lassign [lindex $points [expr {$j + 1}]] dx dy dc
          set gain [expr {$gain + abs($cx - $dx) + abs($cy - $dy) + ($cc ne $dc ? $penalty : 0)
            - abs($bx - $dx) - abs($by - $dy) - ($bc ne $dc ? $penalty : 0)}]
        }
        if {$gain > 0} {
          set points [concat [lrange $points 0 $i] [lreverse [lrange $points [expr {$i + 1}] $j]] \
            [lrange $points [expr {$j + 1}] end]]
          set order [concat [lrange $order 0 [expr {$i - 1}]] [lreverse [lrange $order $i [expr {$j - 1}]]] \
            [lrange $order $j end]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $order
}

proc scan_reorder::centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Units {key x y gate leaf} in branch order: each clock gate's subtree, or each leaf net that no gate
# drives, as one group, groups in a short path by their centres, and inside a gate its leaf nets the same
# way. Units of a leaf run from the one nearest the last placed. A step from one gate's subtree to
# another or to the free tree costs the penalty (dbu) on top of its length, so gated groups tend to
# meet end to end and the free leaves to run together.
proc scan_reorder::branch_order {units from penalty} {
  set groups [dict create]
  foreach unit $units {
    lassign $unit key x y gate leaf
    dict lappend groups [expr {$gate ne "" ? "gate $gate" : "leaf $leaf"}] $unit
  }
  set centres [lmap {group members} $groups {
    list $group {*}[centroid $members] [lindex $members 0 3]
  }]
  set sequence {}
  set here [list {*}$from ""]
  foreach item [path $centres $here $penalty] {
    set members [dict get $groups [lindex $item 0]]
    set leaves [dict create]
    foreach unit $members {
      dict lappend leaves [lindex $unit 4] $unit
    }
    set leaf_centres [lmap {leaf leaf_units} $leaves {list $leaf {*}[centroid $leaf_units] ""}]
    foreach leaf_item [path $leaf_centres [list {*}[lrange $here 0 1] ""]] {
      set leaf_units [lmap unit [dict get $leaves [lindex $leaf_item 0]] {list $unit {*}[lrange $unit 1 2] ""}]
      foreach wrapped [path $leaf_units [list {*}[lrange $here 0 1] ""]] {
        set unit [lindex $wrapped 0]
        lappend sequence $unit
        set here [list {*}[lrange $unit 1 2] [lindex $unit 3]]
      }
    }
  }
  return $sequence
}

# Unit indices after which each chain but the last ends. A cut lies within the slack of the chain's own
# length and of the running total, at a gate boundary if one is in reach, else at a leaf boundary, else
# nearest the ideal place.
proc scan_reorder::cuts {units weights targets slack} {
  set totals {}
  set total 0
  foreach weight $weights {
    incr total $weight
    lappend totals $total
  }
  set cuts {}
  set ideal 0
  set previous 0
  set previous_index -1
  set remaining [llength $targets]
  foreach target [lrange $targets 0 end-1] {
    incr ideal $target
    incr remaining -1
    set low [expr {max($ideal - $slack, $previous + $target - $slack, $previous + 1)}]
    set high [expr {min($ideal + $slack, $previous + $target + $slack, $total - $remaining)}]
    set best ""
    for {set index [expr {$previous_index + 1}]} {$index < [llength $units] - 1} {incr index} {
      set at [lindex $totals $index]
      if {$at < $low} {
        continue
      }
      if {$at > $high} {
        break
      }
      set this [lindex $units $index]
      set next [lindex $units [expr {$index + 1}]]
      set score [expr {[lindex $this 3] ne [lindex $next 3] ? 2 : ([lindex $this 4] ne [lindex $next 4] ? 1 : 0)}]
      set miss [expr {abs($at - $ideal)}]
      if {$best eq "" || $score > [lindex $best 1] || ($score == [lindex $best 1] && $miss < [lindex $best 2])} {
        set best [list $index $score $miss]
      }
    }
    if {$best eq ""} {
      for {set index [expr {$previous_index + 1}]} {$index < [llength $units] - $remaining} {incr index} {
        set miss [expr {abs([lindex $totals $index] - $ideal)}]
        if {$best eq "" || $miss < [lindex $best 2]} {
          set best [list $index 0 $miss]
        }
      }
    }
    set previous_index [lindex $best 0]
    set previous [lindex $totals $previous_index]
    lappend cuts $previous_index
  }
  return $cuts
}

# Branch crossings between neighbours (leaf nets, then gate subtrees) and wire by placed distance, in um.
proc scan_reorder::measure {names flops dbu} {
  set leaf_crossings 0
  set gate_crossings 0
  set wire 0
  set previous ""
  foreach name $names {
    set flop [dict get $flops $name]
    if {$previous ne ""} {
      incr leaf_crossings [expr {[lindex $flop 5] ne [lindex $previous 5]}]
      incr gate_crossings [expr {[lindex $flop 4] ne [lindex $previous 4]}]
      set wire [expr {$wire + [distance [lrange $flop 1 2] [lrange $previous 1 2]]}]
    }
    set previous $flop
  }
  return [list $leaf_crossings $gate_crossings [expr {$wire / double($dbu)}]]
}

proc scan_reorder::location {object} {
  if {[string match *dbBTerm* $object]} {
    return [scan_walk::bterm_centre $object]
  }
  return [scan_walk::centre [$object getInst]]
}

# where a chain's head net is driven from: a cell, a block pin or the scan input port
proc scan_reorder::head_location {net} {
  set driver [$net getFirstOutput]
  return [location [expr {$driver ne "NULL" ? $driver : [lindex [$net getBTerms] 0]}]]
}

proc scan_reorder::slurp {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# With SCAN_REORDER_ORDER=stitch each chain keeps its order and only its links are joined again directly.
set reorder_slack [expr {[info exists ::env(SCAN_REORDER_SLACK)] ? $::env(SCAN_REORDER_SLACK) : 4}]
set reorder_order [expr {[info exists ::env(SCAN_REORDER_ORDER)] ? $::env(SCAN_REORDER_ORDER) : "branch"}]
set gate_penalty [expr {round(([info exists ::env(SCAN_REORDER_GATE_PENALTY)] ? $::env(SCAN_REORDER_GATE_PENALTY) : 100) * $dbu)}]
if {$reorder_order ni {branch stitch}} {
  utl::error FLW 1501 "SCAN_REORDER_ORDER is '$reorder_order', not branch or stitch"
}

# chains as they stand
if {[catch {scan_walk::chains $block} stitched]} {
  utl::error FLW 1502 "scan reorder: $stitched"
}

# The stitch's table is kept beside the one written here, because a rerun of this step finds its own
# table in scan_chains.txt.
set table_path $::env(REPORTS_DIR)/scan_chains.txt
set stitch_path $::env(REPORTS_DIR)/scan_chains_stitch.txt
set written_path $::env(REPORTS_DIR)/scan_chains_reordered.txt
if {![file readable $table_path]} {
  utl::error FLW 1503 "scan reorder: $table_path not found"
}
if {!([file readable $written_path] && [file readable $stitch_path]
      && [scan_reorder::slurp $table_path] eq [scan_reorder::slurp $written_path])} {
  file copy -force $table_path $stitch_path
}
if {[catch {scan_walk::read_table $stitch_path} stitch_table]} {
  utl::error FLW 1504 "scan reorder: $stitch_table"
}

# Every flop of the stitch must still be on its chain. Register copies join chains after the stitch,
# so a flop walked but not listed must be such a copy.
set on_chain [dict create]
dict for {chain walked} $stitched {
  foreach inst [dict get $walked flops] {
    if {[dict exists $on_chain [$inst getName]]} {
      utl::error FLW 1505 "[$inst getName] is on chains [dict get $on_chain [$inst getName]] and $chain"
    }
    dict set on_chain [$inst getName] $chain
  }
}
dict for {chain names} $stitch_table {
  if {![dict exists $stitched $chain]} {
    utl::error FLW 1506 "chain $chain of the stitch has no scan_out port"
  }
  set missing [lmap name $names {
    expr {[dict exists $on_chain $name] && [dict get $on_chain $name] == $chain ? [continue] : $name}
  }]
  if {[llength $missing] > 0} {
    utl::error FLW 1507 "chain $chain: [llength $missing] of the stitch's [llength $names] flops are not on it, walking from scan_out\[$chain\] to [dict get $stitched $chain start] (first [lindex $missing 0])"
  }
  foreach inst [dict get $stitched $chain flops] {
    if {[lsearch -exact $names [$inst getName]] < 0 && ![string match *_clone_* [$inst getName]]} {
      utl::error FLW 1508 "chain $chain holds [$inst getName], which the stitch did not put there"
    }
  }
}

# flops by name: instance, centre, clock port, gate, leaf net
set flops [dict create]
set domains [dict create]
dict for {chain walked} $stitched {
  if {[llength [dict get $walked flops]] == 0} {
    continue
  }
  set ports {}
  foreach inst [dict get $walked flops] {
    if {[catch {scan_walk::clock_branch $inst} branch]} {
      utl::error FLW 1509 "scan reorder: $branch"
    }
    dict set flops [$inst getName] [list $inst {*}[scan_walk::centre $inst] {*}$branch]
    lappend ports [lindex $branch 0]
  }
  dict lappend domains [lsort -unique $ports] $chain
}

# A synchronizer's first stage and its second stage move as one unit, first stage ahead, so that no
# chain ends on a first stage.
set followers [dict create]
dict for {name flop} $flops {
  if {![scan_walk::is_first_stage $name]} {
    continue
  }
  set next [scan_walk::second_stage [lindex $flop 0]]
  if {$next eq "" || ![dict exists $flops [$next getName]]} {
    utl::error FLW 1510 "no second stage on a chain after $name"
  }
  dict set followers $name [$next getName]
}
set seconds [dict values $followers]

# new order, one domain at a time
set plan [dict create]
dict for {domain chains} $domains {
  if {$reorder_order eq "stitch"} {
    foreach chain $chains {
      dict set plan $chain [lmap inst [dict get $stitched $chain flops] {$inst getName}]
    }
    continue
  }

  set units {}
  foreach chain $chains {
    foreach inst [dict get $stitched $chain flops] {
      set name [$inst getName]
      if {$name in $seconds} {
        continue
      }
      set flop [dict get $flops $name]
      set members [list $name]
      if {[dict exists $followers $name]} {
        lappend members [dict get $followers $name]
        if {[dict get $on_chain [lindex $members 1]] ni $chains} {
          utl::error FLW 1511 "$name and its second stage lie in different clock domains"
        }
      }
      lappend units [list $members {*}[lrange $flop 1 2] {*}[lrange $flop 4 5]]
    }
  }
  set start [scan_reorder::head_location [dict get $stitched [lindex $chains 0] head]]
  set sequence [scan_reorder::branch_order $units $start $gate_penalty]
  set weights [lmap unit $sequence {llength [lindex $unit 0]}]

  # Chains take their segments in the order their own flops come in the new sequence, so that each stays
  # near where the stitch put it.
  set position [dict create]
  set index 0
  foreach unit $sequence {
    foreach name [lindex $unit 0] {
      dict set position $name $index
    }
    incr index
  }
  set ranked {}
  foreach chain $chains {
    set names [lmap inst [dict get $stitched $chain flops] {$inst getName}]
    set sum 0
    foreach name $names {
      incr sum [dict get $position $name]
    }
    lappend ranked [list $chain [expr {double($sum) / [llength $names]}] [llength $names]]
  }
  set ranked [lsort -real -index 1 $ranked]
  set targets [lmap item $ranked {lindex $item 2}]
  set cut_points [scan_reorder::cuts $sequence $weights $targets $reorder_slack]

  set first 0
  foreach item $ranked last [concat $cut_points [expr {[llength $sequence] - 1}]] {
    set chain [lindex $item 0]
    set segment [lrange $sequence $first $last]
    set first [expr {$last + 1}]
    set walked [dict get $stitched $chain]
    set head [scan_reorder::head_location [dict get $walked head]]
    set tail [scan_reorder::location [dict get $walked tail]]
    set forward [expr {[scan_reorder::distance $head [lrange [lindex $segment 0] 1 2]]
      + [scan_reorder::distance [lrange [lindex $segment end] 1 2] $tail]}]
    set backward [expr {[scan_reorder::distance $head [lrange [lindex $segment end] 1 2]]
      + [scan_reorder::distance [lrange [lindex $segment 0] 1 2] $tail]}]
    if {$backward < $forward} {
      set segment [lreverse $segment]
    }
    set names {}
    foreach unit $segment {
      lappend names {*}[lindex $unit 0]
    }
    dict set plan $chain $names
  }
}

# Re-stitch: every SCD and tail is taken off first, so that no net is joined twice on the way.
set old_nets {}
dict for {chain names} $plan {
  foreach name $names {
    set pin [[lindex [dict get $flops $name] 0] findITerm SCD]
    if {[$pin getNet] ne "NULL"} {
      lappend old_nets [[$pin getNet] getName]
    }
    $pin disconnect
  }
  set tail [dict get $stitched $chain tail]
  if {[$tail getNet] ne "NULL"} {
    lappend old_nets [[$tail getNet] getName]
  }
  $tail disconnect
}
dict for {chain names} $plan {
  set net [dict get $stitched $chain head]
  foreach name $names {
    set inst [lindex [dict get $flops $name] 0]
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_$name"]
      $output connect $net
    }
  }
  [dict get $stitched $chain tail] connect $net
}
set dropped 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr dropped [scan_walk::drop_dangling $net]
  }
}

# Each chain is walked again from its scan output and must match the plan flop for flop.
set expected [dict create]
dict for {chain walked} $stitched {
  set names [expr {[dict exists $plan $chain] ? [dict get $plan $chain] : [lmap inst [dict get $walked flops] {$inst getName}]}]
  if {[llength $names] > 0} {
    dict set expected $chain $names
  }
}
set problems [scan_walk::compare $block $expected]
if {[catch {scan_walk::chains $block} reordered]} {
  lappend problems $reordered
} else {
  dict for {chain walked} $stitched {
    if {[dict get $reordered $chain start] ne [dict get $walked start]} {
      lappend problems "chain $chain starts at [dict get $reordered $chain start], not [dict get $walked start]"
    }
  }
}
if {[llength $problems] > 0} {
  foreach problem $problems {
    utl::warn FLW 1512 $problem
  }
  utl::error FLW 1513 "scan reorder: the chains walked after the edit differ from the plan (warnings above)"
}

# tables and report
set table [open $written_path w]
dict for {chain names} [lsort -integer -stride 2 -index 0 $expected] {
  foreach name $names {
    puts $table "$chain $name"
  }
}
close $table
file copy -force $written_path $table_path

set report [open $::env(REPORTS_DIR)/scan_reorder.txt w]
puts $report [join {chain clock flops_before flops_after leaf_crossings_before leaf_crossings_after
  gate_crossings_before gate_crossings_after wire_um_before wire_um_after} \t]
set sums [lrepeat 8 0]
dict for {chain names} [lsort -integer -stride 2 -index 0 $expected] {
  set before [lmap inst [dict get $stitched $chain flops] {$inst getName}]
  lassign [scan_reorder::measure $before $flops $dbu] leaf_before gate_before wire_before
  lassign [scan_reorder::measure $names $flops $dbu] leaf_after gate_after wire_after
  set clock [join [lsort -unique [lmap name $names {lindex [dict get $flops $name] 3}]] ,]
  set row [list [llength $before] [llength $names] $leaf_before $leaf_after $gate_before $gate_after \
    $wire_before $wire_after]
  puts $report [join [list $chain $clock {*}[lrange $row 0 5] [format %.0f $wire_before] [format %.0f $wire_after]] \t]
  set sums [lmap sum $sums value $row {expr {$sum + $value}}]
  utl::info FLW 1514 [format "scan chain %s (%s): %d -> %d flops, leaf crossings %d -> %d, gate crossings %d -> %d, wire %.0f -> %.0f um" \
    $chain $clock {*}$row]
}
puts $report [join [list total - {*}[lrange $sums 0 5] [format %.0f [lindex $sums 6]] [format %.0f [lindex $sums 7]]] \t]
close $report
utl::info FLW 1515 [format "scan chains reordered by clock branch (%s): leaf crossings %d -> %d, gate crossings %d -> %d, wire %.0f -> %.0f um, %d link cells removed" \
  $reorder_order {*}[lrange $sums 2 7] $dropped]
