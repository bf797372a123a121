name,figure,value
lienz_scd,bench_decode_cycles_1024,3688
lienz_scd,bench_decode_cycles_512,1765
lienz_scd,cell_area_um2,8876
lienz_scd,core_area_um2,21386.7
lienz_scd,die_area_um2,22062.6
lienz_scd,excepted_endpoints,8
lienz_scd,exceptions,3
lienz_scd,hold_slack_ns,0.009671
lienz_scd,max_delays_ns,0.4
lienz_scd,period_ns,1.176
lienz_scd,power_mw,75.2815
lienz_scd,setup_slack_ns,0.077281
lienz_scd,synth_cells,48113
lienz_scd,timed_endpoints,52158
lienz_scd,wire_length_um,455818
lienz_scd_eco1,bench_decode_cycles_1024,3688
lienz_scd_eco1,bench_decode_cycles_512,1765
lienz_scd_eco1,cell_area_um2,8876.26
lienz_scd_eco1,core_area_um2,21386.7
lienz_scd_eco1,die_area_um2,22062.6
lienz_scd_eco1,excepted_endpoints,8
lienz_scd_eco1,exceptions,3
lienz_scd_eco1,hold_slack_ns,0.009671
lienz_scd_eco1,max_delays_ns,0.4
lienz_scd_eco1,period_ns,1.176
lienz_scd_eco1,power_mw,75.2819
lienz_scd_eco1,setup_slack_ns,0.077281
lienz_scd_eco1,synth_cells,46969
lienz_scd_eco1,timed_endpoints,52158
lienz_scd_eco1,wire_length_um,455825
lienz_scd_l8,bench_decode_cycles_1024,3688
lienz_scd_l8,bench_decode_cycles_512,1765
lienz_scd_l8,cell_area_um2,9777.2
lienz_scd_l8,core_area_um2,23796.3
lienz_scd_l8,die_area_um2,24509
lienz_scd_l8,excepted_endpoints,8
lienz_scd_l8,exceptions,3
lienz_scd_l8,hold_slack_ns,0.010315
lienz_scd_l8,max_delays_ns,0.4
lienz_scd_l8,period_ns,1.176
lienz_scd_l8,power_mw,83.9705
lienz_scd_l8,setup_slack_ns,0.055791
lienz_scd_l8,synth_cells,54586
lienz_scd_l8,timed_endpoints,55544
lienz_scd_l8,wire_length_um,522284
lienz_scd_l8_eco1,bench_decode_cycles_1024,3688
lienz_scd_l8_eco1,bench_decode_cycles_512,1765
lienz_scd_l8_eco1,cell_area_um2,9777.29
lienz_scd_l8_eco1,core_area_um2,23796.3
lienz_scd_l8_eco1,die_area_um2,24509
lienz_scd_l8_eco1,excepted_endpoints,8
lienz_scd_l8_eco1,exceptions,3
lienz_scd_l8_eco1,hold_slack_ns,0.010315
lienz_scd_l8_eco1,max_delays_ns,0.4
lienz_scd_l8_eco1,period_ns,1.176
lienz_scd_l8_eco1,power_mw,83.9705
lienz_scd_l8_eco1,setup_slack_ns,0.055791
lienz_scd_l8_eco1,synth_cells,54450
lienz_scd_l8_eco1,timed_endpoints,55544
lienz_scd_l8_eco1,wire_length_um,522286
