name,figure,value
helvetios_rq,bench_cycles,108351
helvetios_rq,bench_mb_cycles,390
helvetios_rq,bench_mb_cycles_b,389
helvetios_rq,bench_mb_cycles_i,388
helvetios_rq,bench_mb_cycles_inner,390
helvetios_rq,bench_mb_cycles_p,388
helvetios_rq,cell_area_um2,2.11163e+06
helvetios_rq,core_area_um2,5.55965e+06
helvetios_rq,die_area_um2,5.7721e+06
helvetios_rq,excepted_endpoints,17376
helvetios_rq,exceptions,16
helvetios_rq,hold_slack_ns,0.063041
helvetios_rq,max_delays_ns,48.51
helvetios_rq,period_ns,8.51
helvetios_rq,power_mw,123.157
helvetios_rq,setup_slack_ns,0.122633
helvetios_rq,synth_cells,194204
helvetios_rq,timed_endpoints,92592
helvetios_rq,wire_length_um,6.22325e+06
helvetios_rq_eco,bench_cycles,108351
helvetios_rq_eco,bench_mb_cycles,390
helvetios_rq_eco,bench_mb_cycles_b,389
helvetios_rq_eco,bench_mb_cycles_i,388
helvetios_rq_eco,bench_mb_cycles_inner,390
helvetios_rq_eco,bench_mb_cycles_p,388
helvetios_rq_eco,cell_area_um2,2.11192e+06
helvetios_rq_eco,core_area_um2,5.55965e+06
helvetios_rq_eco,die_area_um2,5.7721e+06
helvetios_rq_eco,eco_changed_cells_pct,0.454385
helvetios_rq_eco,excepted_endpoints,17376
helvetios_rq_eco,exceptions,16
helvetios_rq_eco,hold_slack_ns,0.06304
helvetios_rq_eco,max_delays_ns,48.51
helvetios_rq_eco,period_ns,8.51
helvetios_rq_eco,power_mw,123.228
helvetios_rq_eco,setup_slack_ns,0.122633
helvetios_rq_eco,synth_cells,194204
helvetios_rq_eco,timed_endpoints,92592
helvetios_rq_eco,wire_length_um,6.27799e+06
