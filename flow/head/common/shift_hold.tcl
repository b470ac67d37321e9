# Hold of the scan chains with scan_en high. The clock gates then pass every edge and the scan muxes
# take the chain, so the skew between gated and free branches meets the chains as it does in shift.
# The level's own constraints, which hold scan_en low at the top, are read again afterwards.
set scan_enable [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $scan_enable
set_case_analysis 1 $scan_enable
foreach scene {slow fast} {
  utl::info FLW 970 [format "shift hold %s before repair: WNS %.3f TNS %.3f ns" $scene \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach scene {slow fast} {
  utl::info FLW 971 [format "shift hold %s after repair: WNS %.3f TNS %.3f ns" $scene \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
unset_case_analysis $scan_enable
source $::env(PSE_FLOW)/common/load_constraints.tcl
