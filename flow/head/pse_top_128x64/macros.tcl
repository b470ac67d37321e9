set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set halo $::env(SRAM_HALO)
foreach name {west_band merge_column read_channel tile_channel sram_gap} {
  set property [odb::dbDoubleProperty_find $block $name]
  if {$property eq "NULL"} {
    utl::error FLW 940 "outline property $name missing"
  }
  set $name [$property getValue]
}

# macros on the routing grid
set pitch_x [expr {[[[ord::get_db_tech] findLayer Metal2] getPitch] / double($dbu)}]
set pitch_y [expr {[[[ord::get_db_tech] findLayer Metal1] getPitch] / double($dbu)}]

proc pin_centre {master pin} {
  set box [[$master findMTerm $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# each macro by its instance path, whatever the separator
proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${pattern}(\$|\[./\])" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 941 "no macro $pattern"
}

set tile_master [[find_macro u_tile0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set sram_master [[find_macro u_sram_b0_k0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# The feed enters each tile from the west, and both SRAMs of a row face the read channel below them.
set tile_orient [expr {[lindex [pin_centre $tile_master fd_valid] 0] < [$tile_master getWidth] / 2 ? "R0" : "MY"}]
set sram_pins_low [expr {[lindex [pin_centre $sram_master A_CLK] 1] < [$sram_master getHeight] / 2}]
if {!$sram_pins_low} {
  utl::error FLW 943 "[$sram_master getName] has its pins on the north edge"
}

# tile stack against the merge column, centred north to south, tile 0 at the north
set stack_height [expr {4 * $tile_height + 3 * $tile_channel}]
set stack_top [expr {round(($core_lly + $core_ury + $stack_height) / 2 / $pitch_y) * $pitch_y}]
set tile_x [expr {floor(($core_urx - $merge_column - $tile_width) / $pitch_x) * $pitch_x}]
set b0_x [expr {ceil(($core_llx + $west_band + $halo) / $pitch_x) * $pitch_x}]
set b1_x [expr {ceil(($b0_x + $sram_width + 2 * $halo) / $pitch_x) * $pitch_x}]
if {$b1_x + $sram_width + $halo + $sram_gap > $tile_x + $pitch_x} {
  utl::error FLW 944 [format "SRAM pair ends at %.2f, past the tile at %.2f less the gap" [expr {$b1_x + $sram_width + $halo}] $tile_x]
}

proc place {pattern x y orient} {
  set inst [find_macro $pattern]
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 942 [format "%-22s %9.3f %9.3f %s" $name $x $y $orient]
}

# Each row is the tile and its channel half above and below. Its SRAM pair sits at the top of the row
# under one halo, and the read channel takes the rest down to the halo of the pair below.
for {set k 0} {$k < 4} {incr k} {
  set y [expr {$stack_top - ($k + 1) * $tile_height - $k * $tile_channel}]
  place u_tile$k $tile_x $y $tile_orient

  set row_top [expr {$y + $tile_height + $tile_channel / 2}]
  set sram_y [expr {floor(($row_top - $halo - $sram_height) / $pitch_y) * $pitch_y}]
  place u_sram_b0_k$k $b0_x $sram_y R0
  place u_sram_b1_k$k $b1_x $sram_y R0
}
