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

# Setup in the shift view, repaired to the margin given where it falls short, with sizing up and buffering
# alone: a repair with every move took slack from the functional paths, which have 30 ns to spare in this
# mode (after the tree -2.886 ns at slow).
proc shift_setup_repair {margin} {
  utl::info FLW 974 [format "shift mode setup slow before repair: WNS %.3f TNS %.3f ns" \
    [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
  if {[worst_slack -max -scene slow] < $margin} {
    repair_timing -setup -setup_margin $margin -sequence {size buffer} -skip_pin_swap \
      -skip_size_down -skip_buffer_removal -skip_gate_cloning -skip_last_gasp
  }
  utl::info FLW 975 [format "shift mode setup slow after repair: WNS %.3f TNS %.3f ns" \
    [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
}
