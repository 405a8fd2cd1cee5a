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
