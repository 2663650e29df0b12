name,figure,value
tile_binner,bench_cycles_per_primitive,3
tile_binner,bench_cycles_per_two_tile_primitive,3
tile_binner,bench_setup_multipliers,2
tile_binner,cell_area_um2,759511
tile_binner,core_area_um2,6.42834e+06
tile_binner,die_area_um2,6.54351e+06
tile_binner,excepted_endpoints,344
tile_binner,exceptions,12
tile_binner,hold_slack_ns,0.07871
tile_binner,max_delays_ns,12.307
tile_binner,period_ns,12.307
tile_binner,power_mw,146.561
tile_binner,setup_rate_ratio,1
tile_binner,setup_slack_ns,0.229011
tile_binner,synth_cells,41384
tile_binner,timed_endpoints,64189
tile_binner,two_tile_rate_ratio,1
tile_binner,wire_length_um,3.31286e+06
tile_binner_a1,bench_cycles_per_primitive,3
tile_binner_a1,bench_cycles_per_two_tile_primitive,3
tile_binner_a1,bench_setup_multipliers,2
tile_binner_a1,cell_area_um2,759511
tile_binner_a1,core_area_um2,6.42834e+06
tile_binner_a1,die_area_um2,6.54351e+06
tile_binner_a1,excepted_endpoints,344
tile_binner_a1,exceptions,12
tile_binner_a1,hold_slack_ns,0.083222
tile_binner_a1,max_delays_ns,12.307
tile_binner_a1,period_ns,12.307
tile_binner_a1,power_mw,146.702
tile_binner_a1,setup_rate_ratio,1
tile_binner_a1,setup_slack_ns,0.228884
tile_binner_a1,synth_cells,41554
tile_binner_a1,timed_endpoints,64189
tile_binner_a1,two_tile_rate_ratio,1
tile_binner_a1,wire_length_um,3.31741e+06
