name,figure,value
lienz_scd,bench_decode_cycles_1024,3688
lienz_scd,bench_decode_cycles_512,1765
lienz_scd,cell_area_um2,8875.79
lienz_scd,core_area_um2,21386.7
lienz_scd,die_area_um2,22062.6
lienz_scd,excepted_endpoints,8
lienz_scd,exceptions,4
lienz_scd,hold_slack_ns,0.009671
lienz_scd,max_delays_ns,0.4
lienz_scd,period_ns,1.176
lienz_scd,power_mw,75.2815
lienz_scd,setup_slack_ns,0.077281
lienz_scd,synth_cells,48113
lienz_scd,timed_endpoints,41780
lienz_scd,wire_length_um,455816
