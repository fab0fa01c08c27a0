name,figure,value
prf,bench_copy_backs_per_cycle,2
prf,bench_l1_reads_per_cycle,4
prf,cell_area_um2,11060
prf,core_area_um2,23351.3
prf,die_area_um2,24186.5
prf,excepted_endpoints,16
prf,exceptions,7
prf,hold_slack_ns,0.017716
prf,max_delays_ns,1.111
prf,period_ns,1.111
prf,power_mw,35.2913
prf,setup_slack_ns,0.018627
prf,synth_cells,69744
prf,timed_endpoints,40894
prf,wire_length_um,818162
prf_eco,bench_copy_backs_per_cycle,2
prf_eco,bench_l1_reads_per_cycle,4
prf_eco,cell_area_um2,11060.7
prf_eco,core_area_um2,23351.3
prf_eco,die_area_um2,24186.5
prf_eco,excepted_endpoints,16
prf_eco,exceptions,7
prf_eco,hold_slack_ns,0.017716
prf_eco,max_delays_ns,1.111
prf_eco,period_ns,1.111
prf_eco,power_mw,35.2926
prf_eco,setup_slack_ns,0.021776
prf_eco,synth_cells,69032
prf_eco,timed_endpoints,40899
prf_eco,wire_length_um,818280
prf_eco13,bench_copy_backs_per_cycle,2
prf_eco13,bench_l1_reads_per_cycle,4
prf_eco13,cell_area_um2,11064.5
prf_eco13,core_area_um2,23351.3
prf_eco13,die_area_um2,24186.5
prf_eco13,excepted_endpoints,16
prf_eco13,exceptions,7
prf_eco13,hold_slack_ns,0.017716
prf_eco13,max_delays_ns,1.111
prf_eco13,period_ns,1.111
prf_eco13,power_mw,35.2953
prf_eco13,setup_slack_ns,0.018679
prf_eco13,synth_cells,68943
prf_eco13,timed_endpoints,40908
prf_eco13,wire_length_um,818045
prf_r14,bench_copy_backs_per_cycle,2
prf_r14,bench_l1_reads_per_cycle,4
prf_r14,cell_area_um2,10942.5
prf_r14,core_area_um2,23351.3
prf_r14,die_area_um2,24186.5
prf_r14,excepted_endpoints,16
prf_r14,exceptions,7
prf_r14,hold_slack_ns,0.014479
prf_r14,max_delays_ns,1.111
prf_r14,period_ns,1.111
prf_r14,power_mw,35.0553
prf_r14,setup_slack_ns,0.04618
prf_r14,synth_cells,69477
prf_r14,timed_endpoints,40917
prf_r14,wire_length_um,769876
