set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set halo $::env(SRAM_HALO)
foreach name {west_band merge_column read_channel tile_channel} {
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

# The feed enters each tile from the west, and the SRAM pins face the read channel between a pair.
set tile_orient [expr {[lindex [pin_centre $tile_master fd_valid] 0] < [$tile_master getWidth] / 2 ? "R0" : "MY"}]
set sram_pins_low [expr {[lindex [pin_centre $sram_master A_CLK] 1] < [$sram_master getHeight] / 2}]
set upper_orient [expr {$sram_pins_low ? "R0" : "MX"}]
set lower_orient [expr {$sram_pins_low ? "MX" : "R0"}]

# tile stack against the merge column, centred north to south, tile 0 at the north
set stack_height [expr {4 * $tile_height + 3 * $tile_channel}]
set stack_top [expr {round(($core_lly + $core_ury + $stack_height) / 2 / $pitch_y) * $pitch_y}]
set tile_x [expr {floor(($core_urx - $merge_column - $tile_width) / $pitch_x) * $pitch_x}]
set sram_x [expr {ceil(($core_llx + $west_band + $halo) / $pitch_x) * $pitch_x}]

proc place {pattern x y orient} {
  set inst [find_macro $pattern]
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 942 [format "%-22s %9.3f %9.3f %s" $name $x $y $orient]
}

for {set k 0} {$k < 4} {incr k} {
  set y [expr {$stack_top - ($k + 1) * $tile_height - $k * $tile_channel}]
  place u_tile$k $tile_x $y $tile_orient

  # SRAM pair centred on its tile: buffer 0 above the read channel, buffer 1 below
  set centre [expr {$y + $tile_height / 2}]
  set upper_y [expr {ceil(($centre + $read_channel / 2) / $pitch_y) * $pitch_y}]
  set lower_y [expr {floor(($centre - $read_channel / 2 - $sram_height) / $pitch_y) * $pitch_y}]
  place u_sram_b0_k$k $sram_x $upper_y $upper_orient
  place u_sram_b1_k$k $sram_x $lower_y $lower_orient
}
