name,figure,value
cmc_corr,bench_cycles,7808
cmc_corr,cell_area_um2,675668
cmc_corr,core_area_um2,1.72938e+06
cmc_corr,die_area_um2,1.81206e+06
cmc_corr,excepted_endpoints,48
cmc_corr,exceptions,7
cmc_corr,hold_slack_ns,0.038912
cmc_corr,max_delays_ns,3.6
cmc_corr,period_ns,7.272
cmc_corr,power_mw,53.4825
cmc_corr,setup_slack_ns,0.022089
cmc_corr,synth_cells,32545
cmc_corr,timed_endpoints,40620
cmc_corr,wire_length_um,1.89151e+06
cmc_top,bench_latency_cycles,15
cmc_top,bench_solve_cycles,19993
cmc_top,cell_area_um2,620158
cmc_top,core_area_um2,9.70367e+06
cmc_top,die_area_um2,1.0034e+07
cmc_top,excepted_endpoints,548
cmc_top,exceptions,20
cmc_top,hold_slack_ns,0.030762
cmc_top,max_delays_ns,30.872
cmc_top,period_ns,7.272
cmc_top,power_mw,260.055
cmc_top,setup_slack_ns,0.112475
cmc_top,synth_cells,21457
cmc_top,timed_endpoints,30702
cmc_top,wire_length_um,3.77308e+06
