source $::env(PSE_FLOW)/common/global_route.tcl

# The gap between the SRAM column and the tiles holds few cells but carries the loader's write data
# and the configuration broadcast from one read channel to the next, so Metal2 there keeps most of
# its tracks.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set sram_east [$core xMin]
set tile_west [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^u_sram_} [$inst getName]]} {
    set sram_east [expr {max($sram_east, [[$inst getBBox] xMax])}]
  } elseif {[regexp {^u_tile\d+$} [$inst getName]]} {
    set tile_west [expr {min($tile_west, [[$inst getBBox] xMin])}]
  }
}
if {$tile_west <= $sram_east} {
  utl::error FLW 945 "no gap found between the SRAM column and the tiles"
}
set_global_routing_region_adjustment [list [expr {$sram_east / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {$tile_west / double($dbu)}] [expr {[$core yMax] / double($dbu)}]] -layer Metal2 -adjustment $::env(GAP_METAL2_ADJUSTMENT)
utl::info FLW 946 [format "Metal2 adjustment %.2f in the gap from x %.2f to %.2f um" $::env(GAP_METAL2_ADJUSTMENT) \
  [expr {$sram_east / double($dbu)}] [expr {$tile_west / double($dbu)}]]

# The tile's abstract carries no antenna areas, so wires that end on a tile input pass the layout
# tool's antenna check and can still break the rule at sign-off (one did, at a ratio of 203). Every
# tile input but the clock gets a diode beside its pin before the wires are laid.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach tile [$block getInsts] {
  if {![regexp {^u_tile\d+$} [$tile getName]]} {
    continue
  }
  foreach iterm [$tile getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "tile_input_diode_$diodes"]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
global_connect
detailed_placement
utl::info FLW 948 "$diodes diodes beside tile inputs"
