# setup and hold on extracted wires after detailed routing; each round is routed and extracted again
# Sign-off reads the slow corner's wire capacitance as 1.12 times the rules' nominal and the fast one's
# as 0.88 times, while one extraction serves every scene here. The repair works on the slow figure,
# which reads the fast corner's hold up to 0.07 ns better than sign-off does, so the hold margin
# covers that (runs/18). A repair of hold alone on the fast figure undid setup rounds that it read
# as met, and an edge limit of 0.5 ns strung weak buffers on the long merge nets (runs/19).
# Port buffers stay, since sign-off wants a buffer at every port.
set_opt_config -area_per_period $::env(ROUTED_AREA_PER_PERIOD) -keep_port_buffers 1
repair_routed_timing -extract_args [list -ext_model_file $::env(ROUTED_MAX_RULES)] \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN)

# each corner on its own capacitance
foreach scene {slow fast} rules [list $::env(ROUTED_MAX_RULES) $::env(ROUTED_MIN_RULES)] {
  extract_parasitics -for_timing -ext_model_file $rules
  utl::info FLW 990 [format "routed repair %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
