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
