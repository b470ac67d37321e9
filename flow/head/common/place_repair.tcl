# Ports under set_case_analysis keep all their loads in repair_design, so the test ports are freed while
# their fan-out is buffered, and the project's SDC is read again before timing repair.
set test_ports [get_ports -quiet [expr {[info exists ::env(TEST_PORTS)] ? $::env(TEST_PORTS) : {}}]]
if {[llength $test_ports] > 0} {
  unset_case_analysis $test_ports
}
estimate_parasitics -placement
repair_design
source $::env(PSE_FLOW)/common/load_constraints.tcl

# setup only, with a margin for the wires to come; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)

detailed_placement
optimize_mirroring
utl::info FLW 930 "placement violations after timing repair: [check_placement -verbose]"
estimate_parasitics -placement
report_tns
report_wns
