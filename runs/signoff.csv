name,figure,value
ftc_group,bench_latency_cycles,6
ftc_group,bench_residuals_per_cycle,16
ftc_group,cell_area_um2,460125
ftc_group,core_area_um2,1.06199e+06
ftc_group,die_area_um2,1.10659e+06
ftc_group,excepted_endpoints,7568
ftc_group,exceptions,6
ftc_group,hold_slack_ns,0.143558
ftc_group,max_delays_ns,6.666
ftc_group,period_ns,6.666
ftc_group,power_mw,61.9092
ftc_group,setup_slack_ns,0.090141
ftc_group,synth_cells,21986
ftc_group,timed_endpoints,23272
ftc_group,wire_length_um,1.52092e+06
ftc_top,bench_latency_cycles,6
ftc_top,bench_residuals_per_cycle,16
ftc_top,cell_area_um2,307630
ftc_top,core_area_um2,5.64062e+06
ftc_top,die_area_um2,5.84559e+06
ftc_top,excepted_endpoints,438
ftc_top,exceptions,18
ftc_top,hold_slack_ns,0.089038
ftc_top,max_delays_ns,6.666
ftc_top,period_ns,6.666
ftc_top,power_mw,290.793
ftc_top,setup_slack_ns,0.294852
ftc_top,synth_cells,12213
ftc_top,timed_endpoints,14893
ftc_top,wire_length_um,3.08408e+06
