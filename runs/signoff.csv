name,figure,value
cayenne,bench_users4_cycles,16124
cayenne,cell_area_um2,746867
cayenne,core_area_um2,2.22419e+06
cayenne,die_area_um2,2.39551e+06
cayenne,excepted_endpoints,10066
cayenne,exceptions,20
cayenne,hold_slack_ns,0.081281
cayenne,max_delays_ns,7.299
cayenne,period_ns,7.299
cayenne,power_mw,29.5257
cayenne,setup_slack_ns,0.407518
cayenne,synth_cells,38822
cayenne,timed_endpoints,46366
cayenne,wire_length_um,2.4037e+06
