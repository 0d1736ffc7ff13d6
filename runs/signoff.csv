name,figure,value
fetx,bench_client_gbps,399.778
fetx,bench_cycles,46888
fetx,cell_area_um2,26564.2
fetx,core_area_um2,45675.6
fetx,die_area_um2,47548.4
fetx,excepted_endpoints,1504
fetx,exceptions,22
fetx,hold_slack_ns,0.001686
fetx,max_delays_ns,0.7
fetx,period_ns,0.7407
fetx,power_mw,221.616
fetx,setup_slack_ns,0.000205
fetx,synth_cells,127880
fetx,timed_endpoints,153609
fetx,wire_length_um,1.3466e+06
