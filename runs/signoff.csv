name,figure,value
tile_binner,bench_cycles_per_primitive,3
tile_binner,bench_cycles_per_two_tile_primitive,3
tile_binner,bench_setup_multipliers,2
tile_binner,cell_area_um2,756629
tile_binner,core_area_um2,6.42834e+06
tile_binner,die_area_um2,6.54351e+06
tile_binner,excepted_endpoints,530
tile_binner,exceptions,14
tile_binner,hold_slack_ns,0.094945
tile_binner,max_delays_ns,12.307
tile_binner,period_ns,12.307
tile_binner,power_mw,148.119
tile_binner,setup_rate_ratio,1
tile_binner,setup_slack_ns,0.240137
tile_binner,synth_cells,41488
tile_binner,timed_endpoints,64212
tile_binner,two_tile_rate_ratio,1
tile_binner,wire_length_um,3.28386e+06
tile_binner_a1,bench_cycles_per_primitive,3
tile_binner_a1,bench_cycles_per_two_tile_primitive,3
tile_binner_a1,bench_setup_multipliers,2
tile_binner_a1,cell_area_um2,756629
tile_binner_a1,core_area_um2,6.42834e+06
tile_binner_a1,die_area_um2,6.54351e+06
tile_binner_a1,excepted_endpoints,530
tile_binner_a1,exceptions,14
tile_binner_a1,hold_slack_ns,0.095058
tile_binner_a1,max_delays_ns,12.307
tile_binner_a1,period_ns,12.307
tile_binner_a1,power_mw,148.26
tile_binner_a1,setup_rate_ratio,1
tile_binner_a1,setup_slack_ns,0.244421
tile_binner_a1,synth_cells,41595
tile_binner_a1,timed_endpoints,64212
tile_binner_a1,two_tile_rate_ratio,1
tile_binner_a1,wire_length_um,3.28679e+06
tile_binner_b0,bench_cycles_per_primitive,3
tile_binner_b0,bench_cycles_per_two_tile_primitive,3
tile_binner_b0,bench_setup_multipliers,2
tile_binner_b0,cell_area_um2,693254
tile_binner_b0,core_area_um2,6.42834e+06
tile_binner_b0,die_area_um2,6.54351e+06
tile_binner_b0,excepted_endpoints,358
tile_binner_b0,exceptions,14
tile_binner_b0,hold_slack_ns,0.021826
tile_binner_b0,max_delays_ns,12.307
tile_binner_b0,period_ns,12.307
tile_binner_b0,power_mw,68.378
tile_binner_b0,setup_rate_ratio,1
tile_binner_b0,setup_slack_ns,0.109226
tile_binner_b0,synth_cells,39657
tile_binner_b0,timed_endpoints,49248
tile_binner_b0,two_tile_rate_ratio,1
tile_binner_b0,wire_length_um,3.0433e+06
