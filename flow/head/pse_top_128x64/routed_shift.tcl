# After a routed round's repairs: setup in the shift mode once more, now on the routed extraction, to
# ROUTED_SHIFT_SETUP_MARGIN, and then the hold passes of common/shift_hold.tcl again for what it changed.
# The repair after the tree (pse_top/shift_setup.tcl) reads the wires from placement, and there the
# derivative's scan_en tree of single-drive buffers, each with 100 to 190 fF of routed load, came out
# about 4.5 ns faster than sign-off read it on the routed layout (runs/40).
source $::env(PSE_FLOW)/common/shift_view.tcl
shift_view_load
shift_setup_repair $::env(ROUTED_SHIFT_SETUP_MARGIN)
shift_view_restore
source $::env(PSE_FLOW)/common/shift_hold.tcl
