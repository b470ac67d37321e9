# feed and configuration from the feeders, events toward the merge column, the rest from the south
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

set_io_pin_constraint -region left:* -pin_names [port_names $::env(PINS_WEST)]
set_io_pin_constraint -region right:* -pin_names [port_names $::env(PINS_EAST)]
set_io_pin_constraint -region bottom:* -pin_names [port_names $::env(PINS_SOUTH)]
