source $::env(PSE_FLOW)/pse_top/clock_figures.tcl

# Diodes are placed to a 30% margin below the antenna ratios, so that wires the detailed router moves later
# still pass.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas

# timing on the global routes
estimate_parasitics -global_routing
report_clock_figures routed
foreach scene {slow fast} {
  utl::info FLW 964 [format "global route %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
