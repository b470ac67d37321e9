# Hold of the scan chains with scan_en high. The clock gates then pass every edge and the scan muxes
# take the chain, so the skew between gated and free branches meets the chains as it does in shift.
# The level's own constraints, which hold scan_en low at the top, are read again afterwards.
proc shift_hold_figures {id what when} {
  foreach scene {slow fast} {
    utl::info FLW $id [format "%s %s %s: WNS %.3f TNS %.3f ns" $what $scene $when \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

set scan_enable [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $scan_enable
set_case_analysis 1 $scan_enable
shift_hold_figures 970 "shift hold" "before repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
shift_hold_figures 971 "shift hold" "after repair"
unset_case_analysis $scan_enable
source $::env(PSE_FLOW)/common/load_constraints.tcl

# Where the level names a shift mode for this pass (SHIFT_SDC), its hold is repaired once more in it.
# scan_en is free there and timed against each clock, so its tree to every scan mux and clock gate is
# held into the registers of both clocks.
if {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne ""} {
  source $::env(PSE_FLOW)/common/shift_view.tcl
  shift_view_load
  shift_hold_figures 972 "shift mode hold" "before repair"
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  shift_hold_figures 973 "shift mode hold" "after repair"
  shift_view_restore
}
