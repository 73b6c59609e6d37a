name,figure,value
tonale_mss,bench_source_latency_cycles,12
tonale_mss,bench_throughput_pct,100
tonale_mss,cell_area_um2,1.33547e+06
tonale_mss,core_area_um2,4.82201e+06
tonale_mss,die_area_um2,4.9173e+06
tonale_mss,die_aspect,1.49844
tonale_mss,excepted_endpoints,9017
tonale_mss,exceptions,21
tonale_mss,hold_slack_ns,0.060774
tonale_mss,max_delays_ns,63.5
tonale_mss,period_ns,9.09
tonale_mss,power_mw,216.803
tonale_mss,setup_slack_ns,0.495238
tonale_mss,synth_cells,98497
tonale_mss,timed_endpoints,105724
tonale_mss,wire_length_um,5.25717e+06
