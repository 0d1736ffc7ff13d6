name,figure,value
fetx,bench_client_gbps,399.737
fetx,bench_cycles,46699
fetx,cell_area_um2,25545.7
fetx,core_area_um2,45675.6
fetx,die_area_um2,47548.4
fetx,excepted_endpoints,1452
fetx,exceptions,21
fetx,hold_slack_ns,-0.033157
fetx,max_delays_ns,0.7
fetx,period_ns,0.7407
fetx,power_mw,235.587
fetx,setup_slack_ns,-0.00276
fetx,synth_cells,117141
fetx,timed_endpoints,152611
fetx,wire_length_um,1.25269e+06
