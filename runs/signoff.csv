name,figure,value
cmmb_sync,bench_codeword_cycles,44727
cmmb_sync,bench_decoder_restarts,99
cmmb_sync,bench_estimate_latency,33
cmmb_sync,bench_restart_cycles,3
cmmb_sync,bench_sample_restarts,87
cmmb_sync,cell_area_um2,557173
cmmb_sync,core_area_um2,9.79038e+06
cmmb_sync,die_area_um2,9.9307e+06
cmmb_sync,excepted_endpoints,764
cmmb_sync,exceptions,28
cmmb_sync,hold_slack_ns,0.053991
cmmb_sync,max_delays_ns,12.5
cmmb_sync,period_ns,12.5
cmmb_sync,power_mw,116.638
cmmb_sync,setup_slack_ns,0.280154
cmmb_sync,slot_decode_ms,8.9454
cmmb_sync,synth_cells,38249
cmmb_sync,timed_endpoints,62149
cmmb_sync,wire_length_um,2.9085e+06
