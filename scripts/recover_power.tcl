foreach name {POWER_LEFS POWER_LIBS POWER_DEF POWER_SDC POWER_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1340 "recovery power: $name is not set"
  }
}
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_def $::env(POWER_DEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(POWER_RULES)

# clock edges and the timer's default activity on every other net, so the figure is relative only
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
with_output_to_variable text {report_power -digits 6}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  utl::error FLW 1341 "recovery power: no total in the power report"
}
puts [format "recovery power %s: %.4f mW (internal %.4f, switching %.4f, leakage %.6f), %d cells, %.1f um2" \
  [file tail $::env(POWER_DEF)] [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
  [expr {$leakage * 1e3}] $cells $area]
