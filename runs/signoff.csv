name,figure,value
fetx,bench_client_gbps,399.737
fetx,bench_cycles,46699
fetx,cell_area_um2,25755.7
fetx,core_area_um2,45675.6
fetx,die_area_um2,47548.4
fetx,excepted_endpoints,1468
fetx,exceptions,22
fetx,hold_slack_ns,0.002242
fetx,max_delays_ns,0.7
fetx,period_ns,0.7407
fetx,power_mw,224.801
fetx,setup_slack_ns,0.000631
fetx,synth_cells,118680
fetx,timed_endpoints,152707
fetx,wire_length_um,1.25944e+06
