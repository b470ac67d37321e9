# setup and hold on extracted wires after detailed routing; each round is routed and extracted again
# The wires are extracted with sign-off's slow-corner capacitance, 1.12 times the rules' nominal.
# Long nets left on the smallest buffers had 1.2 ns edges and lost 0.3 ns once sign-off's slow-corner
# wire capacitance was added. Held to a tighter edge here, they are mended with the routing in hand; the
# same limit in the constraints, from placement on, overflowed global routing with 7,872 buffers.
# Port buffers stay, since sign-off wants a buffer at every port.
set_max_transition $::env(ROUTED_MAX_TRANSITION) [current_design]
set_opt_config -area_per_period $::env(ROUTED_AREA_PER_PERIOD) -close_reachable 1 -keep_port_buffers 1
repair_routed_timing -extract_args [list -ext_model_file $::env(ROUTED_RCX_RULES)] \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN)
extract_parasitics -for_timing -ext_model_file $::env(ROUTED_RCX_RULES)
foreach scene {slow fast} {
  utl::info FLW 990 [format "routed repair %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
