# Setup in the shift mode (SHIFT_SDC), repaired to SHIFT_SETUP_MARGIN before the hold passes that follow
# the tree. scan_en is free there, with the tester's 20 ns budget in the 40 ns period, and its tree,
# built by repair for slew and load alone, took about 21 ns across the derivative's die (runs/39). The
# level's own constraints are read again afterwards.
if {[info exists ::env(SHIFT_SETUP_MARGIN)] && $::env(SHIFT_SETUP_MARGIN) ne ""} {
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  read_sdc $::env(SHIFT_SDC)
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  utl::info FLW 974 [format "shift mode setup slow before repair: WNS %.3f TNS %.3f ns" \
    [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
  repair_timing -setup -setup_margin $::env(SHIFT_SETUP_MARGIN) -skip_pin_swap
  utl::info FLW 975 [format "shift mode setup slow after repair: WNS %.3f TNS %.3f ns" \
    [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
  unset_case_analysis [get_ports test_mode]
  source $::env(PSE_FLOW)/common/load_constraints.tcl
}
