name,figure,value
fetx,bench_client_gbps,399.737
fetx,bench_cycles,46699
fetx,cell_area_um2,26700.2
fetx,core_area_um2,45675.6
fetx,die_area_um2,47548.4
fetx,excepted_endpoints,1508
fetx,exceptions,22
fetx,hold_slack_ns,0.000803
fetx,max_delays_ns,0.7
fetx,period_ns,0.7407
fetx,power_mw,225.017
fetx,setup_slack_ns,0.000618
fetx,synth_cells,125985
fetx,timed_endpoints,153642
fetx,wire_length_um,1.30401e+06
