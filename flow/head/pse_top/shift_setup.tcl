# Setup in the shift mode (SHIFT_SDC), repaired to SHIFT_SETUP_MARGIN before the hold passes that follow
# the tree. scan_en is free there, with the tester's 20 ns budget in the 40 ns period, and its tree,
# built by repair for slew and load alone, took about 21 ns across the derivative's die (runs/39). The
# margin covers the routed wires, which the estimates here miss by some ns on that tree. The level's own
# constraints are read again afterwards.
if {[info exists ::env(SHIFT_SETUP_MARGIN)] && $::env(SHIFT_SETUP_MARGIN) ne ""} {
  source $::env(PSE_FLOW)/common/shift_view.tcl
  shift_view_load
  shift_setup_repair $::env(SHIFT_SETUP_MARGIN)
  shift_view_restore
}
