# The shift mode's view (SHIFT_SDC) for a repair in that mode, and the level's own constraints read again
# after it. scan_en is free in that view and timed against each clock; the clocks are propagated.
proc shift_view_load {} {
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  uplevel #0 [list read_sdc $::env(SHIFT_SDC)]
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}

proc shift_view_restore {} {
  unset_case_analysis [get_ports test_mode]
  uplevel #0 [list source $::env(PSE_FLOW)/common/load_constraints.tcl]
}
