define_corners $::env(LAYOUT_CORNER)
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner $::env(LAYOUT_CORNER) $library
}
read_db $::env(LAYOUT_ODB)
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] cut_resistance.tcl]
estimate_parasitics -placement

# contents
set block [ord::get_db_block]
set scan_flops 0
set plain_flops 0
set clock_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
  } elseif {[string match sg13g2_slgcp_* $master]} {
    incr clock_gates
  }
}
puts "placed_instances [llength [$block getInsts]]"
puts "scan_flops $scan_flops"
puts "plain_flops $plain_flops"
puts "clock_gates $clock_gates"
report_design_area

# scan enable tree
set most 0
set tree 0
foreach net [$block getNets] {
  set sce 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      incr sce
    }
  }
  if {$sce > 0} {
    incr tree
    set most [expr {max($most, [llength [$net getITerms]] - 1)}]
  }
}
puts "scan_enable_nets $tree"
puts "scan_enable_most_loads $most"

# slow corner, ideal clocks
puts "placed_wns_ns [format %.3f [sta::worst_slack -max]]"
puts "placed_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts "placed_hold_wns_ns [format %.3f [sta::worst_slack -min]]"
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
