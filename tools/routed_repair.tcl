# setup and hold on extracted wires after detailed routing; each round is routed and extracted again
set_opt_config -area_per_period $::env(ROUTED_AREA_PER_PERIOD) -close_reachable 1
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN)
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach scene {slow fast} {
  utl::info FLW 990 [format "routed repair %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
