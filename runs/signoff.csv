name,figure,value
ddc,bench_output_msps,491.59
ddc,bench_throttled_output_msps,265.67
ddc,cell_area_um2,9168.97
ddc,core_area_um2,26520.9
ddc,die_area_um2,27985.7
ddc,excepted_endpoints,1652
ddc,exceptions,8
ddc,hold_slack_ns,0.006872
ddc,max_delays_ns,10.941
ddc,period_ns,0.941
ddc,power_mw,40.5872
ddc,setup_slack_ns,0.029448
ddc,synth_cells,52324
ddc,timed_endpoints,47754
ddc,wire_length_um,259481
