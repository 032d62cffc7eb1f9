name,figure,value
arq_link,bench_cycles,18993
arq_link,bench_lock_cycles,4650
arq_link,bench_payload_gbps,110.93
arq_link,bench_request_after_bad_beat_cycles,3
arq_link,bench_request_latency_cycles,7
arq_link,cell_area_um2,5374.76
arq_link,core_area_um2,197770
arq_link,die_area_um2,201686
arq_link,excepted_endpoints,0
arq_link,exceptions,2
arq_link,hold_slack_ns,0.004333
arq_link,outline_aspect,1.39991
arq_link,period_ns,1
arq_link,power_mw,315.382
arq_link,setup_slack_ns,0.003367
arq_link,synth_cells,21645
arq_link,timed_endpoints,24234
arq_link,wire_length_um,416747
lane_decoder,bench_decode_latency_cycles,48
lane_decoder,bench_payload_gbps,27.733
lane_decoder,cell_area_um2,8000.59
lane_decoder,core_area_um2,19382.1
lane_decoder,die_area_um2,19996.7
lane_decoder,excepted_endpoints,0
lane_decoder,exceptions,2
lane_decoder,hold_slack_ns,0.002331
lane_decoder,period_ns,1
lane_decoder,power_mw,43.346
lane_decoder,setup_slack_ns,0.00302
lane_decoder,synth_cells,46972
lane_decoder,timed_endpoints,29150
lane_decoder,wire_length_um,338947
tx_engine,bench_payload_gbps,110.933
tx_engine,cell_area_um2,9757.61
tx_engine,core_area_um2,36219.9
tx_engine,die_area_um2,37403.9
tx_engine,excepted_endpoints,0
tx_engine,exceptions,2
tx_engine,hold_slack_ns,0.003167
tx_engine,period_ns,1
tx_engine,power_mw,115.628
tx_engine,setup_slack_ns,0.003699
tx_engine,synth_cells,54212
tx_engine,timed_endpoints,46762
tx_engine,wire_length_um,594799
