name,figure,value
cmmb_sync,bench_codeword_cycles,44727
cmmb_sync,bench_decoder_restarts,99
cmmb_sync,bench_estimate_latency,33
cmmb_sync,bench_restart_cycles,3
cmmb_sync,bench_sample_restarts,87
cmmb_sync,cell_area_um2,619607
cmmb_sync,core_area_um2,9.91679e+06
cmmb_sync,die_area_um2,1.0058e+07
cmmb_sync,excepted_endpoints,782
cmmb_sync,exceptions,28
cmmb_sync,hold_slack_ns,0.051301
cmmb_sync,max_delays_ns,12.5
cmmb_sync,period_ns,12.5
cmmb_sync,power_mw,136.986
cmmb_sync,setup_slack_ns,0.840711
cmmb_sync,slot_decode_ms,8.9454
cmmb_sync,synth_cells,57579
cmmb_sync,timed_endpoints,61750
cmmb_sync,wire_length_um,3.30177e+06
