# outline as derived in config.mk
set core [[ord::get_db_block] getCoreArea]
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
utl::info FLW 910 [format "tile die %.2f x %.2f um, core %.2f x %.2f um (%d rows)" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  $core_width $core_height [llength [[ord::get_db_block] getRows]]]
utl::info FLW 911 [format "synthesized cells %.0f um2, %.1f%% of the core before scan" \
  $cell_area [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

source $::env(PSE_FLOW)/common/scan_swap.tcl
