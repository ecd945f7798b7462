name,figure,value
cayenne,bench_users4_cycles,16124
cayenne,cell_area_um2,766927
cayenne,core_area_um2,2.22419e+06
cayenne,die_area_um2,2.39551e+06
cayenne,excepted_endpoints,10203
cayenne,exceptions,20
cayenne,hold_slack_ns,0.110289
cayenne,max_delays_ns,7.299
cayenne,period_ns,7.299
cayenne,power_mw,30.0969
cayenne,setup_slack_ns,0.545751
cayenne,synth_cells,38918
cayenne,timed_endpoints,46592
cayenne,wire_length_um,2.35658e+06
cayenne_eco1,bench_users4_cycles,16124
cayenne_eco1,cell_area_um2,774752
cayenne_eco1,core_area_um2,2.22419e+06
cayenne_eco1,die_area_um2,2.39551e+06
cayenne_eco1,excepted_endpoints,10365
cayenne_eco1,exceptions,20
cayenne_eco1,hold_slack_ns,0.110289
cayenne_eco1,max_delays_ns,7.299
cayenne_eco1,period_ns,7.299
cayenne_eco1,power_mw,30.2953
cayenne_eco1,setup_slack_ns,0.545751
cayenne_eco1,synth_cells,38451
cayenne_eco1,timed_endpoints,46952
cayenne_eco1,wire_length_um,2.49747e+06
cayenne_eco2,bench_users4_cycles,16124
cayenne_eco2,cell_area_um2,794355
cayenne_eco2,core_area_um2,2.22419e+06
cayenne_eco2,die_area_um2,2.39551e+06
cayenne_eco2,excepted_endpoints,10365
cayenne_eco2,exceptions,20
cayenne_eco2,hold_slack_ns,0.110289
cayenne_eco2,max_delays_ns,7.299
cayenne_eco2,period_ns,7.299
cayenne_eco2,power_mw,30.3073
cayenne_eco2,setup_slack_ns,0.542975
cayenne_eco2,synth_cells,38451
cayenne_eco2,timed_endpoints,46952
cayenne_eco2,wire_length_um,2.50437e+06
cayenne_eco3,bench_users4_cycles,16124
cayenne_eco3,cell_area_um2,794355
cayenne_eco3,core_area_um2,2.22419e+06
cayenne_eco3,die_area_um2,2.39551e+06
cayenne_eco3,excepted_endpoints,10389
cayenne_eco3,exceptions,20
cayenne_eco3,hold_slack_ns,0.110289
cayenne_eco3,max_delays_ns,7.299
cayenne_eco3,period_ns,7.299
cayenne_eco3,power_mw,30.3311
cayenne_eco3,setup_slack_ns,0.542975
cayenne_eco3,synth_cells,39095
cayenne_eco3,timed_endpoints,47002
cayenne_eco3,wire_length_um,2.50742e+06
cayenne_v2,bench_users4_cycles,16124
cayenne_v2,cell_area_um2,768776
cayenne_v2,core_area_um2,2.22419e+06
cayenne_v2,die_area_um2,2.39551e+06
cayenne_v2,excepted_endpoints,10204
cayenne_v2,exceptions,20
cayenne_v2,hold_slack_ns,0.074511
cayenne_v2,max_delays_ns,7.299
cayenne_v2,period_ns,7.299
cayenne_v2,power_mw,23.1063
cayenne_v2,setup_slack_ns,0.436499
cayenne_v2,synth_cells,37104
cayenne_v2,timed_endpoints,47222
cayenne_v2,wire_length_um,2.35528e+06
cayenne_v3,bench_users4_cycles,16125
cayenne_v3,cell_area_um2,767526
cayenne_v3,core_area_um2,2.22419e+06
cayenne_v3,die_area_um2,2.39551e+06
cayenne_v3,excepted_endpoints,10204
cayenne_v3,exceptions,20
cayenne_v3,hold_slack_ns,0.034645
cayenne_v3,max_delays_ns,6.25
cayenne_v3,period_ns,6.25
cayenne_v3,power_mw,23.8008
cayenne_v3,setup_slack_ns,0.278957
cayenne_v3,synth_cells,36909
cayenne_v3,timed_endpoints,47222
cayenne_v3,wire_length_um,2.36862e+06
cayenne_v31,bench_users4_cycles,16125
cayenne_v31,cell_area_um2,776115
cayenne_v31,core_area_um2,2.22419e+06
cayenne_v31,die_area_um2,2.39551e+06
cayenne_v31,excepted_endpoints,10222
cayenne_v31,exceptions,20
cayenne_v31,hold_slack_ns,0.01609
cayenne_v31,max_delays_ns,6.25
cayenne_v31,period_ns,6.25
cayenne_v31,power_mw,24.3522
cayenne_v31,setup_slack_ns,0.430246
cayenne_v31,synth_cells,37522
cayenne_v31,timed_endpoints,47204
cayenne_v31,wire_length_um,2.35682e+06
