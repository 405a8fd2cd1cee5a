name,figure,value
ftc_group,bench_latency_cycles,6
ftc_group,bench_residuals_per_cycle,16
ftc_group,cell_area_um2,452286
ftc_group,core_area_um2,1.11716e+06
ftc_group,die_area_um2,1.1629e+06
ftc_group,excepted_endpoints,7568
ftc_group,exceptions,6
ftc_group,hold_slack_ns,0.102105
ftc_group,max_delays_ns,6.666
ftc_group,period_ns,6.666
ftc_group,power_mw,60.9122
ftc_group,setup_slack_ns,0.099209
ftc_group,synth_cells,21907
ftc_group,timed_endpoints,23272
ftc_group,wire_length_um,1.53186e+06
ftc_top,bench_latency_cycles,6
ftc_top,bench_residuals_per_cycle,16
ftc_top,cell_area_um2,285968
ftc_top,core_area_um2,5.64918e+06
ftc_top,die_area_um2,5.85432e+06
ftc_top,excepted_endpoints,440
ftc_top,exceptions,18
ftc_top,hold_slack_ns,0.11096
ftc_top,max_delays_ns,6.666
ftc_top,period_ns,6.666
ftc_top,power_mw,285.928
ftc_top,setup_slack_ns,0.436578
ftc_top,synth_cells,12213
ftc_top,timed_endpoints,14894
ftc_top,wire_length_um,2.64803e+06
