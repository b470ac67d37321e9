set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The read and port registers are already at their pins, and the row cutter leaves every row that holds
# a placed cell whole, so rails would run on through the tiles and SRAMs. They are lifted while the rows
# are cut, and put back after.
set preplaced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lappend preplaced [list $inst [$inst getPlacementStatus]]
  $inst setPlacementStatus UNPLACED
}

# Rows and rails stop at the SRAM halos, so that no grid via stack stands in front of an SRAM pin,
# and a few sites short of the tile outlines. The tiles are lifted for the first cut.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_tile\d+$} [$inst getName]]} {
    lappend tiles [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus UNPLACED
  }
}
cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)
foreach item $tiles {
  lassign $item inst status
  $inst setPlacementStatus $status
}
cut_rows -halo_width_x 1.92 -halo_width_y 1.0

set off_rows 0
foreach item $preplaced {
  lassign $item inst status
  $inst setPlacementStatus $status
  set box [$inst getBBox]
  set on_row 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      set on_row 1
      break
    }
  }
  if {!$on_row} {
    incr off_rows
  }
}
utl::info FLW 940 "[llength $preplaced] placed cells kept through the row cut, $off_rows off every row"
if {$off_rows > 0} {
  utl::error FLW 941 "$off_rows placed cells lie off the rows after the cut"
}

# SRAM halos as hard blockages, so no cell sits within the halo of a macro pin edge
set core [$block getCoreArea]
set halo $::env(SRAM_HALO)
foreach inst [$block getInsts] {
  if {![regexp {^u_sram_b\d_k\d[./]} [$inst getName]] || ![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set region [list \
    [expr {max([$box xMin] / double($dbu) - $halo, [$core xMin] / double($dbu))}] \
    [expr {max([$box yMin] / double($dbu) - $halo, [$core yMin] / double($dbu))}] \
    [expr {min([$box xMax] / double($dbu) + $halo, [$core xMax] / double($dbu))}] \
    [expr {min([$box yMax] / double($dbu) + $halo, [$core yMax] / double($dbu))}]]
  create_blockage -region $region -inst [$inst getName]
}
