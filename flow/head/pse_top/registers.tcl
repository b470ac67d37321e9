set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]

# The SRAM's clock-to-output leaves about 0.4 ns for wire and skew, so each read register is placed
# by hand in the first two rows outside the halo, in front of its A_DOUT pin, and fixed there.
set placed 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock] || ![regexp {^u_sram_b\d_k\d[./]} [$sram getName]]} {
    continue
  }
  set box [$sram getBBox]

  # pin edge and the two rows in front of it
  set pin_y [lindex [[$sram findITerm {A_DOUT[0]}] getAvgXY] 2]
  set facing_down [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} {
      continue
    }
    if {$facing_down && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend rows [list $row [expr {-[$row_box yMax]}]]
    } elseif {!$facing_down && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend rows [list $row [$row_box yMin]]
    }
  }
  set rows [lrange [lsort -integer -index 1 $rows] 0 1]
  if {[llength $rows] != 2} {
    utl::error FLW 970 "no two rows in front of [$sram getName]"
  }

  # registers in pin order, alternating between the rows
  set registers {}
  foreach iterm [$sram getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || [[$loads getMTerm] getName] ne "D"} {
      utl::error FLW 971 "[$sram getName]/A_DOUT\[$bit\] does not feed one register"
    }
    lappend registers [list [$loads getInst] [lindex [$iterm getAvgXY] 1] $bit]
  }
  set ends {0 0}
  foreach entry [lsort -integer -index 1 $registers] {
    lassign $entry register pin_x bit
    set side [expr {$bit % 2}]
    set row [lindex $rows $side 0]
    set site_width [[$row getSite] getWidth]
    set row_x [lindex [$row getOrigin] 0]
    set width [[$register getMaster] getWidth]
    set x [expr {$row_x + round(($pin_x - $width / 2 - $row_x) / double($site_width)) * $site_width}]
    set x [expr {max($x, [lindex $ends $side])}]
    $register setOrient [$row getOrient]
    $register setLocation $x [lindex [$row getOrigin] 1]
    $register setPlacementStatus FIRM
    lset ends $side [expr {$x + $width}]
    incr placed
  }
}
utl::info FLW 972 "$placed read registers fixed at the SRAM pins"

# The east port budget leaves 2.73 ns from the clock, so each drive-line register and the trigger
# capture register are placed at their pin, in the rows along the east edge of the core.
# Follows the port's net through buffers to its register: the driver of an output, the only load
# of an input.
proc port_register {port} {
  set net [$port getNet]
  set output [expr {[$port getIoType] eq "OUTPUT"}]
  for {set depth 0} {$depth < 4} {incr depth} {
    set found {}
    foreach iterm [$net getITerms] {
      if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
        lappend found $iterm
      }
    }
    if {[llength $found] != 1} {
      break
    }
    set inst [[lindex $found 0] getInst]
    set master [$inst getMaster]
    if {[$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
      return $inst
    }
    set next ""
    foreach pin [$inst getITerms] {
      if {($output ? [$pin isInputSignal] : [$pin isOutputSignal]) && [$pin getNet] ne "NULL"} {
        set next [$pin getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  utl::error FLW 973 "no register at port [$port getName]"
}

set core [$block getCoreArea]
set east_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] xMax] == [$core xMax]} {
    lappend east_rows [list $row [lindex [$row getOrigin] 1]]
  }
}
set east_rows [lsort -integer -index 1 $east_rows]
set row_height [[[lindex $east_rows 0 0] getSite] getHeight]
set row_base [lindex $east_rows 0 1]
set edge [dict create]

set ports {}
foreach port [$block getBTerms] {
  if {[string match drv_* [$port getName]] || [$port getName] eq "laser_trig"} {
    lappend ports [list $port [lindex [$port getFirstPinLocation] 2]]
  }
}
set fixed 0
foreach entry [lsort -integer -index 1 $ports] {
  lassign $entry port pin_y
  set register [port_register $port]
  set width [[$register getMaster] getWidth]

  # the least filled of the rows within two of the pin, the nearer on a tie
  set target [expr {int(($pin_y - $row_base) / $row_height)}]
  set best ""
  for {set offset -2} {$offset <= 2} {incr offset} {
    set index [expr {$target + $offset}]
    if {$index < 0 || $index >= [llength $east_rows]} {
      continue
    }
    set used [expr {[dict exists $edge $index] ? [dict get $edge $index] : 0}]
    set cost [expr {$used * 4 + abs($offset)}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $index $cost $used]
    }
  }
  lassign $best index cost used
  set row [lindex $east_rows $index 0]
  set site_width [[$row getSite] getWidth]
  set x [expr {[$core xMax] - $used - int(ceil($width / double($site_width))) * $site_width}]
  $register setOrient [$row getOrient]
  $register setLocation $x [lindex [$row getOrigin] 1]
  $register setPlacementStatus FIRM
  dict set edge $index [expr {[$core xMax] - $x}]
  incr fixed
}
utl::info FLW 974 "$fixed port registers fixed along the east edge"
