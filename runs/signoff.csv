name,figure,value
wsf_fabric,bench_cycles,12527
wsf_fabric,bench_pop_rate,1
wsf_fabric,bench_push_rate,1
wsf_fabric,bench_steal_latency,14
wsf_fabric,bench_steal_rate,1
wsf_fabric,bench_steal_rate_cold,1
wsf_fabric,bench_stolen_rate,1.317
wsf_fabric,bench_window_end_ns,13907
wsf_fabric,bench_window_start_ns,469
wsf_fabric,cell_area_um2,3014.78
wsf_fabric,core_area_um2,74250.2
wsf_fabric,die_area_um2,74839.5
wsf_fabric,excepted_endpoints,4
wsf_fabric,exceptions,5
wsf_fabric,hold_slack_ns,0.009765
wsf_fabric,max_delays_ns,0.56
wsf_fabric,period_ns,1.1198
wsf_fabric,power_mw,87.4831
wsf_fabric,setup_slack_ns,0.003983
wsf_fabric,synth_cells,10824
wsf_fabric,timed_endpoints,25776
wsf_fabric,wire_length_um,268509
wsf_tile,bench_cycles,12527
wsf_tile,bench_pop_rate,1
wsf_tile,bench_push_rate,1
wsf_tile,bench_steal_latency,14
wsf_tile,bench_steal_rate,1
wsf_tile,bench_steal_rate_cold,1
wsf_tile,bench_stolen_rate,1.317
wsf_tile,bench_window_end_ns,13907
wsf_tile,bench_window_start_ns,469
wsf_tile,cell_area_um2,4392.36
wsf_tile,core_area_um2,6648.77
wsf_tile,die_area_um2,7005.69
wsf_tile,excepted_endpoints,0
wsf_tile,exceptions,1
wsf_tile,hold_slack_ns,0.012599
wsf_tile,period_ns,1.1198
wsf_tile,power_mw,9.54402
wsf_tile,setup_slack_ns,0.014498
wsf_tile,synth_cells,26899
wsf_tile,timed_endpoints,26015
wsf_tile,wire_length_um,185582
wsf_tile_steal_enable,bench_cycles,12527
wsf_tile_steal_enable,bench_pop_rate,1
wsf_tile_steal_enable,bench_push_rate,1
wsf_tile_steal_enable,bench_steal_latency,14
wsf_tile_steal_enable,bench_steal_rate,1
wsf_tile_steal_enable,bench_steal_rate_cold,1
wsf_tile_steal_enable,bench_stolen_rate,1.317
wsf_tile_steal_enable,bench_window_end_ns,13907
wsf_tile_steal_enable,bench_window_start_ns,469
wsf_tile_steal_enable,cell_area_um2,4287.83
wsf_tile_steal_enable,core_area_um2,6648.77
wsf_tile_steal_enable,die_area_um2,7005.69
wsf_tile_steal_enable,excepted_endpoints,0
wsf_tile_steal_enable,exceptions,2
wsf_tile_steal_enable,hold_slack_ns,0.015649
wsf_tile_steal_enable,period_ns,1.1198
wsf_tile_steal_enable,power_mw,9.50628
wsf_tile_steal_enable,setup_slack_ns,0.009471
wsf_tile_steal_enable,synth_cells,25776
wsf_tile_steal_enable,timed_endpoints,20952
wsf_tile_steal_enable,wire_length_um,181384
