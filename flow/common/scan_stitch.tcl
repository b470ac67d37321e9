set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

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

# scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < 2 * $chains} {
  utl::error FLW 920 "only $count scan flops for $chains chains"
}
set core [$block getCoreArea]
set height [$core dy]

# Each chain takes an equal share of the flops in a strip from west to east. It runs up the strip's
# west half and down its east half, so both ends lie at the south edge by the scan pins, and each half
# is walked in serpentine bands whose height keeps the chain's wire shortest.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set total_length 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set order {}
  foreach half [list [lrange $strip 0 [expr {$middle - 1}]] [lrange $strip $middle end]] direction {up down} {
    set half_width [expr {max([lindex $half end 1] - [lindex $half 0 1], $dbu)}]
    set band [expr {max(int(sqrt(3.0 * $height * $half_width / [llength $half])), 1)}]
    set banded {}
    foreach flop $half {
      lassign $flop inst x y
      set row [expr {$direction eq "up" ? $y / $band : -($y / $band)}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend banded [list $inst $row $along]
    }
    foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $banded]] {
      lappend order [lindex $flop 0]
    }
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 921 "scan ports of chain $chain not found"
  }
  set net [$scan_in getNet]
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
  utl::info FLW 922 "scan chain $chain: [llength $order] flops"
}
close $report
utl::info FLW 923 [format "scan chains stitched, %.0f um of chain wire by placed distance" \
  [expr {$total_length / double($dbu)}]]
