set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_origin [[lindex [$block getRows] 0] getOrigin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 950 "no instances match $pattern"
  }
  return $found
}

proc macro {pattern} {
  foreach inst [instances_of "^${pattern}(\$|\[./\])"] {
    if {[[$inst getMaster] isBlock]} {
      return $inst
    }
  }
  utl::error FLW 951 "no macro $pattern"
}

# Draws the instances into boxes (dbu), their edges moved inward onto row boundaries. The placer
# keeps every other cell out of a region, whatever its type, and the regions are removed again
# once the cells are legal.
proc fence {name boxes instances} {
  upvar row_origin row_origin row_height row_height
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set base [lindex $row_origin 1]
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set y1 [expr {$base + int(ceil(($y1 - $base) / double($row_height))) * $row_height}]
    set y2 [expr {$base + int(floor(($y2 - $base) / double($row_height))) * $row_height}]
    if {$y2 > $y1} {
      odb::dbBox_create $region $x1 $y1 $x2 $y2
      set area [expr {$area + ($x2 - $x1) * double($y2 - $y1) / ($dbu * $dbu)}]
    }
  }
  set group [odb::dbGroup_create $region $name]
  set cells 0.0
  foreach inst $instances {
    $group addInst $inst
    set cells [expr {$cells + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / ($dbu * $dbu)}]
  }
  utl::info FLW 952 [format "region %-8s %5d instances, %7.0f um2 in %8.0f um2 (%4.1f%%)" $name \
    [llength $instances] $cells $area [expr {100 * $cells / $area}]]
}

# A unit is its named cells and the unnamed logic in the fan-in of their inputs and of any extra
# pins given. A cell already fenced with another unit stays there, and fixed registers join none.
set fenced [dict create]
proc unit_cells {units {pins {}}} {
  upvar fenced fenced
  set members {}
  set ends $pins
  foreach unit $units {
    lappend members {*}[instances_of "^$unit\[./\]"]
    lappend ends {*}[get_pins -of_objects [get_cells "$unit*"] -filter "direction == input"]
  }
  foreach cell [get_fanin -to $ends -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [regexp {^_\d+_$} [$inst getName]]} {
      lappend members $inst
    }
  }
  set cells {}
  foreach inst [lsort -unique $members] {
    if {![dict exists $fenced $inst] && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
      dict set fenced $inst 1
      lappend cells $inst
    }
  }
  return $cells
}

# each feeder in the read channel below its SRAM pair, out to the tile's west edge
set property [odb::dbDoubleProperty_find $block read_channel]
if {$property eq "NULL"} {
  utl::error FLW 955 "outline property read_channel missing"
}
set read_channel [expr {round([$property getValue] * $dbu)}]
for {set k 0} {$k < 4} {incr k} {
  set west [macro u_sram_b0_k$k]
  set east [macro u_sram_b1_k$k]
  set sram_pins {}
  foreach sram [list $west $east] {
    lappend sram_pins {*}[get_pins -of_objects [sta::db_inst_to_sta $sram] -filter "direction == input"]
  }
  lappend sram_pins {*}[get_pins u_tile$k/fd_*]
  set channel_top [expr {[[$west getBBox] yMin] - $halo}]
  fence feeder$k [list [list [[$west getBBox] xMin] [expr {$channel_top - $read_channel}] \
    [[[macro u_tile$k] getBBox] xMin] $channel_top]] \
    [unit_cells [list u_feeder$k u_relay_feeder$k] $sram_pins]
}

# trigger relays in the channel between tiles 1 and 2
set tile1 [[macro u_tile1] getBBox]
set tile2 [[macro u_tile2] getBBox]
fence trigger [list [list [$tile2 xMin] [$tile2 yMax] [$tile2 xMax] [$tile1 yMin]]] [instances_of {^u_trigger[./]relay}]

# Port buffers come in just before global placement and join no group, so strips along the west
# and east edges stay unfenced for them. The east strip also holds the fixed port registers.
set strip [expr {round($::env(PORT_BUFFER_STRIP) * $dbu)}]
set west_left [expr {[$core xMin] + $strip}]
set east_right [$core xMax]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && [[$inst getBBox] xMin] > [$tile1 xMax]} {
    set east_right [expr {min($east_right, [[$inst getBBox] xMin])}]
  }
}
set east_right [expr {$east_right - $strip}]

# The APB register file, the crossings and the configuration unit share the west band in a box
# centred on the APB pins, so that the wide seed and read-back multiplexers stay compact. At the
# placement density that box overflowed global routing, so it is sized at its own lower utilization.
# The loader takes the rest of the band, beside the SRAM column that it writes.
set west_right [expr {[[[macro u_sram_b0_k0] getBBox] xMin] - $halo}]
set apb_cells [unit_cells {u_apb_regs u_cdc_command u_cdc_status u_config u_relay_config u_relay_apb u_sync_apb}]
set apb_area 0.0
foreach inst $apb_cells {
  set apb_area [expr {$apb_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
}
set apb_height [expr {min($apb_area / ($west_right - $west_left) / $::env(APB_UTILIZATION), [$core dy])}]
set apb_y 0.0
set apb_pins [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] apb_*]
foreach name $apb_pins {
  set apb_y [expr {$apb_y + [lindex [[$block findBTerm $name] getFirstPinLocation] 2]}]
}
set apb_y [expr {$apb_y / [llength $apb_pins]}]
set apb_bottom [expr {max([$core yMin], min($apb_y - $apb_height / 2, [$core yMax] - $apb_height))}]
set apb_top [expr {$apb_bottom + $apb_height}]
fence apb [list [list $west_left $apb_bottom $west_right $apb_top]] $apb_cells
fence loader [list [list $west_left [$core yMin] $west_right $apb_bottom] \
  [list $west_left $apb_top $west_right [$core yMax]]] [unit_cells {u_loader u_relay_loader}]

# Merge network in the east column, placed by its data flow. The first four levels, in E9 and E10, sort
# each tile pair beside it, so the E9 registers and the logic of both stages of tiles 0 and 1 stay north
# and those of tiles 2 and 3 south. From level 5 on, the levels pair the two halves, so the E10
# registers, E11 and the last levels sit in the middle band beside the drive-line pins. As one fence over the whole column, compare-exchanges of
# the distance-16 level went to either end and their paths ran the column twice (runs/19). Tie cells
# named after a register have no data pin and are skipped.
set band_bottom [expr {[$core yMin] + round([$core dy] * $::env(MERGE_BAND_BOTTOM))}]
set band_top [expr {[$core yMin] + round([$core dy] * $::env(MERGE_BAND_TOP))}]
# Each E9 and E10 slot holds its data registers below the slot's clock gate and its empty flag on the free
# clock. The E9 registers stay beside their tile pair with the cones of both stages.
set north_ends {}
set south_ends {}
set north_registers {}
set south_registers {}
foreach inst [concat [instances_of {^u_merge\.g_slot\\?\[\d+\\?\]\.e(9|10)_data_q}] [instances_of {^u_merge\.e(9|10)_empty\\?\[}]] {
  if {![regexp {g_slot\\?\[(\d+)\\?\]} [$inst getName] -> slot]} {
    regexp {e(?:9|10)_empty\\?\[(\d+)\\?\]} [$inst getName] -> slot
  }
  if {[regexp {e9_} [$inst getName]]} {
    if {$slot < 16} {
      lappend north_registers $inst
    } else {
      lappend south_registers $inst
    }
  }
  set pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == input && name == D"]
  if {[llength $pin] != 1} {
    continue
  }
  if {$slot < 16} {
    lappend north_ends $pin
  } else {
    lappend south_ends $pin
  }
}
if {[llength $north_ends] == 0 || [llength $north_ends] != [llength $south_ends]} {
  utl::error FLW 954 "E10 registers: [llength $north_ends] north and [llength $south_ends] south"
}
proc cone_cells {ends} {
  upvar fenced fenced
  set cells {}
  foreach cell [get_fanin -to $ends -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [regexp {^_\d+_$} [$inst getName]] && ![dict exists $fenced $inst]} {
      dict set fenced $inst 1
      lappend cells $inst
    }
  }
  return $cells
}
set merge_left [$tile1 xMax]
foreach inst [concat $north_registers $south_registers] {
  dict set fenced $inst 1
}
fence merge_north [list [list $merge_left $band_top $east_right [$core yMax]]] [concat $north_registers [cone_cells $north_ends]]
fence merge_south [list [list $merge_left [$core yMin] $east_right $band_bottom]] [concat $south_registers [cone_cells $south_ends]]
fence merge [list [list $merge_left $band_bottom $east_right $band_top]] [unit_cells {u_merge u_relay_merge}]

# sweep controller east of the SRAM pairs at mid-height, where the relayed trigger arrives
set sram_east [expr {[[[macro u_sram_b1_k1] getBBox] xMax] + $halo}]
fence sweep [list [list $sram_east [expr {([$tile2 yMin] + [$tile2 yMax]) / 2}] [$tile1 xMin] \
  [expr {([$tile1 yMin] + [$tile1 yMax]) / 2}]]] [unit_cells {u_sweep u_relay_sweep}]
