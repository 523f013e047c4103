name,figure,value
bbf,bench_carrier_restarts,11
bbf,bench_carrier_restarts_a,11
bbf,bench_carrier_restarts_b,11
bbf,bench_carrier_word_pct,100
bbf,bench_carrier_word_pct_a,100
bbf,bench_carrier_word_pct_b,100
bbf,bench_frame_start_max_cycles,3
bbf,bench_frame_start_max_cycles_a,3
bbf,bench_frame_start_max_cycles_b,3
bbf,bench_ingress_accept_pct,100
bbf,bench_ownership_pad_pct,52.7
bbf,bench_pdu_errors,0
bbf,bench_pdus_while_other_stopped_a,28
bbf,bench_pdus_while_other_stopped_b,33
bbf,bench_restart_frame_start_max_cycles_a,3
bbf,bench_restart_frame_start_max_cycles_b,3
bbf,bench_restart_ready_max_cycles,40
bbf,bench_restart_ready_max_cycles_a,40
bbf,bench_restart_ready_max_cycles_b,40
bbf,bench_stop_cut_pdus,6
bbf,bench_stop_cut_pdus_crc_checked,6
bbf,bench_stop_cut_pdus_resumed,6
bbf,cell_area_um2,791727
bbf,core_area_um2,6.98206e+06
bbf,die_area_um2,7.09751e+06
bbf,excepted_endpoints,4682
bbf,exceptions,21
bbf,hold_slack_ns,0.030308
bbf,max_delays_ns,53.333
bbf,period_ns,13.333
bbf,power_mw,184.339
bbf,setup_slack_ns,0.320153
bbf,synth_cells,41794
bbf,timed_endpoints,72961
bbf,wire_length_um,4.96542e+06
