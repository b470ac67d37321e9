# Setup in the shift mode (SHIFT_SDC), repaired to SHIFT_SETUP_MARGIN before the hold passes that follow
# the tree. scan_en is free there, with the tester's 20 ns budget in the 40 ns period, and its tree,
# built by repair for slew and load alone, took about 21 ns across the derivative's die (runs/39). The
# margin covers the routed wires, which the estimates here miss by some ns on that tree. The level's own
# constraints are read again afterwards.
if {[info exists ::env(SHIFT_SETUP_MARGIN)] && $::env(SHIFT_SETUP_MARGIN) ne ""} {
  source $::env(PSE_FLOW)/common/shift_view.tcl
  shift_view_load
  utl::info FLW 974 [format "shift mode setup slow before repair: WNS %.3f TNS %.3f ns" \
    [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
  # Only sizing up and buffering on the paths under the margin: a repair with every move took slack
  # from the functional paths, which have 30 ns to spare in this mode (after the tree -2.886 ns at slow).
  if {[worst_slack -max -scene slow] < $::env(SHIFT_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(SHIFT_SETUP_MARGIN) -sequence {size buffer} -skip_pin_swap \
      -skip_size_down -skip_buffer_removal -skip_gate_cloning -skip_last_gasp
  }
  utl::info FLW 975 [format "shift mode setup slow after repair: WNS %.3f TNS %.3f ns" \
    [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
  shift_view_restore
}
