name,figure,value
pse_tile,cell_area_um2,299559
pse_tile,core_area_um2,446157
pse_tile,die_area_um2,458194
pse_tile,excepted_endpoints,0
pse_tile,exceptions,3
pse_tile,hold_slack_ns,0.116285
pse_tile,period_ns,7.8125
pse_tile,power_mw,23.5585
pse_tile,setup_slack_ns,0.446911
pse_tile,synth_cells,20429
pse_tile,timed_endpoints,11285
pse_tile,wire_length_um,727915
pse_tile_140,cell_area_um2,299559
pse_tile_140,core_area_um2,446157
pse_tile_140,die_area_um2,458194
pse_tile_140,excepted_endpoints,0
pse_tile_140,exceptions,3
pse_tile_140,hold_slack_ns,0.116285
pse_tile_140,period_ns,7.1428
pse_tile_140,power_mw,25.7682
pse_tile_140,setup_slack_ns,0.035692
pse_tile_140,synth_cells,20429
pse_tile_140,timed_endpoints,11285
pse_tile_140,wire_length_um,727915
pse_top,bench_lanes,8
pse_top,bench_latency_cycles,12
pse_top,bench_latency_spread_cycles,0
pse_top,bench_sweep_cycles,512
pse_top,cell_area_um2,681853
pse_top,core_area_um2,5.13644e+06
pse_top,die_area_um2,5.23557e+06
pse_top,excepted_endpoints,469
pse_top,exceptions,11
pse_top,hold_slack_ns,0.11795
pse_top,lane_cycles_per_pixel,1
pse_top,max_delays_ns,9.8
pse_top,own_power_mw,41.6109
pse_top,period_ns,7.8125
pse_top,power_mw,171.098
pse_top,setup_slack_ns,0.335974
pse_top,synth_cells,24983
pse_top,timed_endpoints,43111
pse_top,wire_length_um,4.86434e+06
pse_top_128x64,bench_lanes,8
pse_top_128x64,bench_latency_cycles,12
pse_top_128x64,bench_latency_spread_cycles,0
pse_top_128x64,bench_sweep_cycles,1024
pse_top_128x64,cell_area_um2,694610
pse_top_128x64,core_area_um2,6.72453e+06
pse_top_128x64,die_area_um2,6.84206e+06
pse_top_128x64,excepted_endpoints,472
pse_top_128x64,exceptions,11
pse_top_128x64,hold_slack_ns,0.10522
pse_top_128x64,lane_cycles_per_pixel,1
pse_top_128x64,max_delays_ns,9.8
pse_top_128x64,own_power_mw,45.0201
pse_top_128x64,period_ns,7.8125
pse_top_128x64,power_mw,185.668
pse_top_128x64,setup_slack_ns,0.14455
pse_top_128x64,synth_cells,24973
pse_top_128x64,timed_endpoints,43273
pse_top_128x64,wire_length_um,5.20156e+06
pse_top_140,bench_lanes,8
pse_top_140,bench_latency_cycles,12
pse_top_140,bench_latency_spread_cycles,0
pse_top_140,bench_sweep_cycles,512
pse_top_140,cell_area_um2,681853
pse_top_140,core_area_um2,5.13644e+06
pse_top_140,die_area_um2,5.23557e+06
pse_top_140,excepted_endpoints,469
pse_top_140,exceptions,11
pse_top_140,hold_slack_ns,0.11795
pse_top_140,lane_cycles_per_pixel,1
pse_top_140,max_delays_ns,9.1
pse_top_140,own_power_mw,45.3384
pse_top_140,period_ns,7.1428
pse_top_140,power_mw,186.831
pse_top_140,setup_slack_ns,0.005156
pse_top_140,synth_cells,24983
pse_top_140,timed_endpoints,43111
pse_top_140,wire_length_um,4.86434e+06
