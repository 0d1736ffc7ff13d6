name,figure,value
fetx,bench_client_gbps,399.737
fetx,bench_cycles,46699
fetx,cell_area_um2,25786
fetx,core_area_um2,45675.6
fetx,die_area_um2,47548.4
fetx,excepted_endpoints,1462
fetx,exceptions,22
fetx,hold_slack_ns,0.002692
fetx,max_delays_ns,0.7
fetx,period_ns,0.7407
fetx,power_mw,224.455
fetx,setup_slack_ns,5.4e-05
fetx,synth_cells,120033
fetx,timed_endpoints,152707
fetx,wire_length_um,1.28574e+06
