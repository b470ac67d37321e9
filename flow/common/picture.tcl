read_lef $::env(PICTURE_TECH_LEF)
read_lef $::env(PICTURE_CELL_LEF)
read_def $::env(PICTURE_DEF)

# cells and pins, with the Metal5 straps that cover the whole tile left out
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/Metal5" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$corner / double($dbu)} }]
save_image -area $area -width 2400 $::env(PICTURE_PNG)
