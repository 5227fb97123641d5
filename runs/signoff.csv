name,figure,value
ddc,bench_output_msps,491.59
ddc,bench_throttled_output_msps,265.67
ddc,cell_area_um2,9195.49
ddc,core_area_um2,26520.9
ddc,die_area_um2,27985.7
ddc,excepted_endpoints,1644
ddc,exceptions,8
ddc,hold_slack_ns,0.007025
ddc,max_delays_ns,10.941
ddc,period_ns,0.941
ddc,power_mw,41.7594
ddc,setup_slack_ns,0.027196
ddc,synth_cells,52174
ddc,timed_endpoints,47720
ddc,wire_length_um,265956
