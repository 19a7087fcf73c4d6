name,figure,value
darter_rsp,bench_idle_end_ns,300284
darter_rsp,bench_idle_start_ns,226031
darter_rsp,bench_load_end_ns,430717
darter_rsp,bench_load_start_ns,356464
darter_rsp,bench_processing_cycles,13565
darter_rsp,cell_area_um2,545498
darter_rsp,core_area_um2,6.00201e+06
darter_rsp,die_area_um2,6.10695e+06
darter_rsp,excepted_endpoints,4854
darter_rsp,exceptions,22
darter_rsp,hold_slack_ns,0.068243
darter_rsp,max_delays_ns,52.5
darter_rsp,period_ns,12.5
darter_rsp,power_mw,84.0846
darter_rsp,setup_slack_ns,1.05919
darter_rsp,synth_cells,42016
darter_rsp,timed_endpoints,34517
darter_rsp,wire_length_um,3.20297e+06
darter_rsp_100,bench_idle_end_ns,240103
darter_rsp_100,bench_idle_start_ns,191915
darter_rsp_100,bench_load_end_ns,344471
darter_rsp_100,bench_load_start_ns,296283
darter_rsp_100,bench_processing_cycles,13565
darter_rsp_100,cell_area_um2,559445
darter_rsp_100,core_area_um2,6.00201e+06
darter_rsp_100,die_area_um2,6.10695e+06
darter_rsp_100,excepted_endpoints,5650
darter_rsp_100,exceptions,22
darter_rsp_100,hold_slack_ns,0.12788
darter_rsp_100,max_delays_ns,50
darter_rsp_100,period_ns,10
darter_rsp_100,power_mw,80.6177
darter_rsp_100,setup_slack_ns,0.601885
darter_rsp_100,synth_cells,45287
darter_rsp_100,timed_endpoints,35081
darter_rsp_100,wire_length_um,3.36024e+06
darter_rsp_compact,bench_idle_end_ns,240103
darter_rsp_compact,bench_idle_start_ns,191915
darter_rsp_compact,bench_load_end_ns,344471
darter_rsp_compact,bench_load_start_ns,296283
darter_rsp_compact,bench_processing_cycles,13565
darter_rsp_compact,cell_area_um2,560356
darter_rsp_compact,core_area_um2,3.86074e+06
darter_rsp_compact,die_area_um2,3.94381e+06
darter_rsp_compact,excepted_endpoints,5640
darter_rsp_compact,exceptions,22
darter_rsp_compact,hold_slack_ns,0.135679
darter_rsp_compact,max_delays_ns,50
darter_rsp_compact,period_ns,10
darter_rsp_compact,power_mw,79.4096
darter_rsp_compact,setup_slack_ns,0.536506
darter_rsp_compact,synth_cells,45287
darter_rsp_compact,timed_endpoints,35076
darter_rsp_compact,wire_length_um,3.0622e+06
darter_rsp_eco,bench_idle_end_ns,240103
darter_rsp_eco,bench_idle_start_ns,191915
darter_rsp_eco,bench_load_end_ns,344471
darter_rsp_eco,bench_load_start_ns,296283
darter_rsp_eco,bench_processing_cycles,13565
darter_rsp_eco,cell_area_um2,560559
darter_rsp_eco,core_area_um2,6.00201e+06
darter_rsp_eco,die_area_um2,6.10695e+06
darter_rsp_eco,excepted_endpoints,5692
darter_rsp_eco,exceptions,22
darter_rsp_eco,hold_slack_ns,0.130776
darter_rsp_eco,max_delays_ns,50
darter_rsp_eco,period_ns,10
darter_rsp_eco,power_mw,80.6923
darter_rsp_eco,setup_slack_ns,0.600632
darter_rsp_eco,synth_cells,45415
darter_rsp_eco,timed_endpoints,35137
darter_rsp_eco,wire_length_um,3.39668e+06
darter_rsp_short,bench_idle_end_ns,120091
darter_rsp_short,bench_idle_start_ns,94505
darter_rsp_short,bench_load_end_ns,176254
darter_rsp_short,bench_load_start_ns,150669
darter_rsp_short,bench_processing_cycles,6382
darter_rsp_short,cell_area_um2,550633
darter_rsp_short,core_area_um2,2.95596e+06
darter_rsp_short,die_area_um2,3.02859e+06
darter_rsp_short,excepted_endpoints,5624
darter_rsp_short,exceptions,22
darter_rsp_short,hold_slack_ns,0.098785
darter_rsp_short,max_delays_ns,50
darter_rsp_short,period_ns,10
darter_rsp_short,power_mw,62.0308
darter_rsp_short,setup_slack_ns,0.514618
darter_rsp_short,synth_cells,44935
darter_rsp_short,timed_endpoints,34859
darter_rsp_short,wire_length_um,2.87633e+06
