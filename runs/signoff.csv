name,figure,value
gcm_engine,bench_aes_columns,4
gcm_engine,bench_cycles_per_block_aes128,10
gcm_engine,bench_cycles_per_block_aes256,14
gcm_engine,bench_handoff_cycles,6
gcm_engine,bench_payload_gbps_aes128,55.51
gcm_engine,bench_payload_gbps_aes256,39.34
gcm_engine,cell_area_um2,7941.71
gcm_engine,core_area_um2,94021.2
gcm_engine,die_area_um2,95381.2
gcm_engine,excepted_endpoints,16
gcm_engine,exceptions,11
gcm_engine,hold_slack_ns,-0.011465
gcm_engine,lane_cycles_per_block_aes128,10
gcm_engine,lane_cycles_per_block_aes256,14
gcm_engine,max_delays_ns,2.727
gcm_engine,period_ns,0.909
gcm_engine,power_mw,249.961
gcm_engine,setup_slack_ns,-0.114313
gcm_engine,synth_cells,39765
gcm_engine,timed_endpoints,53092
gcm_engine,wire_length_um,1.10419e+06
gcm_lane,bench_aes_columns,4
gcm_lane,bench_cycles_per_block_aes128,10
gcm_lane,bench_cycles_per_block_aes256,14
gcm_lane,bench_handoff_cycles,6
gcm_lane,bench_payload_gbps_aes128,55.51
gcm_lane,bench_payload_gbps_aes256,39.34
gcm_lane,cell_area_um2,6501.09
gcm_lane,core_area_um2,11804
gcm_lane,die_area_um2,12279.9
gcm_lane,excepted_endpoints,0
gcm_lane,exceptions,3
gcm_lane,hold_slack_ns,0.003242
gcm_lane,period_ns,0.909
gcm_lane,power_mw,45.1162
gcm_lane,setup_slack_ns,0.020406
gcm_lane,synth_cells,35406
gcm_lane,timed_endpoints,38281
gcm_lane,wire_length_um,325244
