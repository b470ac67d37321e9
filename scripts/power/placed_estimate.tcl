# Own-cell power of a placed layout with its clock tree, at the typical corner with one activity for
# every input and register, for comparing two layouts of the same logic before sign-off.
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_db $::env(ESTIMATE_ODB)
read_sdc $::env(ESTIMATE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_power_activity -input -activity $::env(ESTIMATE_ACTIVITY) -duty 0.5
set_power_activity -global -activity $::env(ESTIMATE_ACTIVITY) -duty 0.5

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set total [lindex [sta::design_power [sta::cmd_corner]] 3]
set macro_power 0.0
foreach name $macros {
  set macro_power [expr {$macro_power + [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_corner]] 3]}]
}
report_power
puts [format "estimate own_mw %.3f macro_mw %.3f total_mw %.3f" [expr {1e3 * ($total - $macro_power)}] \
  [expr {1e3 * $macro_power}] [expr {1e3 * $total}]]
