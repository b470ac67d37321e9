name,figure,value
pse_tile,bench_lanes,8
pse_tile,bench_latency_cycles,12
pse_tile,bench_latency_spread_cycles,0
pse_tile,bench_sweep_cycles,512
pse_tile,cell_area_um2,296928
pse_tile,core_area_um2,446157
pse_tile,die_area_um2,458194
pse_tile,excepted_endpoints,0
pse_tile,exceptions,4
pse_tile,hold_slack_ns,0.051305
pse_tile,period_ns,7.8125
pse_tile,power_mw,21.181
pse_tile,setup_slack_ns,0.354944
pse_tile,synth_cells,20461
pse_tile,timed_endpoints,9600
pse_tile,wire_length_um,739393
