name,figure,value
pse_tile,cell_area_um2,286913
pse_tile,core_area_um2,446157
pse_tile,die_area_um2,458194
pse_tile,excepted_endpoints,0
pse_tile,exceptions,4
pse_tile,hold_slack_ns,0.074243
pse_tile,period_ns,7.8125
pse_tile,power_mw,23.1721
pse_tile,setup_slack_ns,0.073338
pse_tile,synth_cells,19600
pse_tile,timed_endpoints,9690
pse_tile,wire_length_um,736311
pse_top,bench_lanes,8
pse_top,bench_latency_cycles,12
pse_top,bench_latency_spread_cycles,0
pse_top,bench_sweep_cycles,512
pse_top,cell_area_um2,668784
pse_top,core_area_um2,5.13644e+06
pse_top,die_area_um2,5.23557e+06
pse_top,excepted_endpoints,616
pse_top,exceptions,13
pse_top,hold_slack_ns,0.096059
pse_top,lane_cycles_per_pixel,1
pse_top,max_delays_ns,7.8
pse_top,own_power_mw,41.5939
pse_top,period_ns,7.8125
pse_top,power_mw,169.533
pse_top,setup_slack_ns,0.036948
pse_top,synth_cells,24614
pse_top,timed_endpoints,34552
pse_top,wire_length_um,4.39676e+06
