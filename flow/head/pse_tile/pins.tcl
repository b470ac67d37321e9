# feed and configuration from the feeders, events toward the merge column, the rest from the south
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

# The west pins face the tile's read channel, which lies at its mid-height, so that the feed and
# configuration wires cross the gap to the SRAM column straight instead of fanning out along it.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set west_low [expr {$middle - $::env(WEST_PIN_WINDOW) / 2.0}]
set west_high [expr {$middle + $::env(WEST_PIN_WINDOW) / 2.0}]
set_io_pin_constraint -region left:$west_low-$west_high -pin_names [port_names $::env(PINS_WEST)]
set_io_pin_constraint -region right:* -pin_names [port_names $::env(PINS_EAST)]
set_io_pin_constraint -region bottom:* -pin_names [port_names $::env(PINS_SOUTH)]
