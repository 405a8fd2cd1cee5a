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
ftc_group,power_mw,78.4308
ftc_group,setup_slack_ns,0.099209
ftc_group,synth_cells,21907
ftc_group,timed_endpoints,23272
ftc_group,wire_length_um,1.53186e+06
ftc_top,bench_latency_cycles,6
ftc_top,bench_residuals_per_cycle,16
ftc_top,cell_area_um2,303691
ftc_top,core_area_um2,5.49898e+06
ftc_top,die_area_um2,5.70138e+06
ftc_top,excepted_endpoints,436
ftc_top,exceptions,18
ftc_top,hold_slack_ns,0.074816
ftc_top,max_delays_ns,10.166
ftc_top,period_ns,6.666
ftc_top,power_mw,363.866
ftc_top,setup_slack_ns,0.474382
ftc_top,synth_cells,12488
ftc_top,timed_endpoints,15720
ftc_top,wire_length_um,2.86685e+06
ftc_top_ahb,bench_latency_cycles,6
ftc_top_ahb,bench_residuals_per_cycle,16
ftc_top_ahb,cell_area_um2,305033
ftc_top_ahb,core_area_um2,5.49898e+06
ftc_top_ahb,die_area_um2,5.70138e+06
ftc_top_ahb,excepted_endpoints,436
ftc_top_ahb,exceptions,18
ftc_top_ahb,hold_slack_ns,0.074303
ftc_top_ahb,max_delays_ns,10.166
ftc_top_ahb,period_ns,6.666
ftc_top_ahb,power_mw,364.469
ftc_top_ahb,setup_slack_ns,0.13803
ftc_top_ahb,synth_cells,12726
ftc_top_ahb,timed_endpoints,15818
ftc_top_ahb,wire_length_um,2.97938e+06
ftc_top_eco,bench_latency_cycles,6
ftc_top_eco,bench_residuals_per_cycle,16
ftc_top_eco,cell_area_um2,309145
ftc_top_eco,core_area_um2,5.49898e+06
ftc_top_eco,die_area_um2,5.70138e+06
ftc_top_eco,excepted_endpoints,436
ftc_top_eco,exceptions,18
ftc_top_eco,hold_slack_ns,0.074748
ftc_top_eco,max_delays_ns,10.166
ftc_top_eco,period_ns,6.666
ftc_top_eco,power_mw,364.537
ftc_top_eco,setup_slack_ns,0.266474
ftc_top_eco,synth_cells,12718
ftc_top_eco,timed_endpoints,15818
ftc_top_eco,wire_length_um,2.97694e+06
ftc_top_recovery,bench_latency_cycles,6
ftc_top_recovery,bench_residuals_per_cycle,16
ftc_top_recovery,cell_area_um2,304834
ftc_top_recovery,core_area_um2,5.49898e+06
ftc_top_recovery,die_area_um2,5.70138e+06
ftc_top_recovery,excepted_endpoints,436
ftc_top_recovery,exceptions,18
ftc_top_recovery,hold_slack_ns,0.073907
ftc_top_recovery,max_delays_ns,10.166
ftc_top_recovery,period_ns,6.666
ftc_top_recovery,power_mw,364.469
ftc_top_recovery,setup_slack_ns,0.139525
ftc_top_recovery,synth_cells,12718
ftc_top_recovery,timed_endpoints,15818
ftc_top_recovery,wire_length_um,2.97717e+06
