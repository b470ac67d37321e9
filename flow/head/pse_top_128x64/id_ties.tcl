# Each ID bit keeps the tie cell of its own that the RTL gives it, so that a metal-only release can
# change any one bit by moving one connection. The flow's tie repair would otherwise replace them with
# ties shared between bits.
set id_ties [get_cells -quiet u_apb_regs.g_id*]
if {[llength $id_ties] != $::env(ID_TIES)} {
  utl::error FLW 1601 "[llength $id_ties] ID tie cells found, not $::env(ID_TIES)"
}
set_dont_touch $id_ties
set_dont_touch [get_nets -of_objects [get_pins -of_objects $id_ties -filter "direction == output"]]
utl::info FLW 1602 "[llength $id_ties] ID tie cells held"
