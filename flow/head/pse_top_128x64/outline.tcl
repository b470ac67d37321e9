set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pitch_x [expr {[[[ord::get_db_tech] findLayer Metal2] getPitch] / double($dbu)}]
set pitch_y [expr {[[[ord::get_db_tech] findLayer Metal1] getPitch] / double($dbu)}]
set utilization $::env(TOP_UTILIZATION)
set halo $::env(SRAM_HALO)

# macros by name
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^u_tile\d+$} [$inst getName]]} {
    lappend tiles $inst
  } elseif {[regexp {u_sram_b\d_k\d} [$inst getName]]} {
    lappend srams $inst
  }
}
if {[llength $tiles] != 4 || [llength $srams] != 8} {
  utl::error FLW 990 "expected 4 tiles and 8 SRAMs, found [llength $tiles] and [llength $srams]"
}
set tile_master [[lindex $tiles 0] getMaster]
set sram_master [[lindex $srams 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# Flops are counted at the size of their scan twins, which replace them right after this step.
proc placed_area {inst} {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> flop]} {
    set twin [[ord::get_db] findMaster sg13g2_s$flop]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [placed_area $inst]}]
  }
}

# Cells are flat and mostly unnamed, so a unit's area is that of the fan-in cones of its registers.
# A cell that feeds several units counts once, for the first unit that reaches it.
set counted [dict create]
proc unit_area {units} {
  upvar counted counted
  set area 0.0
  foreach unit $units {
    set registers [get_cells -quiet "${unit}*"]
    if {[llength $registers] == 0} {
      utl::error FLW 991 "no cells of $unit"
    }
    set ends [get_pins -of_objects $registers -filter "direction == input"]
    foreach cell [get_fanin -to $ends -only_cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $counted $inst]} {
        continue
      }
      dict set counted $inst 1
      set area [expr {$area + [placed_area $inst]}]
    }
  }
  return $area
}
set merge_area [unit_area u_merge]
set west_area [unit_area {u_apb_regs u_cdc_command u_cdc_status u_config u_loader}]
set feeder_area 0.0
set feeders_area 0.0
for {set k 0} {$k < 4} {incr k} {
  set area [unit_area u_feeder$k]
  set feeder_area [expr {max($feeder_area, $area)}]
  set feeders_area [expr {$feeders_area + $area}]
}
set other_area [expr {$cell_area - $merge_area - $west_area - $feeders_area}]

# Core from the row. Each tile row holds its key's two SRAMs side by side with their halos, the gap
# to the tile, the tile, and release 1.4's west band and merge column, which serve the same logic, so
# the row fixes the core's width. The height then puts the top at the target utilization outside the
# tiles, which sets the aspect ratio.
set site NULL
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set sram_halo_area [expr {8 * ($sram_width + 2 * $halo) * ($sram_height + 2 * $halo)}]
set tile_area [expr {4 * $tile_width * $tile_height}]
set core_area [expr {$tile_area + ($cell_area + $sram_halo_area) / $utilization}]
set west_band $::env(WEST_BAND)
set merge_column $::env(MERGE_COLUMN)
set tile_channel [expr {floor($::env(TILE_CHANNEL) / $pitch_y) * $pitch_y}]
set stack_height [expr {4 * $tile_height + 3 * $tile_channel}]
set sram_gap [expr {max(2 * $halo, ceil($other_area / ($stack_height * $utilization) / $pitch_x) * $pitch_x)}]
set core_width [expr {ceil(($west_band + 2 * ($sram_width + 2 * $halo) + $sram_gap + $tile_width + $merge_column) \
  / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set aspect [expr {$core_width / $core_height}]
set bands [expr {$west_band + $merge_column}]
set band_density [expr {($west_area + $merge_area) / ($bands * $core_height)}]

# Margins are whole sites and rows, which keeps rows and macros on the routing grid.
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Below each SRAM pair, between its halo and the halo of the pair under it, lies the read channel.
set tile_pitch [expr {$tile_height + $tile_channel}]
set read_channel [expr {$tile_pitch - $sram_height - 2 * $halo}]
set channel_rows [expr {ceil($feeder_area / (2 * $sram_width * $utilization) / $row_height)}]
if {$stack_height > $core_height || $read_channel < $channel_rows * $row_height} {
  utl::error FLW 992 [format "outline too small: stack %.2f in %.2f, read channel %.2f for %.0f rows" \
    $stack_height $core_height $read_channel $channel_rows]
}
if {abs($aspect - $::env(TOP_ASPECT)) > $::env(TOP_ASPECT_TOLERANCE)} {
  utl::error FLW 988 [format "aspect %.3f:1 is not the specification's %.2f:1" $aspect $::env(TOP_ASPECT)]
}

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
foreach {name value} [list west_band $west_band merge_column $merge_column \
    read_channel $read_channel tile_channel $tile_channel sram_gap $sram_gap] {
  set property [odb::dbDoubleProperty_find $block $name]
  if {$property eq "NULL"} {
    odb::dbDoubleProperty_create $block $name $value
  } else {
    $property setValue $value
  }
}

utl::info FLW 993 [format "tile %.2f x %.2f um, SRAM %.2f x %.2f um, halo %.1f um" \
  $tile_width $tile_height $sram_width $sram_height $halo]
utl::info FLW 994 [format "own cells %.0f um2 (scan twins), SRAMs with halos %.0f um2, tiles %.0f um2" \
  $cell_area $sram_halo_area $tile_area]
utl::info FLW 995 [format "core %.2f x %.2f um (%.3f:1), die %.2f x %.2f um (%.3f mm2), %.1f%% outside the tiles" \
  $core_width $core_height $aspect $die_width $die_height [expr {$die_width * $die_height / 1e6}] \
  [expr {100.0 * ($cell_area + $sram_halo_area) / ($core_width * $core_height - $tile_area)}]]
utl::info FLW 996 [format "west band %.2f um (%.0f um2), merge column %.2f um (%.0f um2), %.1f%% full" \
  $west_band $west_area $merge_column $merge_area [expr {100 * $band_density}]]
utl::info FLW 997 [format "SRAM pair to tile %.2f um (%.0f um2 of other logic)" $sram_gap $other_area]
utl::info FLW 998 [format "tile channel %.2f um, read channel %.2f um (feeder %.0f um2, %.0f rows)" \
  $tile_channel $read_channel $feeder_area $channel_rows]

# the relays' reset nets, held from the floorplan's repair on
source $::env(PSE_FLOW)/pse_top/reset_hold.tcl
