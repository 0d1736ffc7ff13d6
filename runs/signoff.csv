name,figure,value
fetx,bench_client_gbps,399.95
fetx,bench_cycles,46807
fetx,cell_area_um2,26511.6
fetx,core_area_um2,45675.6
fetx,die_area_um2,47548.4
fetx,excepted_endpoints,1492
fetx,exceptions,22
fetx,hold_slack_ns,0.002363
fetx,max_delays_ns,0.7
fetx,period_ns,0.7407
fetx,power_mw,221.16
fetx,setup_slack_ns,0.000773
fetx,synth_cells,127620
fetx,timed_endpoints,153608
fetx,wire_length_um,1.34405e+06
