name,figure,value
bdm_channel,bench_activity_end_ns,144292
bdm_channel,bench_activity_start_ns,1777
bdm_channel,bench_latency_cycles,594
bdm_channel,bench_sample_rate_msps,58.8
bdm_channel,bench_smoother_step_cycles,14
bdm_channel,cell_area_um2,1.97052e+06
bdm_channel,core_area_um2,4.86676e+06
bdm_channel,die_area_um2,5.00189e+06
bdm_channel,excepted_endpoints,54847
bdm_channel,exceptions,13
bdm_channel,hold_slack_ns,0.055075
bdm_channel,max_delays_ns,48.5
bdm_channel,period_ns,8.5
bdm_channel,power_mw,68.5605
bdm_channel,setup_slack_ns,0.170393
bdm_channel,synth_cells,99294
bdm_channel,timed_endpoints,111055
bdm_channel,wire_length_um,6.79738e+06
