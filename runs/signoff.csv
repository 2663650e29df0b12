name,figure,value
tile_binner,bench_cycles_per_primitive,3
tile_binner,bench_cycles_per_two_tile_primitive,3
tile_binner,bench_setup_multipliers,2
tile_binner,cell_area_um2,752312
tile_binner,core_area_um2,6.42834e+06
tile_binner,die_area_um2,6.54351e+06
tile_binner,excepted_endpoints,528
tile_binner,exceptions,14
tile_binner,hold_slack_ns,0.077456
tile_binner,max_delays_ns,12.307
tile_binner,period_ns,12.307
tile_binner,power_mw,147.725
tile_binner,setup_rate_ratio,1
tile_binner,setup_slack_ns,0.293984
tile_binner,synth_cells,41544
tile_binner,timed_endpoints,64211
tile_binner,two_tile_rate_ratio,1
tile_binner,wire_length_um,3.23659e+06
tile_binner_a1,bench_cycles_per_primitive,3
tile_binner_a1,bench_cycles_per_two_tile_primitive,3
tile_binner_a1,bench_setup_multipliers,2
tile_binner_a1,cell_area_um2,752312
tile_binner_a1,core_area_um2,6.42834e+06
tile_binner_a1,die_area_um2,6.54351e+06
tile_binner_a1,excepted_endpoints,528
tile_binner_a1,exceptions,14
tile_binner_a1,hold_slack_ns,0.075288
tile_binner_a1,max_delays_ns,12.307
tile_binner_a1,period_ns,12.307
tile_binner_a1,power_mw,147.861
tile_binner_a1,setup_rate_ratio,1
tile_binner_a1,setup_slack_ns,0.294529
tile_binner_a1,synth_cells,41523
tile_binner_a1,timed_endpoints,64211
tile_binner_a1,two_tile_rate_ratio,1
tile_binner_a1,wire_length_um,3.24102e+06
tile_binner_b0,bench_cycles_per_primitive,3
tile_binner_b0,bench_cycles_per_two_tile_primitive,3
tile_binner_b0,bench_setup_multipliers,2
tile_binner_b0,cell_area_um2,692779
tile_binner_b0,core_area_um2,6.42834e+06
tile_binner_b0,die_area_um2,6.54351e+06
tile_binner_b0,excepted_endpoints,356
tile_binner_b0,exceptions,14
tile_binner_b0,hold_slack_ns,0.081361
tile_binner_b0,max_delays_ns,12.307
tile_binner_b0,period_ns,12.307
tile_binner_b0,power_mw,68.5822
tile_binner_b0,setup_rate_ratio,1
tile_binner_b0,setup_slack_ns,0.02591
tile_binner_b0,synth_cells,39621
tile_binner_b0,timed_endpoints,49207
tile_binner_b0,two_tile_rate_ratio,1
tile_binner_b0,wire_length_um,3.0393e+06
