# The SDC that the flow writes back after each stage leaves out the derates, so the project's own SDC
# is read over it at every load. Once the tree is built its clocks stay propagated, and the port budgets
# then count from the registers' mean arrival.
set propagated {}
foreach clock [all_clocks] {
  if {[get_property $clock is_propagated]} {
    lappend propagated [get_name $clock]
  }
}
if {[llength $propagated] > 0} {
  set ::clock_tree_built 1
}
read_sdc $::env(PSE_SDC)
foreach clock $propagated {
  set_propagated_clock [get_clocks $clock]
}

source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] cut_resistance.tcl]
