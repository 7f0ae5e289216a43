name,figure,value
helvetios_rq,bench_cycles,109164
helvetios_rq,bench_mb_cycles,388
helvetios_rq,bench_mb_cycles_b,388
helvetios_rq,bench_mb_cycles_i,388
helvetios_rq,bench_mb_cycles_inner,388
helvetios_rq,bench_mb_cycles_p,388
helvetios_rq,cell_area_um2,2.10469e+06
helvetios_rq,core_area_um2,5.55965e+06
helvetios_rq,die_area_um2,5.7721e+06
helvetios_rq,excepted_endpoints,17314
helvetios_rq,exceptions,16
helvetios_rq,hold_slack_ns,0.072142
helvetios_rq,max_delays_ns,48.51
helvetios_rq,period_ns,8.51
helvetios_rq,power_mw,123.061
helvetios_rq,setup_slack_ns,0.161426
helvetios_rq,synth_cells,194068
helvetios_rq,timed_endpoints,92579
helvetios_rq,wire_length_um,5.9634e+06
helvetios_rq_eco,bench_cycles,109164
helvetios_rq_eco,bench_mb_cycles,388
helvetios_rq_eco,bench_mb_cycles_b,388
helvetios_rq_eco,bench_mb_cycles_i,388
helvetios_rq_eco,bench_mb_cycles_inner,388
helvetios_rq_eco,bench_mb_cycles_p,388
helvetios_rq_eco,cell_area_um2,2.10514e+06
helvetios_rq_eco,core_area_um2,5.55965e+06
helvetios_rq_eco,die_area_um2,5.7721e+06
helvetios_rq_eco,eco_changed_cells_pct,0.455311
helvetios_rq_eco,excepted_endpoints,17314
helvetios_rq_eco,exceptions,16
helvetios_rq_eco,hold_slack_ns,0.080191
helvetios_rq_eco,max_delays_ns,48.51
helvetios_rq_eco,period_ns,8.51
helvetios_rq_eco,power_mw,123.161
helvetios_rq_eco,setup_slack_ns,0.161426
helvetios_rq_eco,synth_cells,194068
helvetios_rq_eco,timed_endpoints,92579
helvetios_rq_eco,wire_length_um,6.03476e+06
