name,figure,value
prf,bench_copy_backs_per_cycle,2
prf,bench_l1_reads_per_cycle,4
prf,cell_area_um2,11588.6
prf,core_area_um2,23351.3
prf,die_area_um2,24186.5
prf,excepted_endpoints,16
prf,exceptions,7
prf,hold_slack_ns,0.011901
prf,max_delays_ns,1.111
prf,period_ns,1.111
prf,power_mw,36.1211
prf,setup_slack_ns,0.017913
prf,synth_cells,73440
prf,timed_endpoints,40894
prf,wire_length_um,886728
