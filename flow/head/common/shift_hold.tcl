# Hold of the scan chains with scan_en high. The clock gates then pass every edge and the scan muxes
# take the chain, so the skew between gated and free branches meets the chains as it does in shift.
# The level's own constraints, which hold scan_en low at the top, are read again afterwards.
set scan_enable [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $scan_enable
set_case_analysis 1 $scan_enable
foreach scene {slow fast} {
  utl::info FLW 970 [format "shift hold %s before repair: WNS %.3f TNS %.3f ns" $scene \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach scene {slow fast} {
  utl::info FLW 971 [format "shift hold %s after repair: WNS %.3f TNS %.3f ns" $scene \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
unset_case_analysis $scan_enable
source $::env(PSE_FLOW)/common/load_constraints.tcl

# Where the level has a shift mode of its own, its hold is repaired once more in that mode. scan_en is
# then free and timed as data, so its tree to every scan mux and clock gate is held as sign-off reads it.
if {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne ""} {
  unset_case_analysis $scan_enable
  read_sdc $::env(SHIFT_SDC)
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  foreach scene {slow fast} {
    utl::info FLW 972 [format "shift mode hold %s before repair: WNS %.3f TNS %.3f ns" $scene \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  foreach scene {slow fast} {
    utl::info FLW 973 [format "shift mode hold %s after repair: WNS %.3f TNS %.3f ns" $scene \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  unset_case_analysis [get_ports test_mode]
  source $::env(PSE_FLOW)/common/load_constraints.tcl
}
