name,figure,value
lienz_scd,bench_decode_cycles_1024,3688
lienz_scd,bench_decode_cycles_512,1765
lienz_scd,cell_area_um2,7994.96
lienz_scd,core_area_um2,21386.7
lienz_scd,die_area_um2,22062.6
lienz_scd,excepted_endpoints,8
lienz_scd,exceptions,3
lienz_scd,hold_slack_ns,0.002093
lienz_scd,max_delays_ns,0.4
lienz_scd,period_ns,1.176
lienz_scd,power_mw,72.9667
lienz_scd,setup_slack_ns,0.043965
lienz_scd,synth_cells,45726
lienz_scd,timed_endpoints,50643
lienz_scd,wire_length_um,429332
lienz_scd_950,bench_decode_cycles_1024,3688
lienz_scd_950,bench_decode_cycles_512,1765
lienz_scd_950,cell_area_um2,8369.3
lienz_scd_950,core_area_um2,21386.7
lienz_scd_950,die_area_um2,22062.6
lienz_scd_950,excepted_endpoints,8
lienz_scd_950,exceptions,3
lienz_scd_950,hold_slack_ns,0.001375
lienz_scd_950,max_delays_ns,0.4
lienz_scd_950,period_ns,1.052
lienz_scd_950,power_mw,81.9565
lienz_scd_950,setup_slack_ns,0.047862
lienz_scd_950,synth_cells,47054
lienz_scd_950,timed_endpoints,50802
lienz_scd_950,wire_length_um,455610
lienz_scd_950_eco2,bench_decode_cycles_1024,3688
lienz_scd_950_eco2,bench_decode_cycles_512,1765
lienz_scd_950_eco2,cell_area_um2,8369.3
lienz_scd_950_eco2,core_area_um2,21386.7
lienz_scd_950_eco2,die_area_um2,22062.6
lienz_scd_950_eco2,excepted_endpoints,8
lienz_scd_950_eco2,exceptions,3
lienz_scd_950_eco2,hold_slack_ns,0.001511
lienz_scd_950_eco2,max_delays_ns,0.4
lienz_scd_950_eco2,period_ns,1.052
lienz_scd_950_eco2,power_mw,81.9577
lienz_scd_950_eco2,setup_slack_ns,0.047857
lienz_scd_950_eco2,synth_cells,47409
lienz_scd_950_eco2,timed_endpoints,50808
lienz_scd_950_eco2,wire_length_um,456580
lienz_scd_eco1,bench_decode_cycles_1024,3688
lienz_scd_eco1,bench_decode_cycles_512,1765
lienz_scd_eco1,cell_area_um2,7995.22
lienz_scd_eco1,core_area_um2,21386.7
lienz_scd_eco1,die_area_um2,22062.6
lienz_scd_eco1,excepted_endpoints,8
lienz_scd_eco1,exceptions,3
lienz_scd_eco1,hold_slack_ns,0.00219
lienz_scd_eco1,max_delays_ns,0.4
lienz_scd_eco1,period_ns,1.176
lienz_scd_eco1,power_mw,72.967
lienz_scd_eco1,setup_slack_ns,0.044482
lienz_scd_eco1,synth_cells,45811
lienz_scd_eco1,timed_endpoints,50643
lienz_scd_eco1,wire_length_um,429337
lienz_scd_l8,bench_decode_cycles_1024,3688
lienz_scd_l8,bench_decode_cycles_512,1765
lienz_scd_l8,cell_area_um2,8977.11
lienz_scd_l8,core_area_um2,23796.3
lienz_scd_l8,die_area_um2,24509
lienz_scd_l8,excepted_endpoints,8
lienz_scd_l8,exceptions,3
lienz_scd_l8,hold_slack_ns,0.002199
lienz_scd_l8,max_delays_ns,0.4
lienz_scd_l8,period_ns,1.176
lienz_scd_l8,power_mw,81.7301
lienz_scd_l8,setup_slack_ns,0.04702
lienz_scd_l8,synth_cells,52124
lienz_scd_l8,timed_endpoints,54002
lienz_scd_l8,wire_length_um,517156
lienz_scd_l8_eco1,bench_decode_cycles_1024,3688
lienz_scd_l8_eco1,bench_decode_cycles_512,1765
lienz_scd_l8_eco1,cell_area_um2,8977.2
lienz_scd_l8_eco1,core_area_um2,23796.3
lienz_scd_l8_eco1,die_area_um2,24509
lienz_scd_l8_eco1,excepted_endpoints,8
lienz_scd_l8_eco1,exceptions,3
lienz_scd_l8_eco1,hold_slack_ns,0.002199
lienz_scd_l8_eco1,max_delays_ns,0.4
lienz_scd_l8_eco1,period_ns,1.176
lienz_scd_l8_eco1,power_mw,81.7302
lienz_scd_l8_eco1,setup_slack_ns,0.04702
lienz_scd_l8_eco1,synth_cells,52241
lienz_scd_l8_eco1,timed_endpoints,54002
lienz_scd_l8_eco1,wire_length_um,517162
