name,figure,value
bbf,bench_carrier_restarts,11
bbf,bench_carrier_word_pct,100
bbf,bench_frame_start_max_cycles,3
bbf,bench_ingress_accept_pct,100
bbf,bench_ownership_pad_pct,52.7
bbf,bench_pdu_errors,0
bbf,bench_restart_ready_max_cycles,42
bbf,cell_area_um2,743299
bbf,core_area_um2,6.98206e+06
bbf,die_area_um2,7.09751e+06
bbf,excepted_endpoints,4614
bbf,exceptions,21
bbf,hold_slack_ns,0.030653
bbf,max_delays_ns,53.333
bbf,period_ns,13.333
bbf,power_mw,178.269
bbf,setup_slack_ns,0.303498
bbf,synth_cells,40884
bbf,timed_endpoints,71073
bbf,wire_length_um,4.44092e+06
