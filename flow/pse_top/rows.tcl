cut_rows

# SRAM halos as hard blockages, so no cell sits within the halo of a macro pin edge
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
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
