set corner $::env(ABSTRACT_CORNER)
set views $::env(ABSTRACT_VIEWS)
set cell $::env(ABSTRACT_CELL)
file mkdir $views

# One corner a session: with two loaded, the fast view takes the slow clock-to-output.
define_corners $corner
foreach library $::env(ABSTRACT_LIBS) {
  read_liberty -corner $corner $library
}
read_db $::env(ABSTRACT_ODB)

# The model is written without the drive cell, which would add its delay to every arc, and without
# the derates, which the top applies to the tile's arcs again.
set source [open $::env(ABSTRACT_SDC)]
set constraints [file join $views ${cell}_${corner}_model.sdc]
set target [open $constraints w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $constraints
source $::env(PLATFORM_DIR)/setRC.tcl

if {![regexp {^(\d)_} [file tail $::env(ABSTRACT_ODB)] -> stage]} {
  utl::error FLW 963 "no flow stage in the name of $::env(ABSTRACT_ODB)"
}

# parasitics of the routed tile, or placement estimates before it is routed
if {$stage >= 6 && [file exists $::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  utl::warn FLW 960 "no parasitics of the routed tile, so the $corner view rests on placement estimates"
  estimate_parasitics -placement
}

# From the clock tree stage on (4_cts.odb and later) the model carries the tile's insertion delay,
# which the top's tree then allows for at the clk pin.
set tree_built [expr {$stage >= 4}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -corner $corner -library_name ${cell}_$corner -cell_name $cell \
  [file join $views ${cell}_$corner.lib]
utl::info FLW 961 "wrote [file join $views ${cell}_$corner.lib], clock tree [expr {$tree_built ? "propagated" : "ideal"}]"

# the abstract, and the layout that its antenna areas are checked against
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
  write_def $::env(ABSTRACT_DEF)
  utl::info FLW 962 "wrote $::env(ABSTRACT_LEF) and $::env(ABSTRACT_DEF)"
}
